Tenth pass, clean-clone sign-off
================================

The ninth pass missed setup by 0.464 ns in the CCK correlators, left one fanout buffer at 306.6 fF and had its branch trim miss the residual of 5.0 kHz at 2 Mb/s.
This pass fixes each at its cause and runs ``make signoff`` from a clean clone, with ``build`` empty, 8 threads for the flow and ``signoff run -j 8``.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause
   * - a9bb468
     - each CCK correlator registers its term and adds it one cycle later, so the CCK loop is 18 cycles
     - the ninth pass's 24 failing endpoints ran 31 to 47 levels from the codeword index through the term select and the 19-bit sum, with the bank spread over 1 mm
   * - d70f9a7
     - the branch trim shift resets to 7
     - at 8 the trim follows only 3.9 kHz at 2 Mb/s, and ``+test=trim_cck +append=trim_reach`` lost 6 bytes
   * - fad8f38
     - after the tree, every ``sg13g2_buf_1`` whose pins lie over 300 um apart takes ``sg13g2_buf_2`` (360 buffers)
     - ``fanout46878``, a ``sg13g2_buf_1`` that placement's fanout repair put beside ``u_ring2.rd_data[31]``, drove 600 um at 306.6 fF
   * - 01fca92
     - the outline hook removes rows while the die would exceed the die area goal of 5,010,000 um2
     - with the term registers the hook sized the die at 2742.24 x 1829.52 um (5,016,949 um2)

The term register was reviewed from the requirements and the change alone (design review, rows E6 to E10).
The first start of this pass, from a clean clone of fad8f38 at 06:50, was stopped at placement when the floorplan log showed the oversized die, and the same clone was moved forward to 01fca92 and started again at 07:02 with ``build`` emptied.
The die is now 2738.40 x 1825.74 um (4,999,606 um2).

Flow
----

The flow reached GDS at 08:19 and the views at 08:23.
Synthesis, whose input changed by a few hundred registers, took 3 min 3 s against 7 min 33 s in the ninth pass, so this machine is faster and part of every difference below is the machine's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ninth pass
     - Tenth pass
   * - synthesis
     - 7 min 33 s
     - 3 min 3 s
   * - global placement, repair and legalization
     - 14 min 13 s
     - 7 min 41 s
   * - clock tree and its repair
     - 17 min 7 s (repair 804 s)
     - 4 min 30 s (the tree hook with its repair 230 s)
   * - global route and its repair
     - 47 min 18 s (repair 1,901 s)
     - 19 min 55 s (repair 816 s)
   * - detailed route with antenna repair
     - 60 min 26 s (2,481 s, then 11 antenna violations, 28 diodes and a second route)
     - 21 min 59 s (no antenna violation after the first route, so no second route)
   * - routed ECO
     - 47 min
     - 15 min 37 s
   * - finish
     - 8 min
     - 3 min 40 s

Global route had no overflow (Metal2 43.9 %, Metal3 41.8 % of the derated resources) and 6.15 m of wire.
The antenna repair at global route found 46 violations and left none, and detailed routing then found none either, so this pass needed no second detailed route.

Setup in the flow's own view, core clock, slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Ninth pass
     - Tenth pass
   * - after the tree's repair
     - -0.202 ns (margin 0.45)
     - +0.164 ns (margin 0.45, 763 endpoints under it before repair)
   * - global route, after repair
     - -0.709 ns, 385 endpoints
     - -0.307 ns, 347 endpoints (-1.145 ns before repair)
   * - routed, before the ECO
     - -0.543 ns, 23 endpoints
     - -0.067 ns, 4 endpoints
   * - after the ECO
     - -0.464 ns, 24 endpoints
     - +0.115 ns, no endpoint; hold +0.043 ns; no slew or capacitance pin

