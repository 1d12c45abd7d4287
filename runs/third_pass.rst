Third pass, frozen RTL
======================

The third pass took the frozen RTL through every stage to GDS with the flow of commit 7a5361e on 8 threads, and the whole ``signoff run`` then ran on its GDS.
Synthesis, floorplan and placement are those of e9102eb's flow (7a5361e leaves their stage keys unchanged), so the read-data cells stand beside their SRAM outputs.
The signoff run was made from a checkout of 1634511, which adds only the bench cases of the mutant work to 7a5361e, with ``-j 6 --record``.

Two later flow changes were tried on the same placement.
A fourth pass (a240f36, new clock trees) went to GDS, and only signoff's timing group ran on it.
A fifth (74c2af0, SRAM address buffers and test_mode repair) reached global routing.

Clock tree and global routing
-----------------------------

The flow's repair after the tree ended at -0.648 ns, TNS -16.2 ns and 74 failing endpoints, with 363 hold buffers (the second pass ended at -0.664 ns, -61.9 ns and 297 endpoints).
The first global route cleared its overflow in 11 extra iterations and then had none (Metal2 50.8%, Metal3 51.2%, Metal4 12.8%, Metal5 13.8%, 7.34 m of wire).
Since 7a5361e the stage's setup repair takes only the worst 5% of failing endpoints (33 of 674).
It took 1,951 s, against 3,904 s over every endpoint in the second pass, and moved the worst slack from -1.745 ns to -0.736 ns, leaving 131.6 ns of TNS on 558 endpoints.
Hold repair added 27 buffers.
The incremental route after the repair completed without overflow, where the second pass had stopped with GRT-0116, and the stage took 49 min.
Detailed routing ended with 0 violations after 1 h 25 min, including two rounds of antenna repair (9 violations, then 1).

Sign-off
--------

The summary lines of the whole run:

