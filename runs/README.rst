Runs
====

Every run that decided something, with the commit of its RTL and flow.
The bench and mutant figures are in `bench <bench.rst>`_ (commit d7f512a).
WNS and TNS are core setup at the slow corner in ``func``.
Up to the placement they use placement parasitics and ideal clocks, from the clock tree on propagated clocks, and for routed runs signoff's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `sizing <sizing.rst>`_, ``CORRELATORS`` = 16
     - dee79bd
     - synthesis
     -
     -
     -
     -
     -
     - 84,726 logic cells
   * - `first placement <first_placement.rst>`_, before repair
     - dee79bd
     - detailed placement
     - -5.94
     -
     - not run
     - not run
     - not run
     - 77,402 logic cells, die 2617.92 x 1746.36 um, 49.9% utilization
   * - `first placement <first_placement.rst>`_, after one repair pass
     - dee79bd
     - detailed placement and ``repair_timing``
     - -0.342
     - -25.1
     - not run
     - not run
     - not run
     - as above, +0.2% cell area
   * - `first clock tree <first_clock_tree.rst>`_, propagated clocks
     - dee79bd
     - clock tree and its repair
     - -2.53 (flow's repair: -4.54 with 0.05 ns margin)
     - -59,408 (flow's repair)
     - -0.53
     - not run
     - not run
     - +0.2% cell area over the placement
   * - `first routed pass <first_routed_pass.rst>`_, whole signoff
     - 2753cde
     - GDS, ``signoff run`` (FAIL)
     - -3.600
     - -1,421 (1,638 endpoints)
     - -0.542 (func), -1.360 (shift)
     - 0
     - 3,008 (``M1.b``, ``M1.e``)
     - 52.97% utilization, wire 4.20 m
   * - `second pass <second_pass.rst>`_, frozen RTL
     - e67e6db
     - clock tree; global routing stopped on congestion (GRT-0116)
     - -0.664 after the tree (flow, 0.05 ns margin); -1.75 in a session of its own
     - -61.9 (flow); -160.5
     - met after the tree (357 hold buffers)
     - none at the first route; congestion after its repair
     - not run
     - placed utilization 52.7%, 12,469 buffers before placement
   * - `third pass <third_pass.rst>`_, whole signoff
     - 7a5361e
     - GDS, ``signoff run``
     - -1.540
     - 176 endpoints
     - -0.127 at the fast corner
     - 0
     - 0
     - 56.30% utilization
   * - `clean rebuild <clean_rebuild.rst>`_, ``make signoff`` from a fresh clone
     - 896bdac
     - GDS, ``signoff run`` (OPEN), own scripts
     - -1.4495
     - -59.07 (203 endpoints)
     - -0.0147 at the fast corner (2 endpoints)
     - 0
     - 0
     - 56.23% utilization, wire 5.45 m
   * - `sixth pass <clean_rebuild.rst>`_, CCK input registers
     - 50133cb
     - GDS; signoff's first groups only
     - -1.4367
     - -31.88 (98 endpoints)
     - met
     - 0
     - not read
     - not read
   * - `placement bands <placement_bands.rst>`_, regions and start positions
     - 73a2f20
     - detailed placement (4 threads)
     - -24.28 with the bands enforced, against -2.50 without
     - 2,488 endpoints
     - not run
     - not run
     - not run
     - wirelength 10.69 m against 4.39 m
   * - `placement bands <placement_bands.rst>`_, timing-driven placement
     - 73a2f20
     - detailed placement (4 threads)
     - -0.62
     - -35.4 (175 endpoints)
     - not run
     - not run
     - not run
     - 1.547 mm2 of cells against 1.688, wirelength 3.56 m
   * - `seventh pass <eighth_pass.rst>`_, correlator registers kept
     - 73a2f20
     - detailed routing (stopped there)
     - -0.026 (nominal extraction)
     - 2 endpoints
     - +0.031
     - 0
     - not run
     - die 2735.04 x 1821.96 um
   * - `eighth pass <eighth_pass.rst>`_, no ECO, whole signoff
     - flow 7e34f52, finish and signoff ed79da1
     - GDS, ``signoff run`` (OPEN)
     - -0.2638
     - -5.197 (56 endpoints)
     - met
     - 0
     - 0
     - 50.73% utilization
   * - `eighth pass <eighth_pass.rst>`_, routed ECO
     - flow 7e34f52, ECO ed79da1
     - ECO stage, GDS, ``make signoff``
     - -0.236 (ECO's extraction)
     - 20 endpoints
     - +0.042
     - 0
     - 0 after the ECO's routing
     - 3 capacitance pins by the ECO's extraction
   * - `ninth pass <ninth_pass.rst>`_, clean clone, ``make signoff``
     - d9a32cd
     - ECO stage, GDS, ``signoff run --record``
     - -0.46442
     - -5.539 (24 endpoints)
     - met
     - 0
     - six of nine decks without an item; three had not ended when the machine and the database were lost
     - 50.88% utilization, 235 read-data flops on ``sg13g2_sdfrbpq_2``
   * - `tenth pass <tenth_pass.rst>`_, clean clone, ``make signoff``
     - 01fca92
     - ECO stage, GDS, ``signoff run --record`` (FAIL on the rebuilt views only, mutants open)
     - +0.11507
     - 0
     - +0.0433
     - 0
     - 0 (862 rules)
     - 50.75% utilization, die 2738.40 x 1825.74 um, wire 4.39 m
   * - `final run <tenth_pass.rst>`_, clean clone, ``make signoff``
     - f23e347
     - ECO stage, GDS, ``signoff run --record`` (OPEN, mutants only)
     - +0.11507
     - 0
     - +0.0433
     - 0
     - 0 (862 rules)
     - database equal to the tenth pass's
   * - `release 1.1 run A <release_1_1.rst>`_, clean clone, ``make signoff``
     - edea080, ECO again on 3fbe48f, signed off on f19aa6b
     - ECO stage, GDS, ``signoff run --record`` (OPEN, mutants only; own clock-tree script fails on core skew 0.777 ns)
     - +0.07722
     - 0
     - +0.0565
     - 0
     - 0 (862 rules)
     - 52.57% utilization, die 2692.32 x 1795.50 um, wire 4.41 m
   * - `release 1.1 run C <release_1_1.rst>`_, from run A's placement
     - 3f13ab6
     - ECO stage, GDS, own clock-tree script only (core skew 0.701 ns, lane 1 0.600 ns), hook taken out
     - +0.086 (flow's view)
     - 0
     - +0.050 (flow's view)
     - 0
     - not run
     - 52.58% utilization
   * - `release 1.1 tree runs 1 to 5 <channel_clock.rst>`_, from run A's placement rebuilt
     - the hook before its first commit (runs 1 to 3), 99401ab (run 4), a145931 (run 5)
     - tree stage, and global route for runs 2 and 5 (core skew 0.392 ns slow, 0.419 ns fast after global route in run 5)
     -
     -
     -
     - 0
     - not run
     -
   * - `release 1.1 run D <channel_clock.rst>`_, clean clone, ``make signoff``
     - a145931
     - ECO stage, GDS, signoff stopped by mistake before DRC and the record (slack fails on a delay line; own clock-tree script passes, core skew 0.386 ns)
     - -0.03674
     - -0.037
     - +0.052 (flow's view)
     - 0
     - not reported
     - 52.63% utilization (own script)
   * - `release 1.1 run E <channel_clock.rst>`_, run D restarted at the routed ECO
     - 3870629, signed off on 813bb36
     - ECO stage with delay lines removed, GDS, ``signoff run --record`` (OPEN, mutants only; every own script passes but region density)
     - +0.0558
     - 0
     - +0.0514
     - 0
     - 0
     - 52.56% utilization
   * - `release 1.1 run F <receiver_mends.rst>`_, the receiver mends laid out anew
     - 0a6124f, signed off on e772b2b
     - clean-clone ``make signoff``: GDS, ``signoff run --record`` (OPEN, mutants and size; every own script passes but region density)
     - +0.0963
     - 0
     - +0.0529
     - 0
     - 0
     - 52.45% utilization
   * - `run G <antenna_diodes.rst>`_, a diode beside every SRAM input
     - a2c1713, signed off on bce500c
     - ``make finish`` on an empty build folder, ``signoff run --record`` (OPEN, mutants and size; every own script passes but region density, the stricter antenna reading at 200.3 standing)
     - +0.0971
     - 0
     - +0.0604
     - 0
     - 0
     - 52.68% utilization, 2,870 antenna diodes
