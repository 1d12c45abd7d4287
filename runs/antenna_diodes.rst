Run G, antenna diodes at tied SRAM inputs
=========================================

Run F's GDS passes signoff's antenna group and the kit's antenna deck, but a copy of the deck that counts a diode only from the metal level at which it joins the gate finds one net above the rule (run record Release 1.1, receiver mends and run F, section Antenna ratios by a stricter reading).
The net ties ``B_BIST_ADDR[2]`` and ``[3]`` of ring 0's upper macro to a tie cell about 310 um away, which reaches the pins only through Metal5, and the gates inside the macro carry the Metal1 to Metal4 wiring at the pins, a ratio of 225 against 200.
The flow's hook ``flow/scripts/antennas.tcl`` put a diode beside every macro input that logic drives and beside every gate that a macro drives, and skipped tied inputs.
The SRAM's LEF has no antenna values, so ``check_antennas`` and ``repair_antennas`` can not see such a net.

Fix
---

The hook now puts an ``sg13g2_antennanp`` beside every SRAM input, tied ones included, before global routing (a2c1713).
In run G it placed 2,704 diodes at macro pins: 2,032 on tied inputs, 416 on driven inputs and 256 beside the gates that the macros drive.
``repair_antennas`` added 166 more, so the final database holds 2,870.

The stricter reading is now a project check, ``make strict-antenna`` (scripts/strict_antenna.sh), in ``make own-checks``.
It writes the copy of the kit's deck at run time (``signoff help closing``, section ihp-sg13g2), runs it on the final GDS, and lists every gate shape at a ratio of 200 or more with its layer.
It fails above 220, the reading's allowance in that section, on any item of another antenna rule, on a report without the seven cumulative metal rules, and when KLayout or the deck does not finish.
On its own case (``make strict-antenna-case``, tests/cases/antenna/gen_antenna.py: three gates on 100 um2 of Metal1 each) it fails with the gate without a diode and the gate whose diode joins only through Metal2, at ratio 501.2, and passes the gate whose diode joins on Metal1.
The kit's own deck reports only the first of the three.

Run G
-----

Run G is ``make finish`` at a2c1713 on an empty build folder (a new machine, 8 threads), whose design files are run F's with the hook changed.
Synthesis, floorplan, placement and the tree stage repeated run F (the same cell counts, tree entries and latencies, FLW-0944 to FLW-0946).
The flow took 76 minutes to GDS, 25 of them in detailed routing with its antenna round.
Global route had no overflow (Metal2 46.7 %, Metal3 43.5 %) and read setup at -0.291 ns after its repair.
Detailed routing ended with 0 violations, after 12 antenna violations found on the routed nets were repaired and routed again.
The routed ECO logged:

.. code-block:: text

    FLW-0980 before: setup -0.035 ns, hold 0.015 ns, 1 setup endpoints, 0 slew and capacitance pins
    FLW-0983 275 buffers in 16 delay lines removed
    FLW-0982 18 new buffers with loads over 300 um away take sg13g2_buf_4
    FLW-0980 after: setup 0.097 ns, hold 0.061 ns, 0 setup endpoints, 0 slew and capacitance pins

Its views were built by ``make views`` and the three Liberty files committed (bce500c, the LEF came out unchanged).
``signoff run signoff/drx.toml -j 8 --record`` on bce500c and the own scripts then ran on the same database:

