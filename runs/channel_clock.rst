Release 1.1, channel clock entries and the release run
=====================================================

Run A of release 1.1 (run record Release 1.1, area recovery) passed every signoff group that passed at 1.0, but the own clock-tree script read a core skew of 0.777 ns against 0.6.
Its latest sinks were ring 3's read-data registers, reached from ring 2's channel across lane 3's upper macro.
This round gives the core tree a designed branch into each ring channel and attempts the release run, which was not made (runs D and E below).

Cause
-----

The tree builder clusters sinks by position and does not know that each channel is closed by macros above and below and by the core edge at its outer end.
A branch point that falls over a macro is legalized into the nearest free row, which can be the next lane's channel, and the net from there crosses the macro.
Release 1.0 read a core skew of 0.570 ns with 30 ps to spare, so ring 3 at 1.1 was the first channel where such a chance placement broke the limit, not the only one where it could.
Moving a buffer afterwards only moves the long net to its parent (run C of the first round).

Channel entries
---------------

``flow/scripts/channel_clock.tcl`` finds each channel by query, as the space between a mirrored macro and the macro above it that faces it, and takes its mouth at the end nearer the middle of the core.
Before the builder runs, ``cts.tcl`` takes the core registers inside each channel off the core tree.
After it, ``post_cts.tcl`` gives each channel two entry buffers at the mouth, one for each half, with leaf buffers of at most eight registers and the channel macros' B_CLK buffers behind them.
Each entry is fed from the built tree by a tap buffer beside the driver of a tree net and a repeater halfway to the mouth.
The net is chosen in up to six rounds of timing at the placement estimate, as the one whose arrival, plus the feed and the branch, comes nearest the middle of the other core sinks' latencies, among nets whose drivers lie on the gap's side of the mouth and within 1,000 um of it, with two taps a net at most.
The structure and its expected latencies are in the specification's clocking section.

The tree stage of run D (a145931) logged:

.. code-block:: text

    FLW-0942 65 core sinks in the channel of u_ring0 wait for its branch
    FLW-0942 77 core sinks in the channel of u_ring1 wait for its branch
    FLW-0942 64 core sinks in the channel of u_ring2 wait for its branch
    FLW-0942 64 core sinks in the channel of u_ring3 wait for its branch
    FLW-0943 channel of u_ring0: 65 core sinks in 9 leaves, 2 macro clock pins, 2 entries at (712.9, 189.4) um
    FLW-0943 channel of u_ring1: 77 core sinks in 10 leaves, 2 macro clock pins, 2 entries at (712.9, 567.4) um
    FLW-0943 channel of u_ring2: 64 core sinks in 8 leaves, 2 macro clock pins, 2 entries at (1979.4, 567.4) um
    FLW-0943 channel of u_ring3: 64 core sinks in 8 leaves, 2 macro clock pins, 2 entries at (1979.4, 189.4) um
    FLW-0944 core sinks outside the channels: 11966, latency 1.945 ns (u_mac_out.queue[1][4]) to 2.382 ns (g_branch[1].u_barker_mf.running_i[20]), placement estimate
    FLW-0945 channel of u_ring0 inner: tap on clknet_2_0_0_core_gated_clk at (1000.8, 856.0) um, arrival 1.788 ns at the entry, branch 0.295 ns, sinks 2.059 to 2.108 ns
    FLW-0945 channel of u_ring0 outer: tap on clknet_1_0_0_core_gated_clk at (871.2, 916.5) um, arrival 1.580 ns at the entry, branch 0.506 ns, sinks 2.050 to 2.122 ns
    FLW-0945 channel of u_ring1 inner: tap on clknet_2_1_0_core_gated_clk at (728.7, 1264.2) um, arrival 1.785 ns at the entry, branch 0.294 ns, sinks 2.054 to 2.104 ns
    FLW-0945 channel of u_ring1 outer: tap on clknet_2_0_0_core_gated_clk at (1000.8, 856.0) um, arrival 1.708 ns at the entry, branch 0.482 ns, sinks 2.155 to 2.225 ns
    FLW-0945 channel of u_ring2 inner: tap on clknet_2_3_0_core_gated_clk at (1904.2, 1355.0) um, arrival 1.837 ns at the entry, branch 0.324 ns, sinks 2.132 to 2.189 ns
    FLW-0945 channel of u_ring2 outer: tap on clknet_2_3_0_core_gated_clk at (1904.2, 1355.0) um, arrival 1.837 ns at the entry, branch 0.480 ns, sinks 2.274 to 2.359 ns
    FLW-0945 channel of u_ring3 inner: tap on clknet_2_2_0_core_gated_clk at (1878.8, 814.3) um, arrival 1.743 ns at the entry, branch 0.310 ns, sinks 2.022 to 2.084 ns
    FLW-0945 channel of u_ring3 outer: tap on clknet_2_2_0_core_gated_clk at (1878.8, 814.3) um, arrival 1.743 ns at the entry, branch 0.470 ns, sinks 2.170 to 2.256 ns
    FLW-0946 middle of the other core sinks: 2.164 ns

