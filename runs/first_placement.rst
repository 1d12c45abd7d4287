First placement of the full design
==================================

The RTL of commit dee79bd went through ``make place`` (synthesis, floorplan, power grid, scan replacement, global and detailed placement, chain stitching) with 8 threads, and one ``repair_design`` and ``repair_timing`` pass then ran on the placed database with 8 threads.
The pass was run by hand with the commands that ``scripts/placed_timing.tcl`` now holds (``make placed-timing``), with verbose reporting added.

Outline and placement
---------------------

The outline hook sized the die from the synthesized area for 53% utilization with an 18% allowance for the trees and repair: 2617.92 x 1746.36 um (ratio 1.50, long side south), core 2597.76 x 1723.68 um.
The placed design area is 2,163,218 um2, and the floorplan check (``make check-floorplan``) reads 49.9% utilization, or 55.8% with the 18% allowance for the trees and repair.
The macros stand in the planned two columns with ``ram01`` mirrored below each channel, and the placement gate (``check_place.tcl``) passed in both modes.

.. image:: place.png

Region densities (``make region-density``), against the specification's floorplan table:

.. code-block:: text

   region                  size um   planned  measured   planned units inside
   gap                1192 x   734       40%     39.8%                  31.3%
   band_above_gap     1192 x   989       55%     51.5%                  79.8%
   band_above_west     703 x   989       39%     32.4%                  55.8%
   band_above_east     703 x   989       33%     33.8%                  52.0%

The densities follow the plan, but the placer mixes the branches: only 31% of the cells planned for the gap (lanes, rings, readers, rotators 0 and 3) sit there, and about half of each column band's matched filters sit elsewhere.
By the plan's rule, this run is the evidence that calls for placement regions for the branch logic in the next floorplan.

Timing
------

Before repair the core missed by 5.94 ns.
The worst paths were broadcasts (``u_combiner.chip_valid``, ``u_rx_control.restart``) and the core reset, each driven through chains of ``sg13g2_buf_1`` that ``repair_design`` had inserted for the fanout limit of 8.

.. code-block:: text

   before repair
   worst slack max -5.94
   after repair
   worst slack max -0.34
   tns max -25.11
   g_branch[2].u_rotator.last_positive[1]$_DFFE_PN0P_/D    6.72    7.06   -0.34 (VIOLATED)
   u_barker_despreader.symbol_q[15]$_DFFE_PN0P_/RESET_B    6.71    7.03   -0.32 (VIOLATED)   recovery
   u_lane0.capture_i[1]$_DFF_N_/SCD                       10.35    6.02    4.34 (MET)        ant0
   u_lane1.capture_i[7]$_DFF_N_/SCD                       10.23    6.40    3.84 (MET)        ant1
   u_lane2.capture_i[6]$_DFF_N_/SCD                       10.23    6.41    3.83 (MET)        ant2
   u_lane3.u_enable_sync.first_stage$_DFF_PN0_/D           4.46    1.71    2.75 (MET)        crossing bound

After one repair pass the core WNS is -0.342 ns (4.7% of the period) with 170 failing endpoints, and every lane clock and crossing bound is met.
The remaining recovery misses are the core reset's fanout tree, still built of ``sg13g2_buf_1`` after repair, so the reset net needs its own buffer tree before the clock tree stage.

Gray buses
----------

``scripts/gray_buses.tcl`` on the placed database (placement parasitics, so the figures are estimates until extraction) found every bus within its bounds.
The worst is lane 1's write pointer, 1.063 ns with a spread of 0.743 ns at the slow corner.

.. code-block:: text

   bus     lane   corner    max_ns  spread_ns result
   write   ant0   slow      0.444      0.124 pass
   write   ant1   slow      1.063      0.743 pass
   write   ant2   slow      0.451      0.124 pass
   write   ant3   slow      0.472      0.146 pass
   read    ant0   slow      0.417      0.095 pass
   read    ant1   slow      0.460      0.133 pass
   read    ant2   slow      0.424      0.101 pass
   read    ant3   slow      0.491      0.166 pass
   write   ant0   fast      0.199      0.061 pass
   write   ant1   fast      0.406      0.267 pass
   write   ant2   fast      0.199      0.058 pass
   write   ant3   fast      0.206      0.065 pass
   read    ant0   fast      0.185      0.046 pass
   read    ant1   fast      0.200      0.059 pass
   read    ant2   fast      0.188      0.049 pass
   read    ant3   fast      0.212      0.072 pass
   GRAY PASS: every bus within 5.0 ns and a spread of 1.5 ns at both corners

Scan flops, the five root gates, the 5% derates and the specified uncertainties were in this run.
Hold, the clock trees, global routing and the IR drop were not run.