.. code-block:: text

    OPEN  size         1 of 2 items passed, 32 s
            fail cells: 74589 cells (at most 49500), buffers and ties aside; 33000 planned
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  lvs          10 of 10 items passed, 947 s
    OPEN  mutants      1 of 2 items passed, 1803 s
    PASS  drc          3 of 3 items passed, 3296 s
    SIGNOFF OPEN drx (not signed off): 28 passed; open: mutants, size; not applicable: frozen, levels, faults, record

    stands: ratio 200.3 on Metal3, gate polygon: (1697.93,1376.64;1697.93,1377.64;1698.06,1377.64;1698.06,1376.64)
    stands: ratio 200.3 on Metal3, gate polygon: (1698.19,1378.37;1698.19,1379.11;1698.32,1379.11;1698.32,1378.37)
    STRICT ANTENNA PASS: 2 gate shapes at 200 or more, 0 above 220, 0 items of other rules
    GRAY PASS: 8 of 8 buses pass at the slow and fast corners; worst delay 0.880 ns (limit 5.0), worst spread 0.553 ns (limit 1.5)
    CLOCK PASS: 10 of 10 clock and corner results pass; core insertion 1.983 ns (limit 2.7), skew 0.381 ns (limit 0.6), lanes insertion 1.363 ns (limit 2.7), skew 0.272 ns (limit 0.5)
    SCAN PASS: 12 of 12 chains shift 64 bits through, 12714 flops, longest chain 1539
    POWER PASS: idle 3.177 mW is 1.9 % of full load 168.461 mW in the standard cells (limit 15.0 %)
    UTILIZATION PASS: cells and macros 52.68 % of the core (window 52.0 to 53.0 %)
    MACRO HOLD PASS: 16 of 16 macro and corner results pass; worst hold slack 0.061 ns at u_ring0.u_ram01.u_macro/A_DIN[6], fast corner (limit 0.000), 416 inputs timed
    REGION FAIL: gap; largest density deviation +1.1 points in band_above_east (margin 3.0), least share of planned units inside 68.7 % in gap (at least 80 %)

The two gate shapes at 200.3 belong to one flop, ``g_correlator[2].u_cck_correlator.chip_i_local[13]``, on its D net (nine pins), whose diode from ``repair_antennas`` joins above Metal3.
They stand under the reading's allowance and are 0.3 above the rule; no diode was added for them.
Run F's net inside ring 0 is gone, and no gate inside a macro is reported.
The four-state simulation and the views' read-back also passed, and ``make path-causes`` ran to its end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F (0a6124f)
     - Run G (a2c1713)
   * - setup, ``func`` slow (ns)
     - +0.0963
     - +0.0971, inside matched filter 2 (``cordic_step[0]`` to ``sum_squared_q[18]``)
   * - hold, fast (ns)
     - +0.0529
     - +0.0604, ``core_scan_in[7]`` into correlator 6 in both modes
   * - ``shift`` setup, slow (ns)
     - +3.168
     - +2.904
   * - func setup endpoints within 0.3 ns at slow (path-causes)
     - 51
     - 54
   * - strict antenna reading, worst ratio
     - 225 (inside ring 0's upper macro)
     - 200.3 (two gates of one flop, standing)
   * - IR drop, VDD and VSS
     - 0.12 %, 0.20 %
     - 0.12 %, 0.19 %
   * - core skew and insertion (ns, own script)
     - 0.373, 1.992
     - 0.381, 1.983
   * - utilization (own script)
     - 52.45 %
     - 52.68 %
   * - logic cells (size check)
     - 74,147
     - 74,589
   * - wire (m)
     - 4.46
     - 4.48
   * - mutants, all and control
     - 22 of 30, 15 of 20
     - 25 of 30 (receiver bench of 4a211c1), 16 of 20

The size check counts the routed netlist, so repair moves it between runs of one synthesis.
Run G is not a clean-clone run: it ran in the working tree, and its databases were not compared with a second build.
``signoff run --release`` was not run, because the block is not signed off.

Loop latency counter
--------------------

A mutant of the phase loop's latency counter (its saturation test inverted, so the count stops at 1 and LOOP_LATENCY reads 2) passed every run of both benches, because they checked LOOP_LATENCY only against the bound of 20 and against 0.
Every symbol of one modulation takes the same count, so the interface now gives the exact values (7 for a Barker symbol, ceil(64 / ``CORRELATORS``) + 10 for a CCK symbol) and the receiver bench checks the register at that value after every frame received whole.
``scripts/bench_wide.sh`` passes the correlator count to the runs as ``+correlators``.
With the mutant applied to a copy of the RTL, all 12 receiver-bench runs fail (``LOOP_LATENCY reads 2 after frame 0, expected 18 for its rate``, and 7 for the Barker frames) and the 12 locked-testbench runs pass, since the locked testbench can not be changed.
On the unchanged RTL all 24 runs pass at ``CORRELATORS`` of 8 and of 16 (14 for CCK there).
