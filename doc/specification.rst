Draba-DRX specification
=======================

Draba-DRX is the four-antenna 802.11b receiver of an access-point baseband chip.
Each antenna lane writes its radio's samples into its own ring of two SRAM macros.
Each branch reads its ring at its own delay, rotates the chip by its own NCO and weights it by the conjugate of its channel gain, and the four chips are summed by maximal-ratio combining.
The combined chip stream is despread (Barker at 1 and 2 Mb/s, CCK at 5.5 and 11 Mb/s), descrambled, checked and packed into bytes for the MAC.
The block is one flat level, ``drx``, in IHP SG13G2, timed for 137.5 MHz (7.2727 ns) at the slow corner (1.08 V, 125 C).
The ports, packets and registers are given in the Draba-DRX interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clock
   * - lane capture, word packing, write pointer, overrun flag, lane root gate
     - ``drx_lane``
     - 4
     - antN
   * - ring of two macros, pointer crossings, read-data registers
     - ``drx_ring``, ``drx_sram_2p``
     - 4
     - antN write, core read
   * - branch reader: read slots, read pointer, deskew and slip
     - ``drx_branch_reader``
     - 4
     - core
   * - Barker matched filter, chip timing, gain and frequency estimate
     - ``drx_barker_mf``
     - 4
     - core
   * - early-late loop
     - ``drx_early_late``
     - 4
     - core
   * - rotator with its NCO, conjugate weight and branch trim
     - ``drx_rotator``
     - 4
     - core
   * - combiner, branch alignment and chip strobe
     - ``drx_combiner``
     - 1
     - core
   * - Barker despreader, DBPSK and DQPSK demodulator
     - ``drx_barker_despreader``
     - 1
     - core
   * - CCK correlator
     - ``drx_cck_correlator``
     - ``CORRELATORS``
     - core
   * - 64-way maximum search
     - ``drx_max_search``
     - 1
     - core
   * - phase error, loop filter, broadcast register
     - ``drx_phase_loop``
     - 1
     - core
   * - descrambler, SFD, PLCP header, CRC-16, byte packing
     - ``drx_plcp``
     - 1
     - core
   * - byte stream to the MAC
     - ``drx_mac_out``
     - 1
     - core, ungated
   * - configuration link, registers, status answers
     - ``drx_config``
     - 1
     - core, ungated
   * - receive control and clock enables
     - ``drx_rx_control``
     - 1
     - core, ungated
   * - clock gate, synchronizer and reset synchronizer wrappers
     - ``drx_clock_gate``, ``drx_sync``, ``drx_reset_sync``
     - many
     - each domain

``CORRELATORS`` is a parameter of ``drx`` from 8 to 16.
Each correlator holds ceil(64 / ``CORRELATORS``) codeword accumulators.

Size
~~~~

The requirements plan about 33,000 instances, and sign-off's size check passes a synthesized netlist of up to 1.5 times that (49,500 logic cells, buffers and ties aside).
Sign-off's size check counts 74,589 logic cells (12,714 flip-flops) in run G's layout with ``CORRELATORS`` at 8 (74,147 in run F, of the same synthesis), so the size target is missed by a factor of 2.3.
The first synthesis of the full RTL gave 77,402 logic cells at 8 and 84,726 at 16.
The difference lies in every unit's arithmetic (the matched filter's bins, products and CORDIC, the rotator's trim history, the maximum search), not in one unit, and the per-unit counts are in the run records.
``CORRELATORS`` stays at 8, the smallest value that the requirements accept.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - lane sample
     - I and Q, 8-bit two's complement
   * - ring word
     - two samples: bits 15 to 0 the even phase, bits 31 to 16 the odd phase, I in the upper byte of each half
   * - read data of one chip
     - 64 bits, ``ram23`` word above ``ram01`` word, so phase p sits in bits 16p + 15 to 16p
   * - weighted branch chip
     - I and Q, 14-bit two's complement
   * - combined chip
     - I and Q, 16-bit two's complement, the sum of the weighted chips of the combined branches
   * - NCO phase
     - 24-bit unsigned, one turn is 2^24
   * - NCO frequency
     - 24-bit two's complement phase increment per chip (0.656 Hz a step at 11 Mchip/s)
   * - phase correction
     - 20-bit two's complement, in units of 2^-24 turn
   * - frequency correction
     - 16-bit two's complement, in units of 2^-24 turn per chip

Memories
--------

Each lane's ring holds 256 chips in two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros.
Macro ``ram01`` holds quarter-chip phases 0 and 1 of a chip, and ``ram23`` holds phases 2 and 3, both at address chip mod 256.
Port A is the lane's write port and port B the core's read port.
The wrapper ``drx_sram_2p`` ties the BIST inputs inactive, A_DLY and B_DLY to 1, the bit masks to all ones, port B's write data low, port A's read enable low and port B's write enable low.
In test mode both ports are disabled.

The lane writes ``ram01`` in the cycle after phase 1 is complete and ``ram23`` in the cycle after phase 3, and advances its write pointer only after both words are written.
The write pointer is 9 bits (8 address bits and a wrap bit) and counts written chips.
The newest readable chip is therefore at address (write pointer - 1) mod 256.

The read data of both macros is registered once, next to the macros, with no logic in front.
A read requested in cycle t is in the read-data register in cycle t + 2.
The macros have no conflict handling, so the core never reads an address that its synchronized write pointer has not passed.

Pointer crossings
~~~~~~~~~~~~~~~~~

