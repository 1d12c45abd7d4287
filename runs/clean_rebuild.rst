Clean rebuild and sixth pass
============================

The clean rebuild is ``make signoff`` in a fresh clone of commit 896bdac (flow of 74c2af0) on an empty build folder, with 8 threads.
The one command rebuilt synthesis, floorplan, placement, clock trees, routing, fill and GDS, ran the whole ``signoff run`` on the GDS and then the own scripts.
The flow took about 55 minutes to GDS, signoff 52 minutes (the DRC deck 52 of them) and the own scripts 11 minutes.

The sixth pass is the same command on commit 50133cb, which adds the CCK correlators' input registers (810a381) and the flow changes below, with the flow run stage by stage first.
Only the first groups of its signoff run had reported when this record was written, so its layout, deck and project groups and its own scripts are not part of it.

Clean rebuild
-------------

Global routing had no overflow (25.9% usage) and detailed routing ended with 0 violations after antenna repair.
The flow's setup repair ended at -0.573 ns after the tree and -0.611 ns after global routing, with 434 and 72 hold buffers.

.. code-block:: text

   PASS  lock, design, size, bench (19 of 19), placement, structure, antenna, crossings, grid, equiv, parasitics,
         corners, macros, coverage, constrained, sdc, exceptions, power, routing, ir, lvs, gatesim, rtl, drc, goals, record
   OPEN  electrical   13 of 19 items passed
   OPEN  slack        34 of 36 items passed
   OPEN  clocks       32 of 34 items passed
   OPEN  mutants      1 of 2 items passed     19 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN drx (not signed off): 26 passed; open: mutants, slack, clocks, electrical

.. code-block:: text

   setup/func/slow    -1.4495 ns  u_plcp.cck_chip_index[2] to g_correlator[5].u_cck_correlator.result_i[16], 203 of 24,309 endpoints, 59.07 ns in all
   hold/func/fast     -0.0147 ns  u_lane0.wr_data[2] to u_ring0.u_ram23.u_macro/A_DIN[2], 2 endpoints
   slew/func/slow     17 pins, worst 3.224 ns at an o21ai input in the combiner's snapshot_age logic (2.507 allowed); SRAM enables 0.722 ns (0.5952 allowed)
   capacitance/slow   6 pins, worst u_ring2.rd_data[50] Q 342.6 fF (300 allowed)
   clocks slew/typ    237.41 ps at g_branch[2].u_reader.sample_late[6] (150 allowed), 1 pin

The worst path spends 1.74 ns in one ``sg13g2_a21oi_1`` that drives 177 fF of wire between the PLCP's chip index fan-out and correlator 5, so the broadcast and the accumulation share one cycle.
Without the CCK correlators the worst setup endpoint is -0.557 ns, in matched filter 2 behind a read-data flop of ring 2 with 342 fF on its output.
Figures: 12.5 core cycles a chip, loop latency 16, receive latency 511.7 ns, 155,780 synthesized cells, 172.8 mW, 5.45 m of wire.

Own scripts on the same database (the flow's one SPEF at both corners):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Gray buses
     - pass, worst delay 1.212 ns, worst spread 0.519 ns
   * - clock trees
     - pass, core insertion 2.189 ns and skew 0.482 ns at slow, lanes at most 1.269 ns and 0.202 ns
   * - four-state
     - pass, 737 core cycles after reset, 16 bytes and 4 packets
   * - scan shift
     - pass, 12 of 12 chains, 11,947 flops, longest 1,444
   * - idle power
     - pass, 3.226 mW is 1.9% of 167.758 mW (typical corner)
   * - utilization
     - fail, 56.23% (53% allowed)
   * - macro input hold
     - fail, -0.022 ns at u_ring0.u_ram23.u_macro/A_DIN[2], fast corner, 6 of 16 macro and corner results
   * - region density
     - fail, band_above_east 43.1% against 33% planned (+10.1 points), gap 47.6% against 40%, band_above_west 42.4% against 39%

Sixth pass
----------

Changes, each from a miss above:

- Each CCK correlator registers the combined chip, its strobe, the chip index and ``cck_active`` beside itself, so the broadcast gets a cycle of its own. ``signoff run --only design,bench`` and ``--only lock,coverage,mutants`` on that RTL (the working tree that became 810a381) gave bench 19 of 19 with a loop latency of 17 cycles of the 20 allowed and a receive latency of 518.9 ns, coverage passing and mutants unchanged at 19 of 30.
- Hold margin 0.1 ns (was 0.05) and capacitance margin 25% (was 10%).
- The SRAM enable nets get a buffer beside their macros, as the address nets do.
- The tree's repeater distance of 500 um moved from the clock hook into the flow configuration.

.. code-block:: text

   setup/func/slow    -1.4367 ns  g_correlator[2].u_cck_correlator.cck_chip_index_local[1] to g_correlator[4].u_cck_correlator.result_i[16], 98 of 24,385 endpoints, 31.88 ns in all
   hold               met in both modes at every corner
   slew/func/slow     14 pins, worst u_ring2.u_ram23.u_macro/A_MEN 0.8368 ns (0.5952 allowed)
   capacitance/slow   1 pin, u_ring2.rd_data[27] Q 308.1 fF (300 allowed)
   clocks slew/typ    171.45 ps at u_ring0.rd_data[46] (150 allowed), 2 pins

Hold is met and TNS halved, but the worst path starts at correlator 2's input register and ends in correlator 4.
Synthesis merged the eight identical input registers into one, so the broadcast is back in the accumulation cycle.
The registers must be kept apart in synthesis (a keep attribute or distinct names in the netlist) before the change can pay off.
The SRAM enable buffers did not lower the enable slews, which rose from 0.722 ns to 0.837 ns, and the cause is not yet read.

Not run or not read for the sixth pass: the remaining signoff groups, the own scripts, and the flow's global-routing paths in detail.

Continuous integration
----------------------

``.ci/run`` in a fresh clone with an empty HOME exited 0 on 896bdac in 541 s and on 50133cb in about 11 minutes (clone at 17:04:39, exit at 17:15:38).
Both show mutants open on their pending row, and the placement gates and ``signoff run --early`` passing.
