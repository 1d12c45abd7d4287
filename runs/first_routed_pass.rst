First routed pass
=================

The clock-tree database of the first clock tree (flow of commit 2753cde, the same stage inputs as dee79bd) was taken through global routing, detailed routing, antenna repair, fill and GDS with ``make route finish`` on 8 threads.
``SKIP_INCREMENTAL_REPAIR=1`` was given on the command line, so the global-route stage skipped its own repair_design and repair_timing.
The run was meant to show every class of miss before the flow settled, and the whole ``signoff run signoff/drx.toml`` was run on its GDS from a checkout of 2753cde.

Routing
-------

Global routing had no overflow on its first pass.
Metal4 and Metal5 carry little, so the adjustments in ``fastroute.tcl`` leave room.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          338276        157015           46.42%             0 /  0 /  0
   Metal3          590370        251935           42.67%             0 /  0 /  0
   Metal4          833259         84660           10.16%             0 /  0 /  0
   Metal5         1021247         82806            8.11%             0 /  0 /  0
   Total          2783152        576416           20.71%             0 /  0 /  0
   Total wirelength: 5871844 um

Global routing inserted 65 jumpers and 122 diodes against 107 antenna violations.
Detailed routing went from 19,090 violations after the first iteration to none after the sixth; the antenna check after it found 20 nets, and three rounds of diodes and rerouting ended at none.
Stage times: global route 6 min 51 s, detailed route 56 min 20 s (about a third of it in the antenna rounds), final report 8 min 17 s.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        19 of 19 items passed, 78 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  crossings    8 of 8 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  antenna      1 of 1 items passed, 255 s
   PASS  placement    3 of 3 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  grid         7 of 7 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 522 s
   FAIL  electrical   7 of 19 items passed, 523 s
   FAIL  slack        27 of 36 items passed, 532 s
   PASS  corners      12 of 12 items passed, 535 s
   PASS  exceptions   3 of 3 items passed, 872 s
   FAIL  clocks       32 of 34 items passed, 872 s
   PASS  constrained  19 of 19 items passed, 872 s
   FAIL  sdc          25 of 26 items passed, 872 s
   PASS  routing      6 of 6 items passed, 1022 s
   PASS  macros       7 of 7 items passed, 1023 s
   PASS  power        7 of 7 items passed, 1406 s
   FAIL  lvs          9 of 10 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1677 s
   PASS  gatesim      24 of 24 items passed, 2012 s
   PASS  rtl          6 of 6 items passed, 2314 s
   OPEN  mutants      1 of 2 items passed, 4265 s
   FAIL  drc          3 of 5 items passed, 6818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL drx (not signed off): 22 passed; failed: drc, lvs, slack, clocks, electrical, sdc, record; open: mutants; not applicable: frozen, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for drx: run once with --record, and commit it
   figures: ... synth_cells=1.6155e+05 die_area_um2=4.5718e+06 core_area_um2=4.4777e+06 cell_area_um2=1.6019e+06
            wire_length_um=4.2047e+06 power_mw=160.71 period_ns=7.2727 setup_slack_ns=-3.6001 hold_slack_ns=-1.3597

The run took 1 h 54 min on 6 jobs, most of it in the kit's DRC decks, whose extra rules run one deck a job.
The ``record`` check found no committed figures, since no run has been recorded yet (``--record`` was not given on a build of an older commit).

The lane clocks met setup at the slow corner in ``func`` (worst lane endpoint +3.336 ns), and 44 hold misses there lie in the lanes or start at their data inputs (worst -0.360 ns); these figures were read from the run's own ``timing/func/slow_1p08V_125C/sta.tsv``.