.. code-block:: text

   PASS  design, size, structure, bench (19 of 19), antenna, placement, crossings, grid, equiv, coverage,
         parasitics, corners, macros, exceptions, constrained, routing, power, ir, gatesim, rtl
   FAIL  lvs          10 of 11 items passed   pending/*: nothing fails under the pending row drx:lvs: remove the row
   FAIL  sdc          26 of 27 items passed   pending/*: nothing fails under the pending row drx:sdc: remove the row
   OPEN  slack        31 of 36 items passed
   OPEN  clocks       32 of 34 items passed
   OPEN  electrical   3 of 19 items passed
   FAIL  drc          3 of 4 items passed     pending/*: nothing fails under the pending row drx:drc: remove the row
   OPEN  mutants      1 of 2 items passed     fail all: 63.333 % (at least 85), 19 of 30 caught
   FAIL  record       0 of 1 items passed     pending/*: nothing fails under the pending row drx:record: remove the row
   SIGNOFF FAIL drx (not signed off): 22 passed; failed: drc, lvs, sdc, record; open: mutants, slack, clocks, electrical

The run took 2 h 14 min. LVS is clean now that ``rails.tcl`` cuts the followpin rails back from the bottom SRAMs, and the shift-mode lane budgets meet ``sdc``.
The kit's DRC deck finds nothing in the GDS (the first routed pass had 2,716 M1.b and 292 M1.e errors at the same rails).
LVS, sdc, drc and record fail only on their stale pending rows, which are removed, so the verdict with today's pending list is SIGNOFF OPEN on slack, clocks, electrical and mutants.
The run's figures are recorded in runs/signoff.csv.

.. code-block:: text

   setup/func/slow     -1.5396 ns  u_combiner.chip_valid to g_correlator[5].u_cck_correlator.result_i[17], 176 of 24,309 endpoints, 62.13 ns in all
   hold/func/typ       -0.0309 ns  u_plcp.frame_data[7] to u_mac_out.queue[3][6] (SCD), 12 endpoints
   hold/func/fast      -0.1269 ns  same path, 46 endpoints, 3.301 ns in all
   hold/shift/fast     -0.1269 ns  same path, 42 endpoints
   clocks slew/typ     263.17 ps at g_branch[2].u_reader.sample_late[6] (150 allowed), 1 of 11,947 pins
   slew/func/slow      95 pins over, worst u_ring0.u_ram01.u_macro/A_ADDR[2] 2.007 ns (0.5952 allowed)
   capacitance/slow    8 pins over, worst u_ring2.rd_data[25] Q 354 fF (300 allowed)
   fanout              clkbuf_0_u_lane1.lane_clk and two more lane roots drive 16 (8 allowed)

Among the paths that signoff reports (its sta.tsv), the worst lane endpoint has +2.898 ns of setup slack at the slow corner and -0.049 ns of hold at the fast corner (u_lane2.enable_previous, scan input).
Recovery, removal and the output budgets now pass (the first routed pass had recovery -1.168 ns and mac_cfg_ready at -1.501 ns).
The worst setup path is 7.57 ns of logic from the combiner's ``chip_valid`` register through a CCK correlator's 19-bit accumulation, with 0.32 ns of clock skew against it, so it needs a pipeline stage in the RTL rather than more repair.
The flow read that path 0.8 ns better at global routing than signoff does after extraction.

Of the 95 slew misses at the slow corner, 51 are SRAM address pins and most of the rest lie on the ``test_mode`` fanout (3.58 ns at the clock gates' SCE and the SRAM enables' gates).
The SRAM Liberty gives max_transition on each address bus as a whole, and the flow's timer does not pass it to the bus's pins, so repair never saw those nets.
``test_mode`` is held by case analysis in both modes, so repair skipped its fanout.
Since 74c2af0 a hook before global routing buffers each address net beside its macros and repairs the ``test_mode`` fanout with the case analysis lifted.

Own scripts
-----------

``make -k own-checks`` on the same database (the flow's one SPEF at both corners):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Gray buses
     - pass, worst delay 1.176 ns, worst spread 0.571 ns
   * - clock trees
     - fail, core insertion 3.274 ns (2.7 allowed), skew 0.567 ns; lanes at most 1.898 ns and 0.348 ns
   * - four-state
     - pass, mac_rx_valid, mac_rx_first, mac_rx_last and mac_cfg_ready known
   * - scan shift
     - pass, 12 of 12 chains, 11,947 flops
   * - idle power
     - pass, 3.693 mW is 2.2% of 168.272 mW (typical corner)
   * - utilization
     - fail, 56.30% (53% allowed)
   * - macro input hold
     - fail, -0.065 ns at u_ring3.u_ram01.u_macro/B_ADDR[0], fast corner, 6 of 16 macro and corner results
   * - region density
     - fail, band_above_east 43.1% against 33% planned (+10.1 points, 3 allowed), gap 47.8% against 40%, band_above_west 42.4% against 39%

Utilization rose from 52.97% in the first routed pass, with the pre-placement gain buffers, the hold buffers and the tree.

Fourth pass: clock trees of a240f36
-----------------------------------

The core tree's first buffer stood at the die's centre, 860 um from the root gate at the core clock pin, and the gate (``sg13g2_slgcp_1``) drove that wire itself with 0.9 ns of slew, so 1.1 ns of the insertion lay between the gate and that buffer's output.
Trees built in a scratch session on the third pass's placement and read by ``scripts/clock_trees.tcl`` at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Repeater spacing, root buffer
     - Core insertion
     - Core skew
   * - 200 um, none (third pass)
     - 3.482 ns
     - 0.494 ns
   * - 300 um, none
     - 3.189 ns
     - 0.452 ns
   * - 400 um, none
     - 3.081 ns
     - 0.536 ns
   * - 500 um, none
     - 2.920 ns
     - 0.442 ns
   * - 600 um, none
     - 3.047 ns
     - 0.653 ns
   * - 700 um, none
     - 3.643 ns
     - 0.883 ns
   * - 200 um, buffer at the gate
     - 2.982 ns
     - 0.494 ns
   * - 500 um, buffer at the gate
     - 2.422 ns
     - 0.491 ns

``repair_clock_nets`` after the tree was tried as well and unbalanced it (core skew 1.093 ns).
The tree builder also left each lane root with 16 loads against the fanout limit of 8, which signoff's ``electrical`` reports in the third pass.
a240f36 puts a ``sg13g2_buf_16`` at each root gate's output, sets the repeater spacing to 500 um, and splits any clock net with more than eight loads into groups behind buffers of their own.

That flow ran from the third pass's placement to GDS: clock-tree repair -0.573 ns, TNS -56.2 ns, 319 endpoints, 434 hold buffers; global routing 28 min (repair 757 s, from -1.499 ns to -0.618 ns); detailed routing 1 h 22 min to 0 violations.
Signoff's timing group alone (``--only timing``, 4 jobs) on its database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - setup, func, slow
     - -1.540 ns, 176 endpoints
     - -1.379 ns, 190 endpoints, 56.53 ns in all
   * - hold, func, fast
     - -0.127 ns, 46 endpoints
     - -0.128 ns, 13 endpoints, at u_ring3.u_ram01.u_macro/B_ADDR[0]
   * - hold, shift, fast
     - -0.127 ns
     - +0.004 ns
   * - core clock mean arrival, slow
     - 2.932 ns
     - 1.906 ns
   * - electrical items passed
     - 3 of 19
     - 9 of 19 (fanout passes; 88 slew and 5 capacitance misses at slow)
   * - clock slew, typical
     - 263.17 ps, 1 pin
     - 265.68 ps, 2 pins

Own scripts on that database: clock trees pass (core insertion 2.208 ns, skew 0.502 ns; lanes 1.260 ns and 0.189 ns), macro input hold fails (-0.131 ns at the same pin, fast corner), utilization 56.21%, region densities as in the third pass.
The lock, function, logic, layout, deck and project groups did not run on the fourth pass.

Fifth pass: SRAM address and test_mode repair of 74c2af0
---------------------------------------------------------

From the fourth pass's clock-tree database, the new hook buffered 46 address nets and repaired the ``test_mode`` fanout (8 buffers in 9 nets).
On the global-route database, read at the slow corner with placement parasitics, slew violators fell from 86 to 1 (0.650 ns at u_ring2.u_ram23.u_macro/A_ADDR[2]) and SRAM inputs over 0.5952 ns from 64 to 1.
The stage's setup repair ended at -0.611 ns.
This pass was not signed off.

Open
----

- Setup: the combiner's ``chip_valid`` into the CCK correlators' accumulation needs a pipeline register (an RTL change that this report gives the reason for).
- Hold at the SRAM read address (``B_ADDR``) at the fast corner: the flow's repair ends at +0.05 ns and signoff reads -0.13 ns; the margin there must grow.
- Capacitance at the read-data flops' outputs (up to 360 fF against 300) and one or two clock pins with slews over 150 ps at typical, where the tree builder hangs a register on an upper-level net.
- Utilization (56%) and the region densities, since the placer mixes the branches.