The correlators are gone from the worst paths.
The four endpoints that the ECO repaired were branch 3's NCO phase (``g_branch[3].u_rotator.theta[23]`` and ``[22]``, -0.07 and -0.05 ns) and branch 1's Barker correlation (``g_branch[1].u_barker_mf.running_q[47]`` and ``correlation_q[47]``), and its worst paths afterwards are the same registers at +0.12 ns.
At global route the worst paths were the rotators' products and the matched filters' thresholds, about 1.3 ns worse than after the tree, which the repairs at global route and after routing took back.

Results
-------

The clone was moved forward to 10f654a at 08:23, before the signoff command began, while the flow was writing its views.
The commits in between change the bench's cases, the model, signoff/pending and the documents, and no file that a flow stage reads, so the database is that of 01fca92.
``signoff run signoff/drx.toml -j 8 --record`` then read:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, size, structure, placement, antenna, crossings, grid, equiv, macros, coverage, parasitics, electrical, slack, corners, constrained, clocks, exceptions, sdc, power, routing, LVS, gatesim, IR, RTL, DRC, goals
     - PASS (bench 12 of 12 runs, coverage 98.3 % of lines and 97.0 % of branches, DRC 862 rules without an item in 57 min)
   * - slack
     - setup +0.11507 ns in ``func`` at slow (``u_phase_loop.corr_phase[1]`` to ``g_branch[3].u_rotator.theta[23]``), hold +0.04326 ns at fast, ``shift`` setup +3.010 ns and hold +0.0433 ns
   * - electrical
     - no pin over its limit at any corner; the worst capacitance is ``u_ring1.rd_data[45]`` at 270.2 fF against 300
   * - clocks
     - register clock slew at most 43.1 ps at typical (limit 150), port skew at most 0.110 ns on core and 0.023 ns on the lanes
   * - IR
     - 0.161 % on VDD (1.94 mV) and 0.120 % on VSS (1.44 mV)
   * - mutants
     - OPEN, 24 of 30 over all modules (bar 85 %), control logic 16 of 20 (met)
   * - rebuilt
     - FAIL, since the committed LEF and Liberty were the ninth pass's (die 2735.04 x 1821.96 um); this run's views were committed in f23e347
   * - record
     - 16 figures written to runs/signoff.csv of the clone

Verdict: ``SIGNOFF FAIL drx (not signed off): 28 passed; failed: rebuilt; open: mutants``.

Own scripts
-----------

The own scripts ran in the same ``make signoff``, on the run's database with each corner's own extraction.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Gray buses
     - PASS, 8 of 8 buses at slow and fast, worst delay 0.754 ns (limit 5.0), worst spread 0.447 ns (limit 1.5)
   * - clock trees
     - PASS, core insertion 2.259 ns (limit 2.7) and skew 0.570 ns (limit 0.6), lanes 1.351 ns and 0.245 ns (limits 2.7 and 0.5)
   * - four-state
     - PASS, every control output known after reset, 737 core cycles, 16 bytes and 4 packets
   * - scan shift
     - PASS, 12 of 12 chains shift 64 bits through, 12,664 flops, longest chain 1,531
   * - idle power
     - PASS, 3.140 mW idle against 167.411 mW at full load in the standard cells (1.9 %, limit 15 %), typical corner, activity of ``+test=workload`` and of the idle testbench on the routed netlist, 99.6 % of pins annotated
   * - utilization
     - PASS, 50.75 % of the core (limit 53 %)
   * - macro-input hold
     - PASS, 16 of 16 macro and corner results, worst +0.050 ns at ``u_ring0.u_ram01.u_macro/A_DIN[10]``, fast corner
   * - region density
     - FAIL, west band 31.8 % against 39 % (53.8 % of its units inside), gap 41.5 % (69.2 %), band above the gap 54.4 % (76.7 %), east band 34.5 % (54.0 %)
   * - views read-back
     - PASS, GDS, LEF, three Liberty views and the ``func`` constraints at slow (setup +0.115 ns, hold +0.146 ns)

Signoff's parasitics group passes, and a reading of the flow's slow SPEF for pin nodes without a resistor path to the rest of their net (a scratch script, not kept in the project) found none, so the ninth pass's open node did not come back with this route.