Each failing class, its cause and the change made for the next run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Change
   * - ``lvs``
     - 1032 faults at the macros' edge
     - pdngen drew the followpin rail at the top of the first row (y 14.9 to 15.34 um) across the whole core, through the two SRAMs on the core's bottom edge
     - ``rails.tcl`` cuts such rails back to the macros' halo before global routing (f8a54d1)
   * - ``drc``
     - ``M1.b`` 2,716 and ``M1.e`` 292, at y 11.6, 14.9 and 15.3 um under the macros on the core's bottom edge
     - the same followpin rails as in ``lvs``, next to the macros' inner Metal1
     - as for ``lvs``
   * - ``sdc``
     - ``input_delay/shift`` of the lane data, [-1.403, 8.597] ns against [0, 10]
     - the lane data inputs in ``shift.sdc`` counted from the lane clock, not its mean arrival
     - ``at_mean_arrival`` for them (f8a54d1)
   * - ``clocks``
     - clock slew 282.3 ps against 150 at the typical corner, 2 pins
     - flops on a leaf that also drove an SRAM clock pin mid-edge on the 700 um macro
     - a ``sg13g2_buf_16`` of its own at each macro clock pin (6ce4733)
   * - ``electrical``
     - SRAM ``B_DOUT`` loads up to 305.2 fF against 64; SRAM ``A_MEN`` slew 0.6465 ns against 0.476 (typical); 57 slew misses at slow
     - no repair after global routing in this run; the SRAM inputs' limits at typical and fast are 0.8 and 0.64 times the slow one, where the flow repairs
     - the global-route repair runs again; ``SLEW_MARGIN`` 20 and ``CAP_MARGIN`` 10 (6ce4733)
   * - ``slack``
     - setup -3.600 ns (1,638 endpoints), recovery -1.168 ns (772), output setup at ``mac_cfg_ready`` -1.501 ns, hold -0.542 ns at SRAM ``B_ADDR`` (slow), shift-mode hold -1.360 ns at the lane data
     - the core reset and broadcasts reached their loads through ``sg13g2_buf_1`` chains ten deep; ``mac_cfg_ready`` was gated by the far end of the reset tree; the area-mapped adders were ripple chains; the flow's repair chased false 5 ns bounds on every core path (see below); no global-route repair
     - speed mapping, gain buffering before placement and early sizing, the ready taken from the synchronizer, scan_en untimed in the flow (52aa959); crossing exceptions read again after the scan swap (5f81952); reset bounds on both synchronizer flops (e67e6db)

The flow's repair worked against false limits.
``scan_replace`` at the floorplan replaces every flop, and each exception lost the replaced flops from its ``-to`` list, so that the 5 ns crossing bounds became ``set_max_delay -from [get_clocks core]`` alone, a bound on every path of the clock, and each hold false path covered the whole clock.
The post-tree repair then stopped at -3.97 ns on ``mac_cfg_data`` to ``u_config.status_data``, a path that has 0.28 ns of slack under the project's own constraints.
``scripts/check_exceptions.py`` now fails a flow SDC in which a bound has lost its endpoints, and ``make place`` runs it.

Own checks
----------

``make -k -o finish own-checks`` ran on this run's ``6_final.odb``, ``6_final.v`` and ``6_final.spef`` with the scripts of commit af4c23b (2 threads).
The corner checks read the flow's one SPEF at both corners, so their figures are estimates against signoff's own extraction.

.. code-block:: text

   GRAY PASS: 16 of 16 bus and corner results pass; worst delay 0.851 ns (limit 5.0), worst spread 0.505 ns (limit 1.5)
   CLOCK FAIL: 3 of 10 clock and corner results miss; core insertion 3.527 ns (limit 2.7), skew 0.497 ns (limit 0.6),
               lanes insertion 2.198 ns (limit 2.7), skew 0.515 ns (limit 0.5)
   FOURSTATE PASS: mac_rx_valid, mac_rx_first, mac_rx_last and mac_cfg_ready known; 737 core cycles checked after reset
   SCAN PASS: 12 of 12 chains shift 64 bits through, 11947 flops, longest chain 1440
   POWER PASS: idle 4.300 mW is 2.8 % of full load 154.993 mW (limit 15.0 %)
   UTILIZATION PASS: cells and macros 52.97 % of the core (limit 53.0 %)
   MACRO HOLD FAIL: 16 of 16 macro and corner results miss; worst hold slack -0.574 ns at u_ring2.u_ram01.u_macro/B_ADDR[1],
                    slow corner (limit 0.000), 416 inputs timed
   REGION FAIL: gap, band_above_east above plan; largest excess over the plan +3.9 points in gap (margin 3.0)

The clock trees at the slow corner:

.. code-block:: text

   clock  corner  sinks insertion_ns   skew_ns result
   core   slow   11527        3.527     0.497 fail
   ant0   slow     109        1.539     0.180 pass
   ant1   slow     109        2.198     0.515 fail
   ant2   slow     109        2.107     0.505 fail
   ant3   slow     109        1.424     0.111 pass

Power is at the typical corner from two netlist simulations (zero delay) of this run's ``6_final.v``: full load is ``+test=workload`` of the testbench (278,825 ns), and idle is 21,567 ns with ``rx_enable`` cleared and every clock running.
The macro input hold misses were left by this run, whose global-route stage skipped its repair, setup and hold alike.
The region densities show the placer's mix of branches across the regions (only 31.3 % of the gap's planned units sit in the gap), as at the first placement.

``make -o finish views`` on the same database wrote the GDS, netlist, SPEF, both SDCs, the abstract LEF and a timing model for each corner, one session a corner, in about three minutes.
Its sessions warned that the frozen constraints' ``released*`` flops match nothing in this older netlist, whose second reset stage is still named ``second_stage``.
