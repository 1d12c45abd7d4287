Seventh and eighth passes, routed ECO
=====================================

The sixth pass missed setup by 1.44 ns because synthesis had merged the CCK correlators' eight input registers into one.
These passes keep them apart, enlarge the outline to the goal of the locked limits, place by timing, share tie cells, and add a routed ECO stage.
Every pass ran with 8 threads unless stated.

Seventh pass (commit 73a2f20)
-----------------------------

A ``keep`` attribute on the correlators' two input register blocks kept all eight copies (264 flops of ``*_local`` in ``1_2_yosys.v``, 33 a correlator).
The outline hook, with a growth allowance of 26%, made a die of 2735.04 x 1821.96 um (4.983 mm2, goal 5.01 mm2):

.. code-block:: text

   [INFO FLW-0902] cells 1444838 um2 as scan flops, macros 770133 um2, planned 2590628 um2
   [INFO FLW-0903] die 0 0 2735.04 1821.96, core 10.08 11.34 2724.96 1810.62

The flow's repair ended at -0.268 ns after the tree (against -0.573 ns in the clean rebuild) and -0.377 ns at global route.
Detailed routing took 2,519 s and the post-route antenna repair another full routing pass of about 50 minutes.
The run was stopped after routing. Its routed database, extracted with the kit's rules at nominal RC in the first ECO attempt below, read setup -0.026 ns (2 endpoints), hold +0.031 ns, two slew misses (2.57 ns against 2.51 at the inputs of one ``o21ai``) and three read-data flop outputs at 310 fF.
Its global placement is the baseline of the placement record (run record Placement bands and timing-driven placement).

Eighth pass (flow of commit 7e34f52)
------------------------------------

Timing-driven global placement and shared tie cells (4,154 removed) were added.
The flow read -0.016 ns after the tree and -0.462 ns at global route (its own estimate, 729 endpoints), with no overflow and 6.21 m of global wire.
Detailed routing took 2,335 s.

The routed database without an ECO was finished and signed off on its own (commit ed79da1, finish with 4 threads, ``signoff run -j 6``) as the fallback of this pass:

.. list-table::
   :header-rows: 1

   * - Check, no ECO
     - Result
   * - setup, ``func``, slow
     - -0.2638 ns, worst from a CCK correlator's input register (``_287637_``) to ``g_correlator[6].u_cck_correlator.result_q[17]``
   * - hold, every mode and corner
     - met
   * - slew
     - no miss at slow, typical or fast
   * - capacitance, slow
     - read-data flop outputs up to 380.4 fF against 300 (``u_ring2.rd_data[62]``)

ECO stage
---------

The stage reads the routed database, extracts it at slow (maximum RC) and fast (minimum RC) in sessions of its own, repairs slew, capacitance, setup and hold, legalizes only new and resized cells, and reroutes the nets whose pins changed.
Its view of the routed database equalled signoff's: setup -0.264 ns before the ECO, where signoff read -0.2638 ns.

Three attempts failed before it ran through:

- With the extraction in the ECO's own session, the router read the database back with off-grid jogs at the macro and block pins, ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.155, 148.18) end=(49.44, 148.68), layer Metal2 on net net42``, and stopped.
  The nets on macro pins and then on block pins were rerouted whole, which moved the error from the macro pins to the block pins.
- After that, the ECO's routing began with 595,375 violations (219,000 of them minimum area on Metal2 and 241,000 shorts on Metal3) and a total wire length of 4.44 m against 6.21 m.
  extract_parasitics drops the router's patches from the database that it reads, which also explains the jogs above.
  The extraction now runs in a session of its own on the database file, and the ECO's routing began with 2,336 violations and ended with none.

After the ECO
-------------

.. code-block:: text

   [INFO FLW-0980] before: setup -0.264 ns, hold 0.003 ns, 56 setup endpoints, 17 slew and capacitance pins
   [INFO FLW-0981] 1397 nets to reroute
   [INFO FLW-0980] after: setup -0.236 ns, hold 0.042 ns, 20 setup endpoints, 3 slew and capacitance pins

The ECO's routing ended with no violation, and ``make signoff`` then read (commit ed79da1, 8 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - setup, ``func``, slow
     - -0.2638 ns, 56 endpoints, 5.197 ns in all
     - -0.23559 ns, 20 endpoints, 1.538 ns in all
   * - worst path
     - a CCK correlator's input register (``_287637_``) to ``g_correlator[6].u_cck_correlator.result_q[17]``
     - ``u_combiner.state[3]`` to ``u_combiner.chip_i[14]``
   * - hold
     - met
     - met
   * - capacitance, slow
     - 17 pins, up to 380.4 fF
     - 3 pins of ring 2's read-data flops, up to 309.8 fF
   * - clock slew at typical
     - 172.47 ps on 1 pin
     - 167.59 ps on 1 pin (``u_ring0.rd_data[15]``)

The same run's lock, design, size, bench, structure, coverage, crossings, placement, equivalence, parasitics, corners, grid, antenna, exceptions, constrained, sdc, macros, power, LVS, routing, gate-level simulation and IR groups passed; its DRC, RTL, mutant and record groups and the own scripts had not reported when the session stopped, so runs/signoff.csv was not renewed.
Its IR group read a static drop of 2.28 mV (0.19%) on VDD and 1.59 mV (0.13%) on VSS, fed at the 432 points of ``[power]`` for each net (the PSM logs of ``build/signoff/drx/ir``).
An earlier version of this record named ``u_reset_sync.released`` into ``u_max_search`` as the worst path before the ECO.
That is the first path of the report, in the asynchronous group, and it met recovery with 2.68 ns to spare; the worst setup path is the one given above.
The signoff run of the database without the ECO had likewise passed every group but slack, clocks and electrical up to its RTL group, with DRC and mutants still running at the stop.

The hand-off views were built from this database (``make views``) and read back clean, with setup -0.236 ns at slow in the stand-alone SDC.

What was not finished: the ECO's setup repair used sizing, pin swaps and buffering only and stopped at -0.236 ns; three read-data outputs stay just over 300 fF because its repair did not buffer them; the whole ``make signoff`` of the eighth pass reused the stages from synthesis to routing of commit 7e34f52, whose inputs hash equal, so no clean-checkout rebuild of the last commit was run.

Own scripts
-----------

On the eighth pass's database without the ECO, ``scripts/utilization.tcl`` read 93,475 standard cells of 1,708,185 um2 beside 770,133 um2 of macros in a core of 4,884,829 um2, 50.73% (limit 53%), and ``scripts/region_density.tcl`` read:

.. code-block:: text

   gap                1309 x   734       40%     41.8%                  70.1% fail
   band_above_gap     1309 x  1065       55%     55.2%                  83.0% pass
   band_above_west     703 x  1065       39%     32.0%                  49.3% fail
   band_above_east     703 x  1065       33%     32.3%                  58.6% fail

On the seventh pass's routed database (73a2f20, finished without GDS), the crossing report of commit 6ea5237 with per-corner extraction read the worst Gray bus, lane 3's write pointer, at 1.161 ns with a spread of 0.847 ns (limits 5.0 and 1.5 ns), and the power report read 169.645 mW at full load and 3.217 mW idle at the typical corner (1.9%, limit 15%), with 99.6% of pins annotated and the macros apart (6.638 mW and 0.003 mW).
The other own scripts (clock trees, macro-input hold, scan shift, four-state) were not run on these passes before the session's stop.
