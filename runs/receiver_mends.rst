Release 1.1, receiver mends and run F
=====================================

Seven receiver defects were found in the RTL of d9e55f8, each with an input that shows it.
Four of them lose or corrupt frames.
They were mended together, each with a test that fails on d9e55f8, and the mended RTL was laid out anew as run F.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause in d9e55f8
     - Mend
   * - about one lock in 128 gave an extra packet ``40 FF FF FF FF FC`` after lock
     - the PLCP compared the SFD from the first bit after lock, with a zero-filled SFD register and a descrambler still holding bits from before lock
     - the SFD is compared only from the 23rd bit after lock (7 to fill the descrambler, 16 of SFD)
   * - receive turned off just before the last PSDU byte gave all bytes and trailer 0xF2
     - the abort branch of the PSDU state had priority over the branch that sets complete
     - an abort with the last byte pending sets complete, and an abort while the trailer waits sets aborted (0a6124f, after design review H1)
   * - a FRAME_RESULT read one cycle before the count moved gave the new trailer with the old count
     - the trailer was written one cycle before the count
     - the configuration registers the trailer on the count's edge
   * - with ``CORRELATORS`` at 16, wrong CCK bytes and every FREQ 25 to 33 steps low
     - the trim chose c0 from the age of the last chip, and a chip arriving in the decision cycle shifted the history at that edge
     - the trim takes c0 from the symbol-end marker, counting a chip that arrives in the decision cycle
   * - a branch cleared with a Barker correlation in flight detected on a stale bin, and the next frame was lost or decoded wrongly
     - the search clear masked the product stages but not the energy sequencer
     - the clear stops the sequencer and drops every correlation that began before it
   * - at SEARCH_THRESHOLD 0 a frame was acquired from a partial first symbol and aligned to the earliest antenna
     - detection counted symbols whether or not the bins held energy
     - detection needs three symbols running in which the peak gained energy, and a peak of at least 3
   * - a core reset could show a lane the cleared read pointer before the cleared caught-up level
     - the Gray register, its follower and the caught-up level were cleared together asynchronously
     - the Gray register keeps its value through the reset and is cleared on the ring's eighth clock after release, proved by ``make formal`` (read_pointer_clear)

Tests
-----

The locked testbench stays as it was frozen.
The runs for the defects are in the project's receiver bench (``drx_receiver_tb``), which the sign-off command runs as its extra bench, and ``make bench-widths`` runs both benches at ``CORRELATORS`` of 16 and 8.
On d9e55f8 eight of the nine defect runs fail at 8 and all nine at 16 (``cck_clean`` passes at 8, as the defect needs 16); on e772b2b all 22 runs of both benches pass at both widths.
With only the PLCP taken back to d9e55f8, ``sfd_lock`` still fails (seed 1025, frames 3 and 4), so it shows that defect alone.

The mutant draw moved with the RTL.
The clean-clone CI rehearsal of d1348fd caught 22 of 30 (3 more proved equivalent) and 15 of 20 in control logic.
The receiver bench's overrun run catches the new draw's mutant of the ring's caught-up condition, by a lane reset with the reader held.
Three new survivors change nothing at the ports, by reading of the RTL alone (a branch's last trim sign inverted every cycle and read only after an even number of cycles, the alignment timer's lag chosen on every wait cycle instead of the last, and a matched-filter flag forced to 0 only where it is already 0).
A test for the matched filter's gained-symbol count was tried with a burst of two Barker symbols, and detected on the unmutated RTL too, because a burst that straddles the symbol windows gains energy in three of them, which the rule allows; it was not kept, and that mutant stays a survivor, as do the reader's late-sample overwrite and a CCK correlator's low term bit, whose near-tie case no longer lines up with the new draw.

Run F
-----

Run F is ``make signoff`` from a clean clone of 0a6124f, with build/ empty.
Two earlier starts were stopped at the tree stage because the RTL changed under them (a comment of the ring, d8c944e, and the abort while the trailer waits, 0a6124f).
After the views were built, the clone was moved to 171b987, which adds only those views, and then to e772b2b, which restores the locked testbench and adds the receiver bench, before the sign-off run; none of the later commits changes a stage's inputs, so every stage was kept.

