Release 1.1, area recovery
==========================

Release 1.0 routed at 50.75 % utilization against the specification's 53 %.
Its outline hook had sized the die with a growth allowance of 26 %, and the die area goal held it to 5.00 mm2, but the cells grew by only 17.9 % from synthesis to routing (1.456 to 1.717 mm2, fill and decap left out).
The routed picture of 1.0 shows the outer corners above both macro columns nearly empty.
Release 1.1 gives that area back with the same limits and bars.

Causes and fixes
----------------

**Outline.**
The growth allowance is now 19.5 % (0471a18), derived in the specification's outline estimate.
It sizes the die at 2692.32 x 1795.50 um (4.834 mm2) and the core at 2672.16 x 1772.82 um, where 1.0's growth would land at 52.5 %.
``scripts/utilization.tcl`` now holds the routed utilization between 52.0 and 53.0 %, and it fails on the 1.0 database:

.. code-block:: text

    UTILIZATION FAIL: cells and macros 50.75 % of the core (window 52.0 to 53.0 %)

**Views in a fixed order.**
A clean-clone rebuild of 1.0 on another machine failed the rebuilt group only on the order of the rising- and falling-edge timing groups of the lane data pins (run record Tenth pass, clean-clone sign-off).
``flow/scripts/views.tcl`` now writes each pin's timing groups sorted by related pin, timing type and timing sense.
The views of the 1.0 database were written with it twice, in separate sessions at 4 and at 8 threads, and the three Liberty files of the two sessions are equal byte for byte (``cmp``).
Each holds the same 217 timing groups, pin by pin, as the committed 1.0 views.

**IR sources.**
``make power-sources`` writes the IR feed points from the routed TopMetal1 straps into the sign-off configuration (edea080).
On the 1.0 database it gives the committed list again, line for line.

**Region plan.**
The region table of the specification was planned again for the new outline from the data path and from where the 1.0 placement put each unit.
Lanes 0 and 3 write channels at the bottom of the columns, so their readers, matched filters and early-late loops and the combiner's input side were placed in the gap.
Lanes 1 and 2 write channels near the top of the columns, and their matched filters and early-late loops took the bands directly above the columns, at the columns' inner ends.
Every north pin that the logic uses lies within the gap's width, so the PLCP, despreader, byte stream and configuration were placed in the band above the gap.
Nothing else ties logic to the outer corners above the columns, which is why they stayed empty.
Measured against the new plan, the 1.0 database reads:

.. code-block:: text

    region                  size um   planned  measured   planned units inside result
    gap                1313 x   734       43%     41.5%                  67.9% fail
    band_above_gap     1313 x  1069       58%     54.4%                  78.2% fail
    band_above_west     703 x  1069       33%     31.8%                  94.0% pass
    band_above_east     703 x  1069       35%     34.5%                  93.8% pass

**Scripts.**
The comments of the flow hooks and own scripts lost their summary headers, run histories and upper-case sentences (0471a18, 36075b7), and the span of a net's pins, which the read-data register swap and the far-load buffer swap both use, is computed once in ``flow/scripts/net_span.tcl``.
``make path-causes`` now lists the worst 20 paths and every endpoint within 0.3 ns of zero for both modes, both corners, setup and hold.

**Prover time.**
Raising ``patience`` from 3 to 30 left the prover's CPU limit at 20 s, so it stays at 3 (run record Bench and mutants, section Prover time).

Run A
-----

