import math
import sys
from pathlib import Path

import numpy as np

from channel import CHIP_PERIOD, lane_period
from transmitter import (BARKER, LONG_SFD, RATE_1, RATE_2, RATE_5_5, RATE_OF_SIGNAL,
                         SHORT_SFD, bits_of, bits_to_value, cck_chips, crc16, octets_from_header)

TURN = 1 << 24
ENERGY_SHIFT = 14
BLOCK_SYMBOLS = 12
MEASURE_SYMBOLS = 12
ALIGN_WAIT_SYMBOLS = 6
MAX_LAG = 5
HISTORY = 16
MIN_OVERLAP = 8
SFD_TIMEOUT = 160
EARLY_LATE_CHIPS = 64
EARLY_LATE_SHIFT = 2
CORRECTION_DELAY = 2
# a frequency step is the phase error shifted by the integral shift plus this
FREQUENCY_SCALE = 5
LEGAL_5_5 = (16, 18, 48, 50)

LONG_SFD_BITS = tuple(bits_of(LONG_SFD, 16))
SHORT_SFD_BITS = tuple(bits_of(SHORT_SFD, 16))
DQPSK_BITS = {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}

CODEWORDS = np.array([np.conj(cck_chips(0.0, index >> 4, (index >> 2) & 3, index & 3))
                      for index in range(64)])


