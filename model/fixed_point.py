import numpy as np

CODEWORDS = 64
CHIPS = 8
ACCUMULATOR_BITS = 19
CHIP_BITS = 16
RANK_SHIFT = 5
RESULT_PLACE = 6


def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    span = 1 << bits
    return (value + span // 2) % span - span // 2


def codeword_phases():
    phases = np.zeros((CODEWORDS, CHIPS), dtype=np.int64)
    for index in range(CODEWORDS):
        p2, p3, p4 = index >> 4, (index >> 2) & 3, index & 3
        phases[index] = [p2 + p3 + p4, p3 + p4, p2 + p4, p4 + 2, p2 + p3, p3, p2 + 2, 0]
    return phases % 4


PHASES = codeword_phases()


# the rotator's weighted chip, with the weight formed from the gain and the table angle
def weighted_chip(sample_i, sample_q, weight_i, weight_q):
    real = sample_i * weight_i - sample_q * weight_q
    imaginary = sample_q * weight_i + sample_i * weight_q
    return np.floor_divide(real, 64), np.floor_divide(imaginary, 64)


# chip times the conjugate codeword chip, with negation as one's complement
def terms(chip_i, chip_q, phase):
    chip_i = np.asarray(chip_i, dtype=np.int64)
    chip_q = np.asarray(chip_q, dtype=np.int64)
    term_i = np.select([phase == 0, phase == 1, phase == 2], [chip_i, chip_q, ~chip_i], ~chip_q)
    term_q = np.select([phase == 0, phase == 1, phase == 2], [chip_q, ~chip_i, ~chip_q], chip_i)
    return term_i, term_q


# correlations of every codeword over the last axis of the chips (any leading shape)
# stuck is a (first codeword, last codeword, bit) that a term of phase 2 always carries in its real part
# flips is an array of (codewords, chips) counts of bit-5 inversions that land on an accumulator after each chip,
# the last column between the last chip and the result
def correlations(chip_i, chip_q, stuck=None, flips=None):
    chip_i = np.asarray(chip_i, dtype=np.int64)[..., None, :]
    chip_q = np.asarray(chip_q, dtype=np.int64)[..., None, :]
    term_i, term_q = terms(chip_i, chip_q, PHASES)
    if stuck is not None:
        first, last, bit = stuck
        rows = np.zeros((CODEWORDS, 1), dtype=bool)
        rows[first:last + 1] = True
        term_i = np.where(rows & (PHASES == 2), term_i | (1 << bit), term_i)
    if flips is None:
        total_i = wrap(term_i.sum(axis=-1), ACCUMULATOR_BITS)
    else:
        total_i = np.zeros(term_i.shape[:-1], dtype=np.int64)
        for n in range(CHIPS):
            total_i = wrap(total_i + term_i[..., n], ACCUMULATOR_BITS)
            odd = (flips[:, n] % 2 == 1)
            total_i = np.where(odd, wrap(total_i ^ 32, ACCUMULATOR_BITS), total_i)
    total_q = wrap(term_q.sum(axis=-1), ACCUMULATOR_BITS)
    return total_i, total_q


# the maximum search ranks max(|re|, |im|) + min(|re|, |im|) / 2 on each part without its five LSBs
def rank(total_i, total_q):
    magnitude_i = np.where(total_i < 0, ~total_i, total_i) >> RANK_SHIFT
    magnitude_q = np.where(total_q < 0, ~total_q, total_q) >> RANK_SHIFT
    return np.maximum(magnitude_i, magnitude_q) + (np.minimum(magnitude_i, magnitude_q) >> 1)


# bit-5 inversions from one ring place of a correlator whose ring turns every cycle.
# an accumulator passes every place once in eight cycles, so one lands for every eight cycles from one update to the
# next. the sum is written into the result place and the result is read there, so that place adds one more after the
# last chip.
def ring_flips(first, chip_cycles, first_position, place, count=8):
    flips = np.zeros((CODEWORDS, CHIPS), dtype=np.int64)
    for slot in range(count):
        update = [chip_cycles[n] + (slot - first_position - (chip_cycles[n] - chip_cycles[0])) % count
                  for n in range(CHIPS)]
        for n in range(CHIPS - 1):
            flips[first + slot, n] = (update[n + 1] - update[n]) // count
        flips[first + slot, CHIPS - 1] = int(place == RESULT_PLACE)
    return flips