Final run
---------

The tenth pass's LEF and Liberty were committed (f23e347), so that a rebuild of the same design meets signoff's rebuilt group, and ``make signoff`` ran again from a clean clone of f23e347 with ``build`` empty, from 08:29.
The clone was moved forward to 49abe7c before its signoff command began (signoff/pending and the integration notes only).
Its placed, clock-tree and final databases equal the tenth pass's byte for byte (``cmp`` of ``3_place.odb``, ``4_cts.odb``, ``5_3_fillcell.odb`` and ``6_final.odb``), and every signoff item other than rebuilt reads the same:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  drc          3 of 3 items passed, 3460 s
   OPEN  mutants      1 of 2 items passed, 1573 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   figures: ... setup_slack_ns=0.11507 hold_slack_ns=0.0432
   SIGNOFF OPEN drx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

runs/signoff.csv is this run's record.
Its own scripts, in the same command, read the same figures as the tenth pass's (the table above): every script passes but region density, so ``make signoff`` exits with status 2 from the own-script step, whose miss stands in signoff/pending.
``make path-causes`` lists the worst setup paths at slow with signoff's extraction:

.. code-block:: text

    slack_ns cell_ns wire_ns levels   fo path_um span_um  startpoint -> endpoint
      0.1151  6.457  0.036     25    4     705     487  u_phase_loop.corr_phase[1] -> g_branch[3].u_rotator.theta[23]
      0.1163  6.295  0.090     23    8     558     486  u_ring2.rd_data[41] -> g_branch[2].u_barker_mf.running_i[23]
      0.1539  6.416  0.025     44    5     859     229  g_branch[0].u_rotator.multiplier_a[1] -> g_branch[0].u_rotator.product_high[6]
      0.2720  6.255  0.091     30    6    1438    1179  g_correlator[4].u_cck_correlator.ring_q[134] -> g_correlator[4].u_cck_correlator.result_q[16]

The correlators' worst path now has 0.272 ns to spare, against -0.464 ns at the ninth pass.

Rebuild on another machine
--------------------------

A clean clone of bd636b9, the commit of release 1.0, was rebuilt with ``make signoff`` and build/ empty on another machine (2026-12-23, 2 h 27 min from synthesis to the last own script, ``signoff run -j 8``).
Its runs/signoff.csv after ``--record`` equals the committed one line for line, DRC, LVS, IR and every other group read as in this record, the mutants are 24 of 30 with the same six survivors, and the own scripts print the same figures.
The rebuilt group failed there:

.. code-block:: text

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/drx_slow.lib: 96 entries differ from build/flow/views/drx_slow.lib: drx/bus/ant0_data[7]/timing/timing_type (hold_falling against hold_rising), ...
    SIGNOFF FAIL drx (not signed off): 28 passed; failed: rebuilt; open: mutants

In all three Liberty views (96, 96 and 86 entries) only the order of the rising- and falling-edge timing groups of the lane data pins differs, and with each pin's timing groups sorted the committed and rebuilt views are equal at every corner.
``write_timing_model`` does not keep one order of a pin's timing groups from run to run, so the committed 1.0 views can be rebuilt only on the machine that wrote them.
From release 1.1 the views script writes each pin's timing groups sorted by related pin, timing type and timing sense (run record Release 1.1).

What failed or went unchecked
-----------------------------

- The mutant bar is missed, 24 of 30 against 26, after three attempts at the survivors (the near-tie CCK case, the trim steps and reach cases, the trim limit case); the six survivors and their causes stand in signoff/pending.
- The region density script fails as before, and no way of holding the bands beyond the four recorded earlier was tried.
- The flow's own view at global route was about 1.3 ns worse than after the tree, in the rotators and matched filters beside the macro columns; the cause of that gap was not traced, since the repairs after it closed setup.
- The stage times are not comparable with the ninth pass's beyond their order, since the machine was replaced between the two.
- ``signoff run --release`` was not run, because the block is not signed off.