Run A was ``make signoff`` in a clean clone of edea080 with build/ empty, on the same machine as the tenth pass of release 1.0 (this workplace's machine of kind chip, 15 cores, whose cache still held the 1.0 databases).
The outline hook sized the die as planned:

.. code-block:: text

    [INFO FLW-0902] cells 1456156 um2 as scan flops, macros 770133 um2, planned 2510239 um2
    [INFO FLW-0903] die 0 0 2692.32 1795.50, core 10.08 11.34 2682.24 1784.16

The flow reached GDS, but its routed ECO left two SRAM data inputs over the slew limit in the flow's own view:

.. code-block:: text

    [INFO FLW-0980] after: setup 0.077 ns, hold 0.057 ns, 0 setup endpoints, 2 slew and capacitance pins
    u_ring0.u_ram23.u_macro/A_DIN[5]        0.60    0.70   -0.10 (VIOLATED)
    u_ring0.u_ram01.u_macro/A_DIN[5]        0.60    0.70   -0.10 (VIOLATED)

Before the ECO no pin was over.
The ECO's ``repair_design``, which sees wire-load estimates for the nets it creates, had put an ``sg13g2_buf_1`` 22 um from the ``sg13g2_buf_2`` that drove the net and left it the 330 um to both macros.
The ECO now gives every buffer that its repairs add with loads over 300 um away an ``sg13g2_buf_4`` (3fbe48f, 8 buffers), and the clone moved forward to 3fbe48f, which changes only the ECO stage's inputs, so the run restarted at the ECO:

.. code-block:: text

    [INFO FLW-0980] before: setup -0.269 ns, hold 0.025 ns, 6 setup endpoints, 0 slew and capacitance pins
    [INFO FLW-0982] 8 new buffers with loads over 300 um away take sg13g2_buf_4
    [INFO FLW-0980] after: setup 0.077 ns, hold 0.057 ns, 0 setup endpoints, 0 slew and capacitance pins

Its views were committed (f19aa6b), and the clone moved forward to that commit, which changes only views/, before its signoff command began.
``make power-sources`` wrote the same feed points as release 1.0's, because the straps keep their places and the shorter die still holds 12 rows of chip straps.

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 238 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  clocks       34 of 34 items passed, 402 s
    PASS  ir           2 of 2 items passed, 1349 s
    OPEN  mutants      1 of 2 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 4353 s
    SIGNOFF OPEN drx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every group that passed at 1.0 passed again.
Of the own scripts, the clock-tree script failed on the core tree, and region density failed as planned:

.. code-block:: text

    clock core: 12244 sinks (8 macro pins), latency 1.747 to 2.524 ns, skew 0.777 ns (limit 0.6), insertion 2.524 ns (limit 2.7): fail
      earliest g_branch[0].u_rotator.product[5]$_DFF_PN0_/CLK
      latest   u_ring3.rd_data[26]$_DFF_P_/CLK
    REGION FAIL: gap, band_above_gap; largest density deviation +1.8 points in band_above_east (margin 3.0), least share of planned units inside 68.1 % in gap (at least 80 %)

Gray buses, four-state, scan shift, idle power, utilization, macro hold and the views' read-back passed:

.. code-block:: text

    GRAY PASS: 8 of 8 buses pass at the slow and fast corners; worst delay 0.818 ns (limit 5.0), worst spread 0.497 ns (limit 1.5)
    SCAN PASS: 12 of 12 chains shift 64 bits through, 12664 flops, longest chain 1532
    POWER PASS: idle 3.160 mW is 1.9 % of full load 167.354 mW in the standard cells (limit 15.0 %)
    UTILIZATION PASS: cells and macros 52.57 % of the core (window 52.0 to 53.0 %)
    MACRO HOLD PASS: 16 of 16 macro and corner results pass; worst hold slack 0.057 ns at u_ring1.u_ram23.u_macro/A_DIN[3], fast corner (limit 0.000), 416 inputs timed

The core chains hold 1,530, 1,529, 1,530, 1,529, 1,530, 1,529, 1,532 and 1,527 flops (chains 0 to 7) and each lane chain 107.
Signoff's power group reads 174.23 mW, 6.67 mW of it in the macros.
The committed LEF puts the lane pins at x = 844.80 to 897.60, 1161.60 to 1214.40, 1477.92 to 1530.72 and 1794.72 to 1847.52 um, and the IR feed points put the last VDD strap's centre at x = 2675.88 um, so that strap ends 5.26 um inside the core's east edge at 2682.24 um.

**Core skew.**
All 34 sinks above 2.3 ns of arrival at the slow corner are ring 3's read-data registers and the B clocks of rings 2 and 3.
The tree builder left the level-9 buffer of ring 3's channel in ring 2's channel (``clkbuf_9_340__f_core_gated_clk`` at 2421, 546 um), from where its net crosses lane 3's upper macro to three leaves in channel 3:

.. code-block:: text

     4    0.308    0.220    1.689 ^ clkbuf_7_85_0_core_gated_clk/X (sg13g2_buf_16)
     4    0.425    0.435    2.123 ^ clkbuf_9_340__f_core_gated_clk/X (sg13g2_buf_16)
     6    0.033    0.526    2.649 ^ clkbuf_leaf_1467_core_gated_clk/X (sg13g2_buf_16)
                   0.001    2.650 ^ u_ring3.rd_data[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)

Its 0.425 pF of wire slows that buffer and, through the slew it passes on, the leaf buffers behind it.
A tree hook that moves such a buffer to its loads was tried in run C below and taken out again.

**Setup.**
The worst path moved from branch 3's NCO phase (+0.1151 ns at 1.0, +0.495 ns now) to branch 1's matched-filter threshold (+0.0772 ns, +1.159 ns at 1.0 from another startpoint).
The new worst path starts at ``u_config.search_threshold[1]`` in the band above the gap and ends above the west column, and 12 ``sg13g2_buf_1`` rebuffer cells in series take 1.27 ns of it, while its launch clock is 0.24 ns later than its capture clock.
Of the 70 setup endpoints within 0.3 ns of zero at the slow corner in ``func`` in either release, 31 are 1.0's and 48 are 1.1's, mostly branch 2's matched filter (its squared sums and frequency estimate), the maximum search and branch 1's thresholds.
The causes were read for the worst path only, and not traced endpoint by endpoint.
No endpoint of the lane clocks, and none in ``shift`` or at the fast corner, is within 0.3 ns for setup in either release.

**Hold.**
The worst hold at the fast corner rose from +0.0433 to +0.0566 ns, and the endpoints within 0.3 ns are about the same in number (21,060 and 21,103 in ``func``), with the ECO's hold margin of 0.05 ns setting the floor in both.
At the slow corner the lane write data into the macros stays the closest (+0.1456 ns at 1.0, +0.2109 ns now).
The lists are ``make path-causes`` (build/flow/path_causes) on each release's routed database with its own extraction.

Run C
-----

Run C started from run A's placement (3f13ab6, the flow's stages redone from the tree stage in a clone with run A's placed database) with a tree hook that moves any tree buffer whose loads all lie beyond a macro from it to the centre of those loads.
It moved two buffers, and the flow reached GDS with no global-route overflow (-0.337 ns at global route after repair, as in run A) and +0.086 ns of setup and +0.050 ns of hold after the ECO in the flow's own view.
The own scripts read:

.. code-block:: text

    FLW-0954 2 tree buffers moved across a macro to their loads
    clock core: 12244 sinks (8 macro pins), latency 1.754 to 2.455 ns, skew 0.701 ns (limit 0.6), insertion 2.455 ns (limit 2.7): fail
      latest   u_ring3.rd_data[26]$_DFF_P_/CLK
    clock ant1: 109 sinks (2 macro pins), latency 1.343 to 1.943 ns, skew 0.600 ns (limit 0.5), insertion 1.943 ns (limit 2.7): fail
      latest   u_ring1.u_ram23.u_macro/A_CLK
    UTILIZATION PASS: cells and macros 52.58 % of the core (window 52.0 to 53.0 %)

The core skew fell by only 0.076 ns, and the second buffer that moved was on lane 1's tree, whose macro clock then arrived 0.6 ns after its earliest register.
The hook was taken out again (97000b9), and run C's signoff was not run.
The core skew at the new outline stays open: ring 3's channel is reached by the core tree only across lane 3's upper macro or around the column, and a fix must keep the buffers of the lane trees where they are.

Before and after
----------------

Release 1.0 is the final run of 1.0 (run record Tenth pass, clean-clone sign-off), and release 1.1 is run A.
Both ran on the same machine, but run A shared it with a mutants-only run during synthesis and placement and with eight path-list sessions of the 1.0 database during its tree stage, so its stage times are given only as measured.
Run A's signoff shared the machine with run B's flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1, run A
   * - die
     - 2738.40 x 1825.74 um, 4.9996 mm2
     - 2692.32 x 1795.50 um, 4.8341 mm2
   * - core
     - 2718.24 x 1803.06 um, 4.901 mm2
     - 2672.16 x 1772.82 um, 4.737 mm2
   * - utilization, routed
     - 50.75 %
     - 52.57 %
   * - cell area, fill and decap left out
     - 1.717 mm2
     - 1.720 mm2
   * - wirelength, routed
     - 4.389 m, 664,372 vias
     - 4.409 m, 666,697 vias
   * - global-route usage, Metal2 to Metal5
     - 43.89, 41.77, 7.72, 7.88 %, no overflow
     - 45.22, 43.57, 8.45, 8.37 %, no overflow
   * - ``func`` setup, slow and fast
     - +0.1151, +2.783 ns
     - +0.0772, +2.800 ns
   * - ``func`` hold, slow and fast
     - +0.1456, +0.0433 ns
     - +0.2109, +0.0566 ns
   * - ``shift`` setup, slow and fast
     - +3.010, +4.269 ns
     - +3.193, +4.316 ns
   * - ``shift`` hold, slow and fast
     - +0.2119, +0.0433 ns
     - +0.2552, +0.0565 ns
   * - worst capacitance margin, slow
     - 29.8 fF (``u_ring1.rd_data[45]`` Q, 270.2 of 300 fF)
     - 52.4 fF (``u_ring3.u_ram23`` B_DOUT[14], 11.58 of 64 fF)
   * - worst slew, slow
     - 0.4899 of 0.5952 ns (ring 0 A_DIN[6])
     - 0.5095 of 0.5952 ns (ring 0 A_DIN[2])
   * - core tree, insertion and skew (own script)
     - 2.259 ns, 0.570 ns
     - 2.524 ns, 0.777 ns (fails 0.6)
   * - lane trees, insertion and skew (own script)
     - 1.351 ns, 0.245 ns
     - 1.349 ns, 0.233 ns
   * - clock slew at registers, typical
     - 43.1 ps
     - 47.3 ps
   * - Gray buses, worst delay and spread
     - 0.754 ns, 0.447 ns
     - 0.818 ns, 0.497 ns
   * - power, signoff (typical)
     - 174.29 mW
     - 174.23 mW
   * - standard cells, full load and idle (own script)
     - 167.411 mW, 3.140 mW (1.9 %)
     - 167.354 mW, 3.160 mW (1.9 %)
   * - static IR, VDD and VSS
     - 0.161 % (1.94 mV), 0.120 % (1.44 mV)
     - 0.231 % (2.78 mV), 0.184 % (2.21 mV)
   * - DRC
     - 0 items, 3,460 s
     - 0 items, 4,353 s
   * - stage times: synthesis, placement, tree, global route, detailed route, ECO
     - 3:03, 7:41, 4:30, 19:55, 21:59, 15:37 (tenth pass)
     - 3:03, 6:33, 7:55, 12:27, 23:04, 16:24

The IR drop rose because the same cells lie in a smaller core, and its worst point, a clock buffer at the inner end of channel 0, lies beside the west column, where the nearest TopMetal1 straps stand over the macros.
The core tree's insertion rose with ring 3's detour, and the clock slew at the registers with the same leaf buffers.