Each branch keeps a 9-bit read pointer, the oldest chip that it may still read.
The write pointer crosses to core and the read pointer crosses to the lane, each as a 9-bit Gray bus through a two-flop synchronizer.
The core's Gray register for the read pointer follows the branch's read pointer by at most one code per core cycle, so that a jump (a slip, a deskew, a restart) never changes two bits at once.
A core reset leaves the Gray register and its follower as they are and takes only the caught-up level low.
They are cleared together on the eighth clock of the ring after the release, a change of several bits at once.
The ring's clock is gated, so that is at least 58 ns after the release, and a lane whose clock runs has taken the low caught-up level through its 5.0 ns crossing and both synchronizer stages by then (50.5 ns).
A lane whose gate closed before it saw the level low keeps its check off, because the rise of its receive enable restarts the three-cycle wait.
The Gray register raises a caught-up level when it has reached the branch's pointer after moving at least once since that clear or the last lane reset, and the level falls on a core reset, on a lane reset seen in core, and whenever the pointer jumps by more than one chip.
The move is required because a reader that keeps a stale pointer after a reset would otherwise be reported as caught up.
``make formal`` proves that the Gray register changes in more than one bit only after the caught-up level has been low for seven core cycles.
The caught-up level crosses to the lane through a two-flop synchronizer.

A lane raises its sticky overrun flag if a write would reach the chip at its synchronized read pointer.
It checks only while its synchronized receive enable is high and after its synchronized caught-up level has been high for three lane cycles, so a reset of either domain never raises a false flag.
The flag is cleared when the lane's synchronized receive enable rises.

Chip timing
-----------

The chip rate is 11 Mchip/s, so one combined chip is due every 12.5 core cycles on average.

While a branch searches, its read pointer is paced from its own synchronized write pointer at a lag of 16 chips, so an idle lane never drifts against its reader or overruns, whatever its clock offset.
Every branch has 12 read slots for each chip on its macros' B ports.
Slot 0 reads the current chip (all four phases), and during search the matched filter uses slots 1 to 11 for its 11-chip look-back.

Once the branches are aligned, a common chip strobe paces all of them.
The strobe fires when at least 12 core cycles have passed since the last one and every combined branch has its next read address written, as shown by its synchronized write pointer with a margin of one chip.
The strobe therefore follows the transmitted chip rate as seen through the lanes, averages 12.5 cycles at nominal clocks, and can catch up at 12.

Acquisition
-----------