Ring 1's channel holds 13 more core registers than its 64 read-data registers, and ring 0's one more, all of which join the branch.
Every entry hangs on a net of the first or second level, since the seventh-level nets near the mouths arrive at about 1.9 ns, too late for a branch of 0.3 to 0.5 ns.

Tree runs
---------

The structure was judged at the tree stage and after global route, from run A's placement rebuilt on this machine with the flow of 2e3cd42 (the same placement as run A's, since the flow repeats at a fixed thread count), before run D started.
Tree runs 1 to 3 ran the hook as it stood before its first commit, tree run 4 ran 99401ab and tree run 5 ran a145931.
Each run is the flow's tree stage with the hook as it then stood, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Tree run
     - Hook
     - Core skew, slow and fast
     - Outcome
   * - 1
     - one entry a channel, three buffers deep, hung directly on a tree net
     - 0.589 ns at the tree stage (slow)
     - the branch of 0.5 ns put every channel late (2.29 to 2.53 ns against 1.94 to 2.36 ns)
   * - 2
     - two entries a channel at the mouth, hung directly, no limit on entries a net
     - 0.552, 0.568 ns at the tree stage; 0.455, 0.466 ns after global route
     - within the limit, but three entries on one seventh-level net delayed the band above the west column to 2.406 ns
   * - 3
     - as 2, one entry a net
     - 0.701, 0.613 ns at the tree stage
     - ring 3's entries were pushed onto unsuitable nets (1.92 ns and 2.62 ns)
   * - 4
     - a tap beside the driver, reach 800 um
     - stopped after the fit
     - no early net within 800 um of ring 0's mouth, so ring 0's outer half fitted at 2.49 to 2.57 ns
   * - 5
     - a tap and a repeater halfway, reach 1,000 um
     - 0.439, 0.491 ns at the tree stage; 0.392, 0.419 ns after global route
     - kept, commit a145931

Two earlier fits counted lane clock pins of the macros, and then the channel's own sinks, among the other core sinks, and were stopped before their repair.
In tree run 2, the skew fell from the tree stage to global route by about 0.1 ns, as the wire-dominated outer halves came up to 0.08 ns earlier against the builder's sinks, which came up to 0.09 ns later.
In tree run 5 it fell by 0.05 ns at the slow and 0.07 ns at the fast corner.
Run A's own databases, rebuilt on this machine with the flow of 2e3cd42, read 0.621 ns at the tree stage and 0.891 ns after global route at the slow corner, against 0.777 ns at its sign-off.