def read_mem(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def read_lane(path):
    words = np.array(read_mem(path), dtype=np.int64)
    in_phase = ((words >> 8) & 0xFF).astype(np.int64)
    quadrature = (words & 0xFF).astype(np.int64)
    in_phase -= (in_phase >= 128) * 256
    quadrature -= (quadrature >= 128) * 256
    return in_phase, quadrature


def signed_value(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_signed(value, bits):
    return ((value + (1 << (bits - 1))) % (1 << bits)) - (1 << (bits - 1))


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def turns_to_units(angle):
    return int(round(angle / (2 * np.pi) * TURN))


def rotation(phase):
    return np.exp(-2j * np.pi * (phase % TURN) / TURN)


def nearest_quadrant(value):
    return int(round(np.angle(value) / (np.pi / 2))) % 4


def dbpsk_bit(value, previous):
    return int(np.real(value * np.conj(previous)) < 0)


def dqpsk_bits(value, previous, extra=0):
    return DQPSK_BITS[(nearest_quadrant(value * np.conj(previous)) - extra) % 4]


class Branch:
    def __init__(self, index, in_phase, quadrature, ppb):
        self.index = index
        self.samples = in_phase + 1j * quadrature
        self.period = lane_period(ppb)
        self.length = len(in_phase)

        # matched filter over the whole lane, integer arithmetic
        correlation_i = np.zeros(self.length, dtype=np.int64)
        correlation_q = np.zeros(self.length, dtype=np.int64)
        for m, sign in enumerate(BARKER.astype(int)):
            lag = 4 * (10 - m)
            correlation_i[lag:] += sign * in_phase[:self.length - lag]
            correlation_q[lag:] += sign * quadrature[:self.length - lag]
        self.correlation = correlation_i + 1j * correlation_q
        self.energy = correlation_i * correlation_i + correlation_q * correlation_q

    def time_of(self, sample):
        return sample * self.period

    def sample_at(self, time):
        return int(math.ceil(time / self.period - 1e-9))

    def search(self, start, threshold):
        chips = (self.length - start) // 4
        blocks = chips // (11 * BLOCK_SYMBOLS)
        if blocks <= 0:
            return None
        span = blocks * 11 * BLOCK_SYMBOLS * 4
        energy = self.energy[start:start + span].reshape(blocks, BLOCK_SYMBOLS, 11, 4)
        accumulated = np.cumsum(energy, axis=1)
        position_energy = accumulated.sum(axis=3)
        best = position_energy.max(axis=2)
        detected = np.nonzero((best >> ENERGY_SHIFT) > threshold)
        if len(detected[0]) == 0:
            return None
        block, symbol = detected[0][0], detected[1][0]
        position = int(np.argmax(position_energy[block, symbol]))
        phase = int(np.argmax(accumulated[block, symbol, position]))
        chip = (block * BLOCK_SYMBOLS + symbol) * 11 + 10
        return Acquisition(self, start, chip, position, phase)


class Acquisition:
    def __init__(self, branch, start, chip, position, phase):
        self.branch = branch
        first = chip + 1 + ((position - chip - 1) % 11)
        self.first_end = start + 4 * (first - 11) + phase

        ends = self.symbol_end(np.arange(MEASURE_SYMBOLS + 1))
        if ends[-1] >= branch.length:
            self.valid = False
            return
        self.valid = True
        values = branch.correlation[ends]
        products = values[1:] * np.conj(values[:-1])
        angle = np.angle(np.sum(products ** 2)) / 2
        self.frequency = saturate(turns_to_units(angle / 11), 24)
        self.finish_time = branch.time_of(ends[-1])

    def symbol_end(self, number):
        return self.first_end + 44 * np.asarray(number)

    def decisions_until(self, time):
        last = int((time / self.branch.period - self.first_end) // 44)
        last = min(last, (self.branch.length - 1 - self.first_end) // 44)
        first = max(1, last - HISTORY + 1)
        numbers = np.arange(first, last + 1)
        values = self.branch.correlation[self.symbol_end(numbers)]
        previous = self.branch.correlation[self.symbol_end(numbers - 1)]
        bits = (np.real(values * np.conj(previous)) < 0).astype(int)
        return last, dict(zip(numbers.tolist(), bits.tolist()))


class Packet:
    def __init__(self):
        self.data = []
        self.log = {}


class Receiver:
    def __init__(self, lanes, ppb, threshold=0x40, loop_gain=0x0764, branch_enable=0xF):
        self.branches = [Branch(k, lanes[k][0], lanes[k][1], ppb[k]) for k in range(len(lanes))]
        self.threshold = threshold
        self.proportional_shift = loop_gain & 0xF
        self.integral_shift = (loop_gain >> 4) & 0xF
        self.trim_shift = (loop_gain >> 8) & 0xF
        self.branch_enable = branch_enable
        self.packets = []
        self.events = []

    def run(self):
        time = 0.0
        while True:
            acquisitions = {}
            for branch in self.branches:
                if not (self.branch_enable >> branch.index) & 1:
                    continue
                # start one symbol late so that the look-back never reaches the frame just ended
                found = branch.search(branch.sample_at(time + 11 * CHIP_PERIOD), self.threshold)
                if found is not None and found.valid:
                    acquisitions[branch.index] = found
            if not acquisitions:
                return self.packets
            lock = self.align(acquisitions)
            if lock is None:
                time = min(a.finish_time for a in acquisitions.values()) + 11 * CHIP_PERIOD
                continue
            time = lock.run()
            if time is None:
                return self.packets

    def align(self, acquisitions):
        first = min(acquisitions.values(), key=lambda a: a.finish_time)
        align_time = first.finish_time + ALIGN_WAIT_SYMBOLS * 11 * CHIP_PERIOD
        ready = {k: a for k, a in acquisitions.items() if a.finish_time <= align_time}

        histories = {k: a.decisions_until(align_time) for k, a in ready.items()}
        base_last, base_bits = histories[first.branch.index]
        lags = {first.branch.index: 0}
        for k, (last, bits) in histories.items():
            if k == first.branch.index:
                continue
            best = None
            for lag in range(-MAX_LAG, MAX_LAG + 1):
                # symbol n of branch k carries transmitted symbol n - last + lag of the base count
                pairs = [(bits[n], base_bits.get(n - last + lag + base_last)) for n in bits]
                pairs = [(a, b) for a, b in pairs if b is not None]
                if len(pairs) < MIN_OVERLAP:
                    continue
                score = sum(a == b for a, b in pairs) / len(pairs)
                if best is None or score > best[0] or (score == best[0] and abs(lag) < abs(best[1])):
                    best = (score, lag)
            if best is not None and best[0] >= 0.75:
                lags[k] = best[1]

        # arrival of transmitted symbol 0 of the base count at every branch
        arrival = {}
        numbers = {}
        for k, lag in lags.items():
            last = histories[k][0]
            numbers[k] = last - lag
            arrival[k] = ready[k].branch.time_of(int(ready[k].symbol_end(last - lag)))
        reference = max(arrival, key=lambda k: arrival[k])

        reference_last = histories[reference][0]
        latch = reference_last + 1 - numbers[reference]
        members = {}
        for k in lags:
            acquisition = ready[k]
            sample = int(acquisition.symbol_end(numbers[k] + latch))
            if sample + 44 >= acquisition.branch.length:
                return None
            members[k] = sample

        deskew = {k: int(round((arrival[reference] - arrival[k]) / CHIP_PERIOD)) for k in members}
        return Lock(self, reference, members, {k: ready[k] for k in members}, deskew)


class Lock:
    def __init__(self, receiver, reference, members, acquisitions, deskew):
        self.receiver = receiver
        self.reference = reference
        self.deskew = deskew
        self.order = sorted(members)
        self.branches = [receiver.branches[k] for k in self.order]
        self.sample = np.array([members[k] for k in self.order], dtype=np.int64)
        gains = np.array([b.correlation[members[b.index]] for b in self.branches])
        self.weight = np.conj(gains) / np.max(np.abs(gains))
        self.frequency = np.array([acquisitions[k].frequency for k in self.order], dtype=np.int64)
        # the gain carries the phase of its symbol's centre chip, five chips before the latch
        self.phase = (5 * self.frequency) % TURN
        self.early = np.zeros(len(self.order))
        self.late = np.zeros(len(self.order))
        self.early_late_chips = 0
        self.steps = np.zeros(len(self.order), dtype=np.int64)
        self.pending = []
        self.chip = 0
        self.mask = sum(1 << k for k in self.order)

    def next_chips(self, count):
        combined = np.zeros(count, dtype=complex)
        weighted = np.zeros((len(self.order), count), dtype=complex)
        for n in range(count):
            self.chip += 1
            for due, phase_step, frequency_step in [p for p in self.pending if p[0] == self.chip]:
                self.phase = (self.phase + phase_step) % TURN
                self.frequency = wrap_signed(self.frequency + frequency_step, 24)
            self.pending = [p for p in self.pending if p[0] > self.chip]

            self.sample += 4
            if np.any(self.sample + 1 >= [b.length for b in self.branches]):
                return None
            self.phase = (self.phase + self.frequency) % TURN
            raw = np.array([b.samples[s] for b, s in zip(self.branches, self.sample)])
            chips = self.weight * rotation(self.phase) * raw
            weighted[:, n] = chips
            combined[n] = np.sum(chips)

            self.early += [abs(b.samples[s - 1]) ** 2 for b, s in zip(self.branches, self.sample)]
            self.late += [abs(b.samples[s + 1]) ** 2 for b, s in zip(self.branches, self.sample)]
            self.early_late_chips += 1
        return combined, weighted

    def early_late(self):
        if self.early_late_chips < EARLY_LATE_CHIPS:
            return
        margin = (self.early + self.late) / (1 << EARLY_LATE_SHIFT)
        step = (self.late - self.early > margin).astype(int) - (self.early - self.late > margin).astype(int)
        self.sample += step
        self.steps += step
        self.early[:] = 0
        self.late[:] = 0
        self.early_late_chips = 0

    def correct(self, value, decided, weighted):
        receiver = self.receiver
        quadrant = nearest_quadrant(value)
        error = turns_to_units(np.angle(value * np.exp(-0.5j * np.pi * quadrant)))
        phase_step = saturate(error >> receiver.proportional_shift, 20)
        frequency_step = saturate(error >> (receiver.integral_shift + FREQUENCY_SCALE), 16)

        # each branch trims by a fixed step toward the decided symbol
        reference_chips = decided * np.exp(0.5j * np.pi * quadrant)
        own = weighted @ np.conj(reference_chips)
        trim = np.sign(np.angle(own)).astype(np.int64) * (TURN >> receiver.trim_shift)
        self.pending.append((self.chip + CORRECTION_DELAY, phase_step + trim, frequency_step))

    def barker_symbol(self):
        chips = self.next_chips(11)
        if chips is None:
            return None
        combined, weighted = chips
        value = np.sum(BARKER * combined)
        self.correct(value, BARKER, weighted)
        self.early_late()
        return value

    def cck_symbol(self, legal):
        chips = self.next_chips(8)
        if chips is None:
            return None
        combined, weighted = chips
        correlations = CODEWORDS @ combined
        candidates = legal if legal is not None else range(64)
        winner = max(candidates, key=lambda index: abs(correlations[index]))
        value = correlations[winner]
        self.correct(value, np.conj(CODEWORDS[winner]), weighted)
        self.early_late()
        return winner, value

    def end_time(self):
        position = self.order.index(self.reference)
        branch = self.branches[position]
        return branch.time_of(int(self.sample[position])) + CHIP_PERIOD

    def run(self):
        receiver = self.receiver
        descrambler = [0] * 7
        recent = []
        previous = None
        symbols = 0

        def descramble_bit(bit):
            nonlocal descrambler
            out = bit ^ descrambler[3] ^ descrambler[6]
            descrambler = [bit] + descrambler[:6]
            return out

        # sfd search at 1 Mb/s
        short = None
        while short is None:
            value = self.barker_symbol()
            if value is None:
                return None
            symbols += 1
            if previous is not None:
                recent = (recent + [descramble_bit(dbpsk_bit(value, previous))])[-16:]
                if tuple(recent) == LONG_SFD_BITS:
                    short = 0
                elif tuple(recent) == SHORT_SFD_BITS:
                    short = 1
            previous = value
            if short is None and symbols >= SFD_TIMEOUT:
                receiver.events.append(("sfd timeout", self.end_time()))
                return self.end_time()

        # plcp header
        header = []
        while len(header) < 48:
            value = self.barker_symbol()
            if value is None:
                return None
            if short:
                header.extend(descramble_bit(b) for b in dqpsk_bits(value, previous))
            else:
                header.append(descramble_bit(dbpsk_bit(value, previous)))
            previous = value

        signal = bits_to_value(header[0:8])
        service = bits_to_value(header[8:16])
        length = bits_to_value(header[16:32])
        crc_good = crc16(header[0:32]) == header[32:48]
        rate = RATE_OF_SIGNAL.get(signal)
        packet = Packet()
        packet.log = {"reference": self.reference, "members": self.order,
                      "deskew": self.deskew,
                      "frequency": [int(f) for f in self.frequency]}
        header_bytes = [signal, service, length & 0xFF, length >> 8]
        if not crc_good or rate is None:
            trailer = (0x04 if not crc_good else 0x08) | (self.mask << 4)
            packet.data = [0x40 | (short << 2)] + header_bytes + [trailer]
            receiver.packets.append(packet)
            return self.end_time()

        octets = octets_from_header(length, service, rate)
        packet.data = [0x40 | (short << 2) | rate] + header_bytes
        bits = []
        number = 0
        while len(bits) < 8 * octets:
            if rate in (RATE_1, RATE_2):
                value = self.barker_symbol()
                if value is None:
                    return None
                if rate == RATE_1:
                    bits.append(descramble_bit(dbpsk_bit(value, previous)))
                else:
                    bits.extend(descramble_bit(b) for b in dqpsk_bits(value, previous))
            else:
                result = self.cck_symbol(LEGAL_5_5 if rate == RATE_5_5 else None)
                if result is None:
                    return None
                winner, value = result
                # odd symbols carry an extra half turn of p1
                data = list(dqpsk_bits(value, previous, 2 * (number % 2)))
                i2, i3, i4 = winner >> 4, (winner >> 2) & 3, winner & 3
                if rate == RATE_5_5:
                    data += [(i2 - 1) >> 1, i4 >> 1]
                else:
                    data += [i2 >> 1, i2 & 1, i3 >> 1, i3 & 1, i4 >> 1, i4 & 1]
                bits.extend(descramble_bit(b) for b in data)
            previous = value
            number += 1

        psdu = [bits_to_value(bits[8 * k:8 * k + 8]) for k in range(octets)]
        packet.data += psdu + [0x01 | (self.mask << 4)]
        packet.log["timing_steps"] = [int(s) for s in self.steps]
        receiver.packets.append(packet)
        return self.end_time()


def receive_case(folder, **options):
    folder = Path(folder)
    params = read_mem(folder / "params.mem")
    lanes = [read_lane(folder / f"lane{k}.mem") for k in range(4)]
    ppb = [signed_value(params[6 + k], 32) for k in range(4)]
    receiver = Receiver(lanes, ppb, **options)
    return receiver.run(), receiver


def stream_of(packets):
    lines = []
    for packet in packets:
        for position, byte in enumerate(packet.data):
            first = position == 0
            last = position == len(packet.data) - 1
            lines.append((last << 9) | (first << 8) | byte)
    return lines


if __name__ == "__main__":
    packets, receiver = receive_case(sys.argv[1])
    for packet in packets:
        print(" ".join(f"{byte:02x}" for byte in packet.data))
        print("   ", packet.log)
    for event in receiver.events:
        print(event)