Each enabled branch searches on its own.
Its matched filter correlates the 11 chips up to the current one with the Barker sequence at all four phases, and accumulates the correlation energy of each chip position modulo 11, summed over the four phases, in blocks of 12 symbols (the bins are halved at each block's end).
The energy of one phase is the squared magnitude of its correlation divided by 4096, with 8-bit samples.
Timing is found to one chip (the position with the largest energy) and then refined, over two more symbols, to the strongest quarter-chip phase at that position.
A branch detects a preamble when its strongest position's energy is at least 3 and exceeds the sum of the 11 positions times 1/4 + 1/64 + 1/128 (about three times their mean) plus SEARCH_THRESHOLD, and the strongest position of each of the last three symbols gained energy in that symbol.
At any SEARCH_THRESHOLD, a detection therefore rests on energy that came in three symbols running, and a partial first symbol or a noise spike between empty symbols never detects.
A search clear also drops every correlation that began before it, so no position gains energy from a correlation in flight at the clear.
After a restart or a lane reset the search looks only at chips written since.
The rest of a frame still on the air after an abort or a header failure can therefore be acquired, and holds the branches until the SFD time-out, or until an SFD pattern in its data starts a header, which gives a packet as any SFD does (a header-only packet when the header fails its check).

After detection the branch measures over the next 12 symbols, with C(n) the complex correlation of symbol n at its on-time position:

- the frequency, from the angle of the sum of (C(n) conj(C(n-1)))^2, halved.
  The squared product removes the DBPSK data, and at one symbol a microsecond it is unambiguous to 250 kHz, against 124 kHz for a 25 ppm transmitter and a 25 ppm radio at 2.484 GHz;
- the differential decisions, the sign of Re(C(n) conj(C(n-1))), of the last 16 symbols.

The branches are aligned 6 symbols after the first branch has finished its measurement, which covers a deskew of 48 chips, and every branch that has finished by then takes part.
The decision sequence of every branch is matched against that of the first branch to finish at lags of -5 to +5 symbols, scored as agreements less disagreements, and a branch whose best score is below 6 is left out.
The lag with the best score, together with the chip positions and on-time phases found by the matched filters, gives each branch's offset, and the latest branch (the one whose signal arrives last) becomes the reference.
The reference then reads right behind its write pointer, and every earlier branch reads further back by its offset.
The four gains (the complex correlations at the chosen positions) are latched on one common chip strobe, so the data sign they carry is the same in all four and is removed by the differential demodulation.
They are latched at the end of the reference's first symbol after alignment, and each NCO then starts at five times its frequency, because a gain carries the phase of its symbol's centre chip.
From lock on, a branch's read address moves only with the common chip strobe and its own slips.

Tracking
--------

The early-late loop of each branch compares the energy of the samples a quarter chip before and after the on-time sample.
When the on-time phase steps past 3 to 0 the read pointer slips forward by one chip, and from 0 to 3 back by one.
This absorbs the radios' 25 ppm offsets over the longest frame (a 4095-byte PSDU at 1 Mb/s, about 18 slips).

The rotator multiplies the on-time sample by conj(g) exp(-j theta), where g is the branch gain and theta its NCO phase.
The NCO advances by its frequency once per chip strobe.
The combiner registers the four weighted chips where they enter it and sums the registered chips of the combined branches into its output register.
A branch that is disabled, in reset, or not aligned is given a weight of zero.
The entry register is there because the rotators sit beside their macros at both sides of the die, and the wire from them, the combine mask and the 16-bit sum did not fit one core cycle together (-0.236 ns at the eighth pass).
It delays the combined chip by one core cycle, which the receive latency absorbs (518.9 to 526.2 ns in ``+test=workload``).
The loop latency below counts from the combiner output register, so the span from a symbol's last chip strobe to the NCO write is one cycle longer than LOOP_LATENCY.
A correction reaches the second chip of the next symbol after a Barker symbol and the third after a CCK symbol, with 0 to 1 and 1 to 3 cycles to spare.
At the bound of 20 cycles a CCK correction would reach the fourth chip.

The decision-directed phase error comes from the Barker symbol or from the winning CCK correlation.
After the loop filter (proportional and integral), one register stage carries the same phase and frequency correction to all four NCOs.
Each branch also trims its own phase.
It correlates its own weighted chips of the symbol with the decided symbol and turns its NCO by a small step toward it, so that branches whose residual frequencies differ stay in phase to the end of the longest frame.
The trim must follow a residual of up to 5.0 kHz between a branch and the common correction, at every rate, to the end of the longest frame (16.4 ms at 2 Mb/s, 3.0 ms at 11 Mb/s).
The radios' 25 ppm offsets are taken out by each branch's own preamble estimate, which the verification plan accepts within 30 FREQ steps (5.0 kHz) of the branch's carrier, and the common loop removes only the weighted mean of the estimates' errors, so two equal branches whose estimates err in opposite directions each keep their whole error.
At the reset trim shift of 7 the step is 2^-7 turn a symbol, which follows at most 7.8 kHz at 1 and 2 Mb/s and 10.7 kHz at 5.5 and 11 Mb/s.
At a shift of 8 it followed only 3.9 kHz at 1 and 2 Mb/s, and ``+test=trim_cck +append=trim_reach`` lost 6 bytes of its 2 Mb/s frame.
A branch's trim step from a CCK symbol reaches its NCO at the fifth chip of the next symbol, two chips after the common correction, because the trim's own correlation follows the CCK decision.

Despreading and decisions
-------------------------

The Barker despreader sums 11 combined chips with the Barker signs (+1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1, first chip first) on the symbol boundary found at acquisition.
DBPSK (1 Mb/s) and DQPSK (2 Mb/s) are decided from z(k) conj(z(k-1)).

A CCK codeword has eight chips c0 to c7 with phases

.. list-table::
   :header-rows: 1

   * - Chip
     - c0
     - c1
     - c2
     - c3
     - c4
     - c5
     - c6
     - c7
   * - Phase
     - p1+p2+p3+p4
     - p1+p3+p4
     - p1+p2+p4
     - p1+p4+pi
     - p1+p2+p3
     - p1+p3
     - p1+p2+pi
     - p1

The 64 codewords are indexed by 16 x i2 + 4 x i3 + i4, where pk = ik x pi/2.
The CCK correlators update each of their accumulators once per chip with the chip times the conjugate of the codeword's chip (p1 = 0).
The maximum search picks the codeword with the largest correlation magnitude.
At 5.5 Mb/s only the four legal codewords (p2 of pi/2 or 3pi/2, p3 = 0, p4 of 0 or pi) take part, so an illegal codeword can never be decided.
The phase of the winning correlation gives p1, which is decided differentially as in IEEE 802.11 clause 18.

Loop latency
------------

The bound is 20 core cycles from a symbol's last combined chip (registered at the combiner output) to the corrected phase in all four NCO phase registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles (``CORRELATORS`` = 8)
   * - correlator input register
     - 1
   * - last chip into all 64 accumulators, ceil(64 / ``CORRELATORS``)
     - 8
   * - correlator term register
     - 1
   * - running 64-way maximum, eight results a cycle
     - 3
   * - phase error of the winning correlation
     - 2
   * - loop filter
     - 1
   * - broadcast register
     - 1
   * - NCO phase update
     - 1
   * - total
     - 18

The NCO phase registers are written in the cycle after the broadcast register.
Each CCK correlator registers the combined chip, its strobe and the chip index beside itself, because the broadcast to the bank and the 19-bit accumulation did not fit one core cycle together (the third and the clean-rebuild passes' worst setup paths, -1.54 ns and -1.45 ns).
Each correlator also registers its term (the chip times the conjugate codeword chip) and adds it to the accumulator one cycle later, because the codeword select and the 19-bit sum missed setup by 0.46 ns together at the ninth pass.
LOOP_LATENCY holds the worst count of a frame, and an assertion in the RTL checks the bound on every symbol.

PLCP
----

The descrambler is self-synchronizing with the polynomial x^7 + x^4 + 1.
The SFD is searched for in the descrambled bits after lock (0xF3A0 for the long preamble, 0x05CF for the short one, transmitted LSB first).
The header follows at 1 Mb/s (long) or 2 Mb/s (short), and its CRC-16 (x^16 + x^12 + x^5 + 1, preset to ones, ones complement) is checked.
The rate switches after the header, and the PSDU is packed into bytes with the first received bit in bit 0.
If no SFD is found within 160 symbols of lock, the branches search again.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``core``
     - ``core_clk``
     - 7.2727 ns
     - reference
   * - ``ant0`` to ``ant3``
     - ``antN_clk``
     - 22.7273 ns, both edges used
     - asynchronous to core and to each other

Each of the five clock trees has one root gate (``drx_clock_gate`` around ``sg13g2_slgcp_1``), with an ``sg13g2_buf_16`` beside it that drives the tree, since the gate alone cannot drive a trunk.
The ungated side of the core root holds the configuration link and registers, receive control, the byte-stream output and the core reset synchronizer, so a register read is answered while receive is off.
The ungated side of each lane root holds that lane's enable and reset synchronizers.
The test enable of every root gate is held open in test mode.

When ``rx_enable`` is cleared, receive control first ends a frame in progress with an aborted trailer and then closes the core gate.
The pointer synchronizers and status bits on the gated side then hold their last values.
While receive is off and for four cycles after the gate opens, receive control holds a restart level that returns every gated unit to search.

The core tree is built by the flow's tree builder everywhere but in the ring channels.
A channel is closed by its two macros above and below and by the core edge at its outer end, so it can be reached only through its inner mouth in the gap, and a builder that clusters sinks by position alone reached ring 3's channel across lane 3's upper macro in release 1.1's first run.
The core sinks of each channel (its 64 read-data registers, any other core register placed there, and the B_CLK pins of its two macros) are therefore taken off the core tree before the builder runs, and each channel gets a branch of its own.
The branch has two entry buffers at the mouth, one for the inner and one for the outer half of the channel.
Each entry drives the leaf buffers of its half, at most eight registers a leaf, and the B_CLK buffers of the macros whose pins fall in that half, so every channel sink is two buffers below its entry.
Each entry is then hung on the tree that the builder made, through a feed of two buffers from the net whose arrival, plus the feed and the branch's own delay, comes nearest the middle of the other core sinks' latencies.
The feed starts with a tap buffer beside that net's driver, which keeps the wire off the tree's own net, and has a repeater halfway to the mouth, so that no feed wire is longer than the builder's buffer distance of 500 um.
The driver must lie on the gap's side of the mouth and within 1,000 um of it, so the feed stays out of the columns, a net takes two taps at most, and the fanout limit of eight holds.
The builder's trunk is not rebalanced, and the entries are fitted to its arrivals instead.
The ungated side of the core root is balanced to the gated side by the builder's own delay buffers (14 ``sg13g2_buf_16`` in the rebuild of release 1.1 run A), and the strip of 21.79 um between the two lanes of a column is blocked whole, so no core sink lies behind a macro outside the channels.

.. list-table::
   :header-rows: 1

   * - Part of the core tree
     - Expected latency at the slow corner
   * - builder's tree to the registers outside the channels
     - 1.94 to 2.38 ns
   * - inner entry to its sinks (wire of up to 350 um along the channel)
     - 0.29 to 0.33 ns
   * - outer entry to its sinks (wire of 350 to 700 um along the channel)
     - 0.47 to 0.51 ns
   * - tree to an entry, through a net of the first or second level and the feed
     - 1.58 to 1.84 ns
   * - channel sinks
     - 2.02 to 2.36 ns

Latencies run from the clock port and include the root gate and its buffer.
The figures are estimates from the placement's wire model at the tree stage of release 1.1 run D (a145931), and the run record Release 1.1, channel clock entries and the release run gives them after global route and with run D's extraction.
The channel sinks then arrive within the spread of the other core sinks, and the core skew is set by the builder's own tree.
The lane trees are left to the builder, because their skew in release 1.1's first run was 0.23 ns or less against 0.5.

Every domain has its own active-low asynchronous reset, released through ``drx_reset_sync`` on its own clock.
In test mode each reset synchronizer passes its port straight through.
The configuration link takes the core synchronizer's second stage directly for ``mac_cfg_ready``, ahead of the core reset tree, so that the write decode is not timed from the far end of that tree.
A core reset is released at once to every core register through the reset tree, two core edges after ``core_rst_n`` rises.
The tree is timed by recovery and removal checks, and at the eighth pass its slowest branch (into the maximum search) met recovery with 2.68 ns to spare at the slow corner, so the release is not copied for each unit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - as above
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns on every clock port
     - ``scan_en`` = 1, ``test_mode`` = 1, resets inactive

Every flop is a scan flop.
Chains stay in one clock domain, with eight core chains of about equal length and one chain a lane.
No chain ends on a synchronizer's first stage.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Width
     - Scheme
     - Bound
   * - write pointer, antN to core
     - 9, Gray
     - two-flop synchronizer
     - 5.0 ns, bits within 1.5 ns
   * - read pointer, core to antN
     - 9, Gray
     - two-flop synchronizer
     - 5.0 ns, bits within 1.5 ns
   * - receive enable and caught-up level, core to antN
     - 1 each
     - two-flop synchronizer
     - 5.0 ns
   * - overrun flag and lane reset state, antN to core
     - 1 each
     - two-flop synchronizer
     - 5.0 ns
   * - resets from their ports
     - 1 each
     - reset synchronizer, bypassed in test mode
     - 5.0 ns

Floorplan
---------

The outline is a rectangle of about 3:2 with the long side south, sized for a utilization of 53 % (standard cells and macros over the core area).

.. code-block:: text

    north  mac_rx_*        core_clk core_rst_n       mac_cfg_*       test
   +----------------------------------------------------------------------+
   |                 despreader, PLCP, byte stream,                       |
   |                 configuration, receive control                       |
   | matched filter  rotators, CCK bank, maximum search,   matched filter |
   | and early-late  phase loop                            and early-late |
   | loop 1                                                loop 2         |
   | lane1 ram23 (R0)                               lane2 ram23 (R0)      |
   | ===== channel 1 =====  reader 1    reader 2    ===== channel 2 ===== |
   | lane1 ram01 (MX)       combiner                lane2 ram01 (MX)      |
   | lane0 ram23 (R0)   matched filters and early-late lane3 ram23 (R0)   |
   |                    loops 0 and 3                                     |
   | ===== channel 0 =====  reader 0    reader 3    ===== channel 3 ===== |
   | lane0 ram01 (MX)       lane capture            lane3 ram01 (MX)      |
   +----------------------------------------------------------------------+
    south                  ant0  ant1  ant2  ant3

The macros stand in two columns, flush with the west and east core edges.
Lane 0 is at the bottom of the west column with lane 1 above it, and lane 3 at the bottom of the east column with lane 2 above it.
A lane's two macros face each other across that lane's channel, at least 80 um and a whole number of rows from the lower macro's origin to the upper one's, which gives 82.27 um.
``ram01`` is mirrored (MX) below the channel with its pins up, and ``ram23`` (R0) is above it with its pins down, so the pins of every data bit line up across the channel.
The channel holds the lane's write word, write address and Gray pointer flops on the lane clock and the 64 read-data flops on core.
The two lanes of a column are stacked 100 rows apart, which leaves 21.79 um between their outer, pinless edges, so a column is 734.21 um tall.

The lane pins stand in the middle of the south edge, between the columns, lane 0 nearest the west column and lane 3 nearest the east.
Lanes 0 and 3 reach their channels directly, and lanes 1 and 2 run north beside them, so no two lanes cross.
Each reader, with both ends of its lane's Gray buses, sits at the inner mouth of its lane's channel.
The pins stand at a pitch of 4.8 um, and each lane's 12 pins are centred in its quarter of the gap.
Each root gate is placed within 50 um of its clock pin.

The outline of release 1.1 is 2692.32 x 1795.50 um (see Outline estimate).
The macro columns are 703 um wide and 734 um tall, so the gap between them is 1266 x 734 um and the bands above the columns and the gap are 1039 um tall.

The region plan follows the data path as the placer laid it out in release 1.0.
Lanes 0 and 3 write channels at the bottom of the columns, so readers 0 and 3, their matched filters and early-late loops, and the input side of the combiner are placed in the gap.
Lanes 1 and 2 write channels near the top of the columns, so matched filters 1 and 2 and their early-late loops are placed in the bands directly above the columns.
The rotators, the CCK bank, the maximum search and the phase loop take the band above the gap.
The despreader, PLCP, byte stream, configuration and receive control are placed there too, because the byte stream, clock, reset and configuration pins lie within the gap's width.
Only the test ports stand at the east end of the north edge, above the east column.
Nothing else ties logic to the outer corners above the columns, so those bands stay light.

A region's planned density is the standard-cell area that release 1.0 placed in it, over the region's area at the new outline.
The check (``scripts/region_density.tcl``) holds each region's density within 3 points of the plan, and requires at least 80 % of the cells of the units planned there to lie inside it (channel cells of the lanes and rings count inside the columns as well).
The last column gives release 1.0's routed database measured against this plan, at its own larger outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Area
     - Planned density
     - Release 1.0: density, share inside
   * - gap between the columns
     - lane capture, four readers, matched filters and early-late loops 0 and 3, combiner
     - 1266 x 734 um
     - 43 %
     - 41.5 %, 67.9 %
   * - band above the gap
     - rotators, CCK bank, maximum search, phase loop, despreader, PLCP, byte stream, configuration, receive control
     - 1266 x 1039 um
     - 58 %
     - 54.4 %, 78.2 %
   * - band above the west column
     - matched filter and early-late loop 1
     - 703 x 1039 um
     - 33 %
     - 31.8 %, 94.0 %
   * - band above the east column
     - matched filter and early-late loop 2
     - 703 x 1039 um
     - 35 %
     - 34.5 %, 93.8 %

Matched filters 0 and 3 and the combiner follow the data path from their readers at the bottom of the gap up to the rotators, so about half of each lies in the band above the gap, and the gap's share is expected to stay below 80 %.
Four attempts at release 1.0 to hold units in planned bands (two with hard regions, one with guided start positions and one with enforced bands) are recorded in the run record Placement bands and timing-driven placement.
The enforced bands doubled the wirelength and took setup at placement from -2.50 to -24.28 ns, so the flow keeps the placer's result.

Outline estimate
~~~~~~~~~~~~~~~~

The first outline comes from the planned cell counts.
The clock table gives about 7,000 flops (6,500 on core and 150 on each lane), all of them scan flops of about 63.5 um2 (``sg13g2_sdfrbpq_1``), which take 0.445 mm2.
The other 26,000 cells average about 11 um2 and take 0.286 mm2.
The trees, hold repair, tie cells and repair buffers add 15 to 20 %, so the standard cells need 0.84 to 0.88 mm2, or about 26 um2 a placed cell.
With the macros' 0.770 mm2, a utilization of 53 % needs a core of 3.04 to 3.11 mm2, and a 3:2 rectangle of 3.07 mm2 is 2,150 x 1,430 um.
The two columns then leave a gap of 744 um, and the bands above them are 700 um tall.
The first placed netlist replaces this estimate.
With the corrected size, the flow's outline hook sized the first placement at 2617.92 x 1746.36 um, which leaves a gap of 1,192 um between the columns and bands 989 um tall.
The outline hook now sizes the die from the synthesized area of the scan flops and other cells (1.456 mm2), the macros (0.770 mm2) and a growth allowance for the trees and repairs, at a utilization of 53 %.
In release 1.0 the allowance was 26 %, and the die area goal of 5.01 mm2 held the die to 2738.40 x 1825.74 um.
Its cells grew by 17.9 %, to 1.717 mm2 as routed with fill and decap left out, so the routed utilization was 50.75 %.
An allowance equal to that growth would land at 52.96 %, where any extra repair would exceed 53 %.
Release 1.1 uses 19.5 %, which sizes a core of 2672.16 x 1772.82 um (4.737 mm2) and a die of 2692.32 x 1795.50 um (4.834 mm2), and places release 1.0's growth at 52.5 %.
Any growth from about 16 to 19.5 % then lands in the window of 52.0 to 53.0 % that ``scripts/utilization.tcl`` holds.
The die area goal stays the ceiling, and the hook removes rows while the die would exceed it.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps.
The Metal5 straps cross every macro and connect to its Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
The TopMetal1 straps are the block's supply pins, 2.2 um wide, in pairs of VSS and VDD 6.2 um apart at a pitch of 75.6 um.
The Metal5 straps over the macros are 2.0 um wide at a pitch of 25.2 um.
TopMetal2 is left to the chip, whose straps are assumed at a pitch of 150 um, and the IR analysis feeds the grid only where they cross the TopMetal1 straps.
Static drop is at most 3 % of the supply on each rail.
Signals are routed on Metal2 to Metal5.

Freeze
------

The RTL is frozen as of commit 52aa959, the RTL of the second routed pass.
The outline at freeze is a die of 2660.64 x 1772.82 um with the core from (10.08, 11.34) to (2650.56, 1761.48) um, as the flow's outline hook derives it from the synthesized area.
A later change to rtl/ needs a reason from a report, a review or a failing test, given in its commit.

Sizes and margins
-----------------

The macro figures below are taken from the ``RM_IHPSG13_2P_256x32_c2_bm_bist`` LEF and from its Liberty at the slow corner (1.08 V, 125 C), with its fast Liberty (1.32 V, -55 C) quoted for hold.
The standard-cell figures are from the ``sg13g2_stdcell`` Liberty at 1.08 V, 125 C and at 1.32 V, -40 C.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Result
   * - macro area
     - 702.83 x 136.97 um = 96,267 um2 each, eight macros
     - 770,133 um2, a quarter of the 3.07 mm2 core
   * - macro pins
     - all 372 signal pins on Metal2 at the bottom edge, data bits over the full width, address, enables and clocks between 315 and 387 um, Metal1 to Metal4 blocked over the whole macro
     - each lane's pair faces one channel, and signals cross a macro only on Metal5
   * - read budget, B_CLK to B_DOUT
     - 5.25 ns (0.008 ns clock slew, 0.8 fF) to 5.33 ns (0.19 ns clock slew, 5 fF), 5.60 ns with the 5 % late derate.
       The period of 7.2727 ns less 0.22 ns of uncertainty, 5.60 ns and 0.30 ns of setup at the read-data register (``sg13g2_sdfrbpq_1``) leaves 1.15 ns
     - the read data is registered within 50 um of its pins, with no logic in front
   * - input hold at 0.19 ns clock slew
     - A_DIN up to 1.09 ns, A_ADDR and B_ADDR up to 1.02 ns, enables up to 0.57 ns (fast corner 0.42, 0.43 and 0.28 ns)
     - the driven macro inputs need up to 1.1 ns of hold
   * - macro inputs driven by logic
     - A_DIN (32), A_ADDR (8), A_MEN and A_WEN on port A, B_ADDR (8), B_MEN and B_REN on port B, 52 a macro
     - 416 inputs get hold repair
   * - hold repair cells
     - a register's clock-to-output of about 0.36 ns (0.15 ns at fast) leaves about 0.8 ns to add on a data or address input before clock skew.
       ``sg13g2_dlygate4sd3_1`` (16.3 um2) gives about 0.55 ns at slow and 0.25 ns at fast, so two are needed on each data and address input and one on each enable, at both corners
     - about 800 delay cells and 13,100 um2 (estimate)
   * - tied macro inputs
     - 154 BIST inputs, the 64 mask bits, B_DIN (32), A_DLY and B_DLY, A_REN and B_WEN, so 254 a macro, 66 of them to one and 188 to zero
     - 2,032 tied pins in all
   * - tie cells
     - each tie cell drives up to 8 pins (the fanout limit), so 9 ``sg13g2_tiehi`` and 24 ``sg13g2_tielo`` a macro (7.3 um2 each)
     - 264 cells and 1,900 um2

A tie cell for every tied pin, as the stock repair of tie fanout places them, would take 2,032 cells and 14,700 um2.
The write ports run on the 22.7 ns lane clock and have no comparable limit.

Receive latency
---------------

The bound is 2 us from the last chip at the latest antenna's pins to its byte at the MAC.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - capture and word completion (3 lane cycles)
     - 68 ns
   * - strobe margin of one chip (the next chip must be written)
     - 91 ns
   * - Gray pointer synchronizer (3 core cycles)
     - 22 ns
   * - strobe wait (up to 13 core cycles)
     - 95 ns
   * - read, rotate, weight and combine (about 10 core cycles)
     - 73 ns
   * - last CCK or Barker symbol and its decision (about 13 core cycles)
     - 95 ns
   * - descrambler, byte packer and output register (about 4 core cycles)
     - 29 ns
   * - total
     - about 0.47 us

A status packet nested in the frame can delay the byte by four more core cycles (29 ns).
The bench measures each frame from the launch of Q of the last sample of the frame's last chip on the latest antenna to the cycle in which the frame's last PSDU byte leaves on ``mac_rx_data``.
It prints ``FIGURE rx_latency_ns`` for the worst frame of each run and fails a run above 2000.

Verification plan
-----------------

The top-level testbench is self-checking and sees only the ports.
It is written from this specification and the interface document, and its stimulus cases in ``tests/cases`` come from the reference model, which decodes every case it writes.
The sign-off command runs it on the RTL and on the netlists, once for each run below.
Every run checks each byte and the framing of every packet, checks that no output is unknown after reset, and drives the lane data from 5.0 ns after each launch edge with an unknown or scrambled value from 1.0 to 5.0 ns, so a wrong capture edge fails.
Every frame run prints ``FIGURE loop_latency_cycles`` and ``FIGURE rx_latency_ns`` and fails above 20 and 2000.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Covers
   * - ``+test=workload``
     - one 11 Mb/s frame of more than 1,000 payload chips, four antennas with different gains, phases, carrier offsets and deskews
     - throughput, both latencies, and the activity for full-load power.
       ``FIGURE core_cycles_per_chip`` is the count of core cycles from the first to the last payload byte over 8 chips a byte, at most 12.5
   * - ``+test=rates_long +append=trim_limit``
     - long preamble, frames at 1, 2, 5.5 and 11 Mb/s, deskews of 0 to 48 chips, carrier offsets up to 124 kHz, then an 11 Mb/s frame of 1,000 bytes at 20 dB whose branches 2 and 3 carry most of the signal and step their carriers by -10.2 and +10.2 kHz after the header
     - acquisition, deskew, frequency estimate, every rate, and the per-branch trim at 95 % of its reach of 10.7 kHz at 11 Mb/s, where a trim that takes CCK chips from the wrong history entry loses bytes.
       The margin is narrow: at 9.5 kHz, or at 10.2 kHz with other noise seeds, such a trim still follows
   * - ``+test=rates_short +append=align_score``
     - short preamble, frames at 2, 5.5 and 11 Mb/s, deskews of 0 and 48 chips, then a frame in which one branch disagrees with the first at exactly 2 of 11 sync decisions
     - the short preamble and its header at 2 Mb/s, the alignment score at its boundary
   * - ``+test=ppm``
     - lanes at +25, -25, +25 and -25 ppm, a long idle gap, then back-to-back frames
     - search pacing of idle lanes, slips, a strobe that follows the lanes
   * - ``+test=core_reset``
     - a core reset alone in mid-frame while the lanes keep clocking, then ``rx_enable`` set again and a read in the first cycle that ``mac_cfg_ready`` allows
     - the core reset's outcome, no false overrun flag, later frames complete
   * - ``+test=lane_reset``
     - a reset of lane 1 alone in mid-frame, and of lane 2 alone between frames with the pointers in the other half of the ring
     - the frame goes on with the other branches, the branch rejoins, the lane-in-reset status, no false overrun flag
   * - ``+test=rx_off``
     - ``rx_enable`` cleared in mid-frame, one and then two reads during a frame followed by the write that clears ``rx_enable``, reads while receive is off, a core reset and a lane reset while receive is off each followed by an access in the first cycle after
     - the aborted trailer, nested status packets, a write never held behind a frame, the ungated status path
   * - ``+test=overrun``
     - ``reader_hold`` set on one branch while its lane keeps writing
     - the overrun flag rises, and is cleared when ``rx_enable`` rises
   * - ``+test=noisy55 +append=cck_ties``
     - 5.5 Mb/s frame at the lowest signal-to-noise ratio at which the four-codeword rule decodes every byte, then an 11 Mb/s frame on one noise-free branch in which nine symbols rank 1 to 5 steps above another codeword of the correlators for codewords 32 to 47, so close that an error in a correlator's low bits decides the other one
     - the four legal codewords at 5.5 Mb/s, and the exact correlation and ranking arithmetic at a near-tie
   * - ``+test=drift +append=trim_steps``
     - 2 Mb/s frame at 12 dB whose branches 1 and 2 carry most of the signal and step their carriers by +3 and -3 kHz after the header, with antenna 0 too weak to be detected, then a 2 Mb/s frame of 200 bytes at 20 dB whose branches 2 and 3 carry most of the signal and step by +3.9 and -3.9 kHz
     - the per-branch phase trim at half its reach at 2 Mb/s, and a branch that never finishes its search is left out of the combining and the trailer
   * - ``+test=trim_cck +append=trim_reach``
     - 11 Mb/s frame at 12 dB whose branches 1 and 2 carry most of the signal and step their carriers by +3 and -3 kHz after the header, then an 11 Mb/s frame of 600 bytes and a 2 Mb/s frame of 300 bytes at 20 dB whose branches 2 and 3 step by +5.0 and -5.0 kHz
     - the per-branch phase trim on CCK symbols, and the largest residual that the trim must follow at both symbol rates
   * - ``+test=slips``
     - 2 Mb/s frame with lanes 0 and 1 at +300 and -300 ppm, a stress far beyond the 25 ppm of the radios
     - early-late phase steps and read-pointer slips, counted in BRANCH0 to BRANCH3

The testbench above is locked as it stood when the RTL was frozen.
A second bench, ``drx_receiver_tb``, holds the same checks and tasks and adds runs for receiver defects found after the freeze.
The sign-off command runs it for coverage and mutants, and ``make bench-widths`` runs both benches at ``CORRELATORS`` of 16 and 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Covers
   * - ``+test=overrun``
     - as in the locked bench, then a reset of lane 1 with its reader held
     - after the lane reset no overrun flag rises while the reader has not caught up
   * - ``+test=sfd_lock``
     - eight one-byte long-preamble frames at mixed rates on a clean channel
     - exactly one frame packet for each frame sent, so no SFD is matched in bits from before lock
   * - ``+test=rx_off_last``
     - thirteen 10-byte 11 Mb/s frames, with the write that clears ``rx_enable`` taken 1 to 6 cycles before the last PSDU byte is due
     - a trailer that is aborted, and complete exactly when all P bytes left
   * - ``+test=result_order``
     - the same frames, with FRAME_RESULT read once a frame at every cycle from 6 before to 4 after the trailer, and branch 0 switched off in every other frame
     - each answer is the old trailer with the old count or the new trailer with the new count
   * - ``+test=cck_clean``
     - a 5.5 Mb/s frame of 800 bytes and an 11 Mb/s frame of 1,500 bytes with no noise, each radio within 25 ppm, FREQ read every 20 us
     - every byte and FREQ within 30 steps through long CCK frames, which fails at ``CORRELATORS`` of 16 when the trim takes a chip of the next symbol
   * - ``+test=stale_lane_reset``, ``stale_branch_enable``, ``stale_reader_hold``, and ``stale_lane_reset +threshold=40``
     - pairs of a 160-byte 11 Mb/s and a 20-byte 2 Mb/s frame, branch 0 taken out for 0.9 us at payload byte 40 of the first, SEARCH_THRESHOLD 0x20 or 0x40
     - a search cleared with a correlation in flight starts afresh, and the next frame arrives whole with every branch
   * - ``+test=threshold_zero``
     - SEARCH_THRESHOLD written 0, then 11 Mb/s long-preamble frames with antennas 26.0, 27.5, 12.6 and 0.9 chips late
     - alignment to the latest antenna, every branch combined, and the receive latency
   * - ``+test=trim_dbpsk +append=search_gaps``
     - LOOP_GAIN written with a trim shift of 8, then a 1 Mb/s frame of 100 bytes on antennas 1 and 2 alone, equally strong, which step their carriers by +3.5 and -3.5 kHz after the header.
       The payload holds one phase through its first half and the opposite phase through its second, and antenna 2 is at 5 dB over the payload.
       Then a 2 Mb/s frame on antennas 0, 2 and 3, with antenna 1 about 42 chips ahead carrying only the preamble and header, noise-free, with the third and fourth Barker symbol of every four left out
     - the trim of each branch at 90 % of its reach, in either direction from symbols of one quadrant and from the quadrature part of its correlation at a low signal-to-noise ratio.
       The margin is narrow: steps of 4.25 kHz lose bytes, and a trim that takes the quadrature part with the wrong Barker signs still follows steps of 2.5 kHz (run record Release 1.1, receiver mends and run F, section Mutants after run F).
       A branch whose strongest position gains energy in at most two symbols running never detects and is not combined
   * - ``+test=cck_near_ties``
     - an 11 Mb/s frame of 48 bytes on one noise-free branch, in which twelve symbols lead a codeword of 40 to 47 by one ranking step at ``CORRELATORS`` of 8, where that codeword comes first among equal keys, and win outright at 16
     - the exact correlation and ranking arithmetic of the correlator for codewords 40 to 47 at ``CORRELATORS`` of 8, where an error of two in a phase-2 term's real part decides the other codeword
       The ties are lined up with branch 0's weights and the correlators' ring position as an RTL simulation of the case gives them (tests/cases/gen_near_ties.py), so a change to either can move them off, and the case is to be generated again

After every frame received whole, the second bench also checks that LOOP_LATENCY reads exactly the count of the frame's rate (interface, section Registers), so a latency counter that stops early fails although it stays under the bound.
After every frame received whole, each run reads BRANCH and FREQ of every combined branch and checks the deskew within 2.5 chips of the case's delay, at least the slips that the case's clock offsets force, and the frequency within 30 steps of the case's carrier offset.
The overrun run holds each branch in turn, and the rate and drift runs keep a register read outstanding through every frame, so answers meet header, payload and trailer bytes.

The project's own scripts check what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Check
   * - scan shift simulation
     - on the final netlist in shift mode, a pattern shifted into every chain (eight on core, one on each lane) comes out after the chain's length
   * - four-state simulation
     - a short Icarus simulation of the final netlist from unknown register states, in which no control output (``mac_rx_valid``, ``mac_rx_first``, ``mac_rx_last``, ``mac_cfg_ready``) is unknown after reset
   * - Gray bus delay and spread
     - each of the eight Gray buses on the routed block at the slow and fast corners, delay at most 5.0 ns and bit-to-bit spread at most 1.5 ns
   * - tree skew and insertion delay
     - each of the five trees over all its sinks, macro clock pins included, at the slow and fast corners, skew at most 0.6 ns on core and 0.5 ns on the lanes, insertion delay at most 2.7 ns
   * - idle and full-load power
     - standard-cell power of the routed block at the typical corner, full load with the activity of ``+test=workload`` and idle with receive off and all four lane clocks running, idle at most 15 % of full load, with both activity sources named in the report
   * - stricter antenna reading
     - the kit's antenna deck on the final GDS with each diode counted only from the metal level that joins it to the gate, as the technology LEF counts it, because the SRAM abstract has no antenna values and the kit's deck counts a diode that only a higher metal joins.
       No gate shape may be above a ratio of 220, and every one at 200 or more is listed
   * - utilization and floorplan check
     - the placed block and the flow's settings against the section Floorplan: utilization of about 53 %, the 3:2 outline with the long side south, macro columns and orientations, keep-outs, pin edges and order, no signal above Metal5, scan chains by count and domain.
       It runs in CI after global placement.

The sign-off command checks the rest, which is the bench on the RTL and the netlists with coverage and mutants, equivalence, crossings, timing in both modes at the slow and fast corners, electrical rules, the power grid and static IR drop, DRC and LVS.