Core latency by region at the slow corner, minimum to maximum, in ns (``make clock-regions``; tree stage at the placement estimate, global route at the global routes' estimate):

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Run A, tree stage
     - Run A, global route
     - New tree (tree run 5, as run D), tree stage
     - New tree, global route
   * - channel of ring 0, inner half
     - 33
     - 2.259 to 2.399
     - 2.241 to 2.315
     - 2.056 to 2.107
     - 2.078 to 2.120
   * - channel of ring 0, outer half
     - 34
     - 2.410 to 2.566
     - 2.307 to 2.435
     - 2.046 to 2.118
     - 2.007 to 2.066
   * - channel of ring 1, inner half
     - 45
     - 2.228 to 2.274
     - 2.241 to 2.287
     - 2.058 to 2.108
     - 2.133 to 2.168
   * - channel of ring 1, outer half
     - 34
     - 2.290 to 2.435
     - 2.275 to 2.405
     - 2.150 to 2.220
     - 2.186 to 2.245
   * - channel of ring 2, inner half
     - 34
     - 2.152 to 2.431
     - 2.270 to 2.492
     - 2.116 to 2.258
     - 2.190 to 2.213
   * - channel of ring 2, outer half
     - 32
     - 2.195 to 2.277
     - 2.371 to 2.508
     - 2.313 to 2.343
     - 2.249 to 2.274
   * - channel of ring 3, inner half
     - 34
     - 2.228 to 2.498
     - 2.248 to 2.532
     - 2.023 to 2.171
     - 2.078 to 2.119
   * - channel of ring 3, outer half
     - 32
     - 2.269 to 2.374
     - 2.609 to 2.875
     - 2.227 to 2.257
     - 2.151 to 2.173
   * - gap
     - 2,555
     - 1.976 to 2.297
     - 2.045 to 2.282
     - 1.967 to 2.268
     - 2.053 to 2.345
   * - band above the gap
     - 5,737
     - 1.944 to 2.329
     - 1.984 to 2.359
     - 1.944 to 2.328
     - 1.982 to 2.356
   * - band above the west column
     - 1,640
     - 2.029 to 2.340
     - 2.116 to 2.312
     - 2.030 to 2.383
     - 2.111 to 2.370
   * - band above the east column
     - 2,034
     - 2.038 to 2.305
     - 2.050 to 2.361
     - 2.006 to 2.325
     - 2.047 to 2.375
   * - all core sinks
     - 12,244
     - 1.944 to 2.566
     - 1.984 to 2.875
     - 1.944 to 2.383
     - 1.982 to 2.375

The channel halves are geometric (each channel split at its middle), which is why ring 1's inner half counts 45 sinks.
The columns of the new tree are tree run 5, whose tree stage logged the same lines as run D's.
The earliest core sinks are the byte stream's on the ungated side of the core root, which the builder balances with 14 delay buffers.
At the fast corner the new tree reads 0.863 to 1.354 ns at the tree stage and 0.882 to 1.301 ns after global route, where the ungated side is about 0.17 ns ahead of the gated tree's earliest sink.

Worst setup path
----------------

Run A's worst path (``u_config.search_threshold[1]`` to ``g_branch[1].u_barker_mf.threshold_floor[12]``) carried a chain of 12 ``sg13g2_buf_1`` named ``rebuffer*``.
The placed database holds no such cell, and the tree stage's database of run A's rebuild holds 785, so the chain is made by the tree stage's setup repair, whose log reads 785 buffers inserted and none by hold repair.
All 12 stand within 20 um of each other and of the NAND3 that drives the chain, each with one load and 3 to 5 fF, so the chain is a delay line and not a wire repeater.
Hold is not what it serves: the worst hold path into the same register at the fast corner comes from ``u_config.search_threshold[12]`` through three gates with +0.293 ns.
At the tree stage that path had +0.409 ns of setup at the slow corner against the stage's repair margin of 0.45 ns, so the repair was still working on it when it built the chain.
The chain comes from the tool's buffer move inside ``repair_timing``, not from the flow's own buffering (``buffering.tcl`` and the far-load rule), so run D was started with no fix for it.
A fix at the tree stage would restrict the repair's moves or remove the chains after it, which changes every repaired path and needs a full run to judge; after run D's miss the chains are removed at the routed ECO instead (section Delay lines).

The far-load buffer rule that the tree stage (``sg13g2_buf_2``) and the ECO (``sg13g2_buf_4``, new buffers only) both used is now one procedure, ``upsize_far_buffers`` in ``flow/scripts/net_span.tcl``.

Run D
-----

Run D was ``make signoff`` in a clean clone of a145931 with build/ empty, on this workplace's machine of kind chip (15 cores), which was not the machine of run A.
While it ran, the machine also ran the tree runs 3 to 5 up to global route, a clean-clone rehearsal of the test command, and from its ECO on the ECO test below, so its stage times are given only as measured: synthesis 3:08, global placement 5:43, tree 10:27, global route 10:07 and detailed route 32:51.
Its tree stage logged the lines above, and global route ended with no overflow.
The routed ECO read:

.. code-block:: text

    FLW-0980 before: setup 0.018 ns, hold 0.024 ns, 0 setup endpoints, 0 slew and capacitance pins
    FLW-0982 13 new buffers with loads over 300 um away take sg13g2_buf_4
    FLW-0981 1169 nets to reroute
    FLW-0980 after: setup -0.037 ns, hold 0.052 ns, 1 setup endpoints, 0 slew and capacitance pins

The repair had taken the one endpoint under the margin to +0.051 ns with six pin swaps, and the reroute of its nets took it to -0.037 ns.
Sign-off read the same miss:

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 217 s
            fail setup/func/slow_1p08V_125C: -0.036745 ns (at least 0), g_branch[2].u_barker_mf.cordic_step[0]$_DFFE_PN0P_/Q to g_branch[2].u_barker_mf.sum_squared_q[9]$_DFF_PN0_/D; 1 of 25743 endpoints miss, by 0.03674 ns in all
    PASS  clocks       34 of 34 items passed, 376 s

The rebuilt group failed too, as it must in a clean clone whose committed views are still run A's: the views of a changed tree differ in every clock and constraint arc.
Every other group that had reported passed (design, size, bench, structure, placement, antenna, crossings, grid, equiv, macros, coverage, parasitics, electrical, corners, constrained, exceptions, sdc, routing, LVS, power, gatesim, IR, rtl), and mutants stayed open as before.
The sign-off command was then stopped by mistake, by a command meant for run E's, before DRC and the record had reported and before the own scripts ran, so run D has no DRC result and no record.
Run D is therefore not the release run.

The utilization script, run afterwards, read ``UTILIZATION PASS: cells and macros 52.63 % of the core (window 52.0 to 53.0 %)``.
The own clock-tree script, run afterwards on run D's final database with its own extraction (``make clock-trees``), passes on all five trees:

.. code-block:: text

    clock core: 12244 sinks (8 macro pins), latency 1.630 to 2.016 ns, skew 0.386 ns (limit 0.6), insertion 2.016 ns (limit 2.7): pass
      earliest u_ring0.u_ram01.u_macro/B_CLK
      latest   g_branch[1].u_barker_mf.running_q[40]$_DFFE_PN0P_/CLK
    clock core: 12244 sinks (8 macro pins), latency 0.741 to 0.917 ns, skew 0.176 ns (limit 0.6), insertion 0.917 ns (limit 2.7): pass
    clock ant0 to ant3, slow: skew 0.133, 0.233, 0.225 and 0.145 ns, insertion at most 1.348 ns: pass
    clock ant0 to ant3, fast: skew 0.074, 0.107, 0.090 and 0.078 ns, insertion at most 0.603 ns: pass

By region at the slow corner (``scripts/clock_regions.tcl`` with the same extraction), the channel halves read 1.630 to 1.894 ns and the rest of the core 1.731 to 2.016 ns.
Ring 0's outer half, whose feed is the longest (from a first-level net whose driver stands 885 um from the mouth), is the earliest group of the core at 1.630 to 1.670 ns, 0.1 ns ahead of the gap's earliest sink.
Its wire-dominated feed and branch lost more delay from the placement estimate to the extraction than the builder's buffer-dominated tree did, which is the drift that design review G2 foresaw, here with the skew still 0.21 ns under the limit.

Delay lines
-----------

The failing path runs through 20 ``sg13g2_buf_1`` in series (``rebuffer47836`` to ``rebuffer47855``), each with one load, which take 2.0 ns of it:

.. code-block:: text

     2    0.013    0.119    0.171    6.096 ^ _161354_/Y (sg13g2_nor2_2)
     1    0.003    0.036    0.139    6.235 ^ rebuffer47855/X (sg13g2_buf_1)
     1    0.004    0.042    0.103    6.338 ^ rebuffer47854/X (sg13g2_buf_1)
    ...
     1    0.003    0.035    0.097    8.158 ^ rebuffer47836/X (sg13g2_buf_1)
     1    0.006    0.053    0.112    8.270 ^ place36142/X (sg13g2_buf_1)
                                    -0.037   slack (VIOLATED)

It is the same kind of chain as in run A's worst path.
Run D's routed database holds 34 such runs of three or more single-load ``sg13g2_buf_1``, 482 buffers, the longest 32 long, and its placed database holds none.
They are the tree stage's, as found for run A above, and they leave up to 3 ns of delay on paths that the setup repair had been working on.
The routed ECO now removes every run of three or more before its repairs, moving the last buffer's load onto the run's input net (3870629).
The ECO's hold repair then found the same 17 endpoints as before and inserted the same 10 buffers, so no line was holding a hold path.
A first form of the step that called ``remove_buffers`` with the lines' instances removed 16,174 buffers of every kind and was dropped at once.

On run D's routed database, in a folder of its own with 8 threads, the ECO with the step read:

.. code-block:: text

    FLW-0980 before: setup 0.018 ns, hold 0.024 ns, 0 setup endpoints, 0 slew and capacitance pins
    FLW-0983 482 buffers in 34 delay lines removed
    FLW-0982 13 new buffers with loads over 300 um away take sg13g2_buf_4
    FLW-0981 1191 nets to reroute
    FLW-0980 after: setup 0.056 ns, hold 0.051 ns, 0 setup endpoints, 0 slew and capacitance pins

Removing the lines at the tree stage, where the repair makes them, would be the better place, but that changes the placement and tree stages' outcome and needs a full run to judge, so it is left for the next full run.

Run E
-----

Run E is run D restarted at the routed ECO with the delay-line removal, in a clean clone of 3870629 with run D's databases up to the route, which that commit does not change (build folder copied, the ECO's database taken from the ECO test above, whose inputs and thread count are the stage's own).
The clone moved forward to 813bb36, which changes only views/ (run E's own views, committed), before its signoff command.
It is not a clean-clone run of one commit, so it is not the release run either.

Sign-off timing at the extraction's corners (worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, slow
     - +0.0558 (``u_ring2.rd_data[41]`` to ``g_branch[2].u_barker_mf.running_i[23]``)
     - +0.1833
   * - ``func``, fast
     - +2.7666
     - +0.0514
   * - ``shift``, slow
     - +3.1707
     - +0.2509
   * - ``shift``, fast
     - +4.3098
     - +0.0661

Its sign-off ended as run A's and 1.0's did, with every group that passed at 1.0 passing, DRC among them:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 214 s
    PASS  clocks       34 of 34 items passed, 367 s
    PASS  lvs          10 of 10 items passed, 879 s
    PASS  ir           2 of 2 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 3788 s
    SIGNOFF OPEN drx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

IR drop read 0.13 % on VDD (1.51 mV) and 0.12 % on VSS (1.47 mV), with a total power of 0.175 W in the IR analysis.
The own scripts, in the same command:

.. code-block:: text

    GRAY PASS: 8 of 8 buses pass at the slow and fast corners; worst delay 0.819 ns (limit 5.0), worst spread 0.497 ns (limit 1.5)
    CLOCK PASS: 10 of 10 clock and corner results pass; core insertion 2.016 ns (limit 2.7), skew 0.386 ns (limit 0.6), lanes insertion 1.348 ns (limit 2.7), skew 0.233 ns (limit 0.5)
    FOURSTATE PASS: mac_rx_valid, mac_rx_first, mac_rx_last and mac_cfg_ready known; 737 core cycles checked after reset, 16 bytes and 4 packets
    SCAN PASS: 12 of 12 chains shift 64 bits through, 12664 flops, longest chain 1532
    POWER PASS: idle 3.156 mW is 1.9 % of full load 168.341 mW in the standard cells (limit 15.0 %)
    UTILIZATION PASS: cells and macros 52.56 % of the core (window 52.0 to 53.0 %)
    MACRO HOLD PASS: 16 of 16 macro and corner results pass; worst hold slack 0.051 ns at u_ring0.u_ram01.u_macro/A_DIN[6], fast corner (limit 0.000), 416 inputs timed
    REGION FAIL: gap, band_above_gap; largest density deviation +1.8 points in band_above_east (margin 3.0), least share of planned units inside 68.1 % in gap (at least 80 %)

The views' read-back passed too (``VIEWS PASS``, every view loaded without a warning at slow, typical and fast in both modes), and ``make path-causes`` was still listing paths when this record was written.
The clock trees are run D's, since the ECO does not touch them.
A second run of the own scripts, started by hand beside the chained one, collided with it in the power simulation's build folder and was stopped, and the chained run above passed on its own.
The worst setup path now starts at one of ring 2's read-data registers in its channel and ends in branch 2's matched filter, and no path through a delay line is among the worst.

Before and after
----------------

Release 1.0 is its final run (tenth pass, clean clone of f23e347), run A is the first run of release 1.1 and run E the second round's.
Run E ran on another machine of the same kind as the others and shared it as stated above, so stage times are not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1, run A
     - Release 1.1, run E
   * - utilization, routed (own script)
     - 50.75 %
     - 52.57 %
     - 52.56 %
   * - ``func`` setup, slow
     - +0.1151 ns
     - +0.0772 ns
     - +0.0558 ns
   * - ``func`` hold, fast
     - +0.0433 ns
     - +0.0566 ns
     - +0.0514 ns
   * - ``shift`` setup, slow, and hold, fast
     - +3.010, +0.0433 ns
     - +3.193, +0.0565 ns
     - +3.171, +0.0661 ns
   * - core tree, insertion and skew, slow (own script)
     - 2.259 ns, 0.570 ns
     - 2.524 ns, 0.777 ns (fails 0.6)
     - 2.016 ns, 0.386 ns
   * - lane trees, insertion and skew (own script)
     - 1.351 ns, 0.245 ns
     - 1.349 ns, 0.233 ns
     - 1.348 ns, 0.233 ns
   * - Gray buses, worst delay and spread
     - 0.754 ns, 0.447 ns
     - 0.818 ns, 0.497 ns
     - 0.819 ns, 0.497 ns
   * - standard cells, full load and idle (own script)
     - 167.411 mW, 3.140 mW
     - 167.354 mW, 3.160 mW
     - 168.341 mW, 3.156 mW
   * - static IR, VDD and VSS
     - 0.161 %, 0.120 %
     - 0.231 %, 0.184 %
     - 0.13 %, 0.12 %
   * - macro-input hold, worst (own script)
     - +0.050 ns
     - +0.057 ns
     - +0.051 ns
   * - DRC
     - 0 items, 3,460 s
     - 0 items, 4,353 s
     - 0 items, 3,788 s

The core tree's insertion fell by 0.5 ns and its skew by 0.39 ns against run A, because the channels are no longer reached across macros and their entries hang on the first and second levels of the tree.
The IR drop fell from run A's, whose worst point was a clock buffer at the inner end of channel 0; that was not traced further.
Run E is a restart at the ECO and not a clean clone, so it does not make the release, and runs/signoff.csv, the exit reports and the Targets stay 1.0's.