Synthesis gave 74,147 logic cells (sign-off's size check, against 77,402 at the first synthesis), and the outline script sized the die at 2698.56 x 1799.28 um, against 2692.32 x 1795.50 um for runs A to E.
The tree stage placed the channel entries as in run D, with every feed on a first- or second-level net:

.. code-block:: text

    FLW-0944 core sinks outside the channels: 12030, latency 1.947 ns (u_config.proportional_shift[2]) to 2.356 ns (g_branch[1].u_barker_mf.running_i[44]), placement estimate
    FLW-0946 middle of the other core sinks: 2.152 ns

Global route had no overflow (Metal2 46.3 %, Metal3 43.4 %) and read setup at -0.279 ns, as expected before extraction.
The routed ECO then logged:

.. code-block:: text

    FLW-0980 before: setup -0.058 ns, hold 0.020 ns, 1 setup endpoints, 0 slew and capacitance pins
    FLW-0983 274 buffers in 16 delay lines removed
    FLW-0982 17 new buffers with loads over 300 um away take sg13g2_buf_4
    FLW-0980 after: setup 0.096 ns, hold 0.053 ns, 0 setup endpoints, 0 slew and capacitance pins

Sign-off
--------

The sign-off run on e772b2b ended:

.. code-block:: text

    OPEN  size         1 of 2 items passed, 51 s
            fail cells: 74147 cells (at most 49500), buffers and ties aside; 33000 planned
    PASS  slack        36 of 36 items passed, 300 s
    PASS  clocks       34 of 34 items passed, 500 s
    OPEN  mutants      1 of 2 items passed, 2126 s
    PASS  drc          3 of 3 items passed, 3482 s
    SIGNOFF OPEN drx (not signed off): 28 passed; open: mutants, size; not applicable: frozen, levels, faults, record

Setup is +0.0963 ns in ``func`` at the slow corner, on a path inside matched filter 0 (``energy_phase[1]`` to ``best_energy[6]``), and hold +0.0529 ns at the fast corner.
``shift`` has +3.168 ns of setup and +0.0614 ns of hold.
DRC, LVS, routing, antennas and the rebuilt views pass, and IR drop is 0.12 % on VDD and 0.20 % on VSS.
The own scripts in the same command read:

.. code-block:: text

    GRAY PASS: 8 of 8 buses pass at the slow and fast corners; worst delay 0.985 ns (limit 5.0), worst spread 0.657 ns (limit 1.5)
    CLOCK PASS: 10 of 10 clock and corner results pass; core insertion 1.992 ns (limit 2.7), skew 0.373 ns (limit 0.6), lanes insertion 1.361 ns (limit 2.7), skew 0.271 ns (limit 0.5)
    SCAN PASS: 12 of 12 chains shift 64 bits through, 12714 flops, longest chain 1539
    POWER PASS: idle 3.177 mW is 1.9 % of full load 168.495 mW in the standard cells (limit 15.0 %)
    UTILIZATION PASS: cells and macros 52.45 % of the core (window 52.0 to 53.0 %)
    MACRO HOLD PASS: 16 of 16 macro and corner results pass; worst hold slack 0.053 ns at u_ring0.u_ram01.u_macro/A_DIN[5], fast corner (limit 0.000), 416 inputs timed
    REGION FAIL: gap; largest density deviation +1.1 points in band_above_east (margin 3.0), least share of planned units inside 68.7 % in gap (at least 80 %)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f23e347)
     - Run E
     - Run F
   * - setup, ``func`` slow (ns)
     - +0.1151
     - +0.0558
     - +0.0963
   * - hold, fast (ns)
     - +0.0433
     - +0.0514
     - +0.0529
   * - core skew and insertion (ns, own script)
     - 0.570, 2.259
     - 0.386, 2.016
     - 0.373, 1.992
   * - utilization (own script)
     - 50.75 %
     - 52.56 %
     - 52.45 %
   * - logic cells (size check)
     - 77,402 at the first synthesis
     - not recorded
     - 74,147
   * - mutants, all and control
     - 24 of 30, 16 of 20
     - open, figures in that run's report only
     - 22 of 30, 15 of 20

The mutant figures of run F are those of the new draw; the clean-clone CI rehearsal of e772b2b gave the same 22 of 30.

Mutants after run F
-------------------

Two runs were added to the receiver bench after run F and tried in mutants-only runs on the same draw (``signoff run --only mutants`` on 86ff65a and c469297, 632 s and 599 s at 8 jobs).
``trim_dbpsk`` with ``search_gaps`` makes the trims of two equally strong branches, whose carriers step apart by 7 kHz, each do their own work at 90 % of their reach, and gives one lane a preamble that never gains energy in three symbols running.
It catches the gained-symbol count reset to 1, branch 2's Barker sign position and branch 1's last trim sign.
``cck_near_ties`` puts twelve CCK symbols one ranking step from a codeword of correlator 5 at ``CORRELATORS`` of 8 and catches its stuck term bit.
The draw then reads 25 of 30 (21 by the locked bench alone) and 16 of 20 in control logic, against 22 and 15 in run F.
Both runs pass at ``CORRELATORS`` of 8 and 16 with every other run (``make bench-widths``), and take 2.3 and 0.5 s of CPU.
The step of ``trim_dbpsk``'s first frame was chosen by a sweep of that step alone, with the generator changed by hand and the RTL of 0a6124f, and none of the sweep's cases committed.
The clean RTL passed up to 4.0 kHz and lost bytes at 4.25 kHz, the Barker sign mutant was caught from 3.0 kHz but not at 2.5 kHz, and the last trim sign mutant down to 2.5 kHz, so the committed 3.5 kHz leaves about 0.5 kHz either way.
A run that clears a search with a correlation in flight at both cycle parities, for the inverted ``correlation_clean``, failed on the clean RTL in its first form and was not kept.

Worst paths
-----------

``make path-causes`` on run F's routed database and extraction was completed after the records above were written (the database unchanged; make ran the extraction again, and the worst slack equals sign-off's +0.0963 ns).
At the slow corner in ``func``, 51 setup endpoints lie within 0.3 ns of zero, against 48 in run A.
Of these, 36 are in the matched filters (the squared sums and the best energy, 12, 12, 10 and 5 in branches 0 to 3 with the remaining three in rotators and a reader), 10 in the phase loop's filter and one each in the Barker despreader and correlator 0.
The worst 20 all start at one register, matched filter 0's ``energy_phase[1]``, and run through 25 levels (6.45 ns of cells, 0.035 ns of wire, 0.55 mm of path) into ``best_energy`` and ``best_phase``.

.. code-block:: text

     slack_ns cell_ns wire_ns levels   fo path_um span_um  startpoint -> endpoint
       0.0963  6.452  0.035     25    8     549     122  g_branch[0].u_barker_mf.energy_phase[1] -> g_branch[0].u_barker_mf.best_energy[6]
       0.1813  6.461  0.034     25    8     554      55  g_branch[0].u_barker_mf.energy_phase[1] -> g_branch[0].u_barker_mf.best_phase[1]

No setup endpoint at the fast corner, and none in ``shift``, is within 0.3 ns.
The closest in ``shift`` are the receive enable into the four lanes' synchronizers (+3.168 ns at slow, 1.9 mm of wire).
For hold at the fast corner, 21,264 endpoints in ``func`` and 20,994 in ``shift`` lie within 0.3 ns, against 21,103 in ``func`` in run A, because the ECO's hold margin of 0.05 ns sets the floor for most of them.
The worst are the lane write data into ring 0's macros (+0.0529 ns) in ``func`` and scan paths into the MAC output queue (+0.0614 ns) in ``shift``.
The lists of release 1.0, run A and run E were written on machines that no longer hold them, so the comparison rests on the figures in their run records.

Antenna ratios by a stricter reading
------------------------------------

The kit's antenna deck counts a diode on a net even where only a higher metal joins it to a gate, and signoff's antenna group passes run F.
A copy of the kit's deck that counts a diode only from the metal level at which it joins the gate was written at run time (``signoff help closing``, section ihp-sg13g2) and run on run F's GDS (22 minutes, 4.9 GB, nothing of it committed).
It reports one net, with two gate shapes inside ring 0's upper macro (``u_ring0.u_ram23``, at x 337.5 um, y 282 to 285 um, about 52 um above the macro's pin edge), at a cumulative ratio of 225 against the rule's 200, 216 of it from Metal2.
The same deck on the bare macro reports nothing, so the routing at the top adds the metal.
The nearest pins are ``B_ADDR[3]``, whose net has a diode beside each of its two macro pins joined on Metal1, and ``B_BIST_ADDR[2]`` and ``[3]``, whose net is a tie cell about 310 um away that joins them only through Metal5, for which the flow adds no diode.
The net was not traced further, and no fix was run; a diode on tied macro inputs, or ties beside their pins, is the change to judge in the next full run.
