Ninth pass, clean-clone sign-off
================================

The eighth pass left setup at -0.236 ns after its ECO, three read-data flop outputs over their capacitance limit and one register clock pin over the clock slew limit.
This pass fixes each at its cause and runs ``make signoff`` once from a clean clone of commit d9a32cd, with ``build`` empty, 8 threads for the flow and ``signoff run -j 8``.

Causes and fixes
----------------

``scripts/path_causes.tcl`` lists the worst setup paths of a routed database with signoff's extraction, cell and wire delay apart, logic levels, the largest fanout on the path, the length of its hops and the distance from start to end.
On the eighth pass's database after its ECO it read the same -0.2356 ns as signoff, and grouped the 20 failing endpoints as follows:

.. code-block:: text

    slack_ns cell_ns wire_ns levels   fo path_um span_um  startpoint -> endpoint
     -0.2356  6.760  0.040     27    8     640     508  u_combiner.state[3]$_DFF_PN0_ -> u_combiner.chip_i[14]$_DFFE_PN0P_
     -0.2039  6.589  0.039     34    6     970     614  _287639_ -> g_correlator[2].u_cck_correlator.result_i[18]$_DFF_P_
     -0.1951  6.827  0.026     48    6     880     251  _287638_ -> g_correlator[3].u_cck_correlator.result_i[2]$_DFF_P_
     -0.1545  6.645  0.052     35    8    1410     572  g_correlator[6].u_cck_correlator.position[0]$_DFF_PN0_ -> g_correlator[6].u_cck_correlator.result_q[17]$_DFF_P_
     -0.0138  6.632  0.024     32    7     611      99  g_branch[1].u_rotator.finish_imaginary$_DFF_PN0_ -> g_branch[1].u_rotator.weight_q[12]$_DFFE_PN0P_

- The combiner (4 endpoints): its state register drove the combine mask of all four rotators through 2.3 ns of ``sg13g2_buf_1`` chains, and the masked chips came back across the die into the 16-bit sum.
  The platform holds repair at placement and after the tree to cells of the same footprint (``MATCH_CELL_FOOTPRINT``), and every drive strength of the kit has its own, so repair could not upsize those buffers.
  The combiner now registers the weighted chips where they enter it (commit 3a5f7f3, reviewed in the design review, rows E1 to E5), and placement and tree repair may resize across footprints.
- The CCK correlators (14 endpoints): 33 to 48 logic levels of accumulation and ranking, with hops of 900 to 1,500 um.
  The tree stage now repairs with a setup margin of 0.45 ns, the gap between the tree's view and global route's at the eighth pass (-0.016 against -0.462 ns).
- The rotators (2 endpoints): within 14 ps, left to the margin above.
- The reset release, named in the eighth pass's first record as the worst path, is a recovery check met by 2.68 ns (the first path of the report, in the asynchronous group), so it was left as it is.

The read-data flops of ring 2 drove up to 700 um of wire to their loads in the branch logic (``g_branch[2].u_barker_mf.look_data[54]``: a flop at (2548, 597) um with three ``mux4`` loads near (2270, 820) um).
Global routing estimated them under the repair target, and routing made them 310 to 380 fF.
Every read-data flop whose loads lie over 300 um apart becomes ``sg13g2_sdfrbpq_2`` (limit 600 fF) before placement repair (235 flops in this pass, ``flow/scripts/buffering.tcl``).

The register ``u_ring0.rd_data[15]`` hung on an upper tree net (``clknet_9_1__leaf_core_gated_clk``), 375 um from its driver, whose other loads were three leaf buffers.
After the tree is built, every register more than 100 um from its net's driver on a net that also drives tree buffers moves to the nearest leaf of the same tree with fewer than eight loads (10 in this pass, ``flow/scripts/post_cts.tcl``).

Antenna repair at global route now runs a second time with a ratio margin of 30% (``flow/scripts/antenna_margin.tcl``).

Flow
----

The clean clone started ``make signoff`` at 01:22 (UTC). The flow reached GDS at 04:46 and the views at 04:57, with these stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Eighth pass
     - Ninth pass
   * - synthesis
     - not rerun (stages of 7e34f52 kept)
     - 7 min 33 s
   * - global placement, repair and legalization
     - 17 min 48 s
     - 14 min 13 s
   * - clock tree and its repair
     - 7 min 48 s
     - 17 min 7 s (repair 804 s)
   * - global route and its repair
     - 48 min 53 s (repair 1,966 s)
     - 47 min 18 s (repair 1,901 s)
   * - detailed route with antenna repair
     - 54 min 53 s (2,335 s, then 6 antenna violations and a second route)
     - 60 min 26 s (2,481 s, then 11 antenna violations, 28 diodes and a second route)
   * - routed ECO
     - not timed in one run
     - 47 min (two routes, the second after 2 antenna diodes)
   * - finish
     - not timed in one run
     - 8 min

The antenna margin did not do what it was meant to.
Global route reported no violation with the margin, and the router still left 11, so the second detailed route stays (about 19 minutes).
The cause is the difference between the global router's antenna model, which sees estimated wires, and the layers the detailed router takes.

Setup in the flow's own view, core clock, slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Eighth pass
     - Ninth pass
   * - after the tree's repair
     - -0.016 ns (margin 0.05)
     - -0.202 ns (margin 0.45, 768 endpoints under it before repair)
   * - global route, after repair
     - -0.462 ns, 729 endpoints
     - -0.709 ns, 385 endpoints
   * - routed, before the ECO
     - -0.264 ns, 56 endpoints
     - -0.543 ns, 23 endpoints
   * - after the ECO
     - -0.236 ns, 20 endpoints
     - -0.464 ns, 24 endpoints

Results
-------

The signoff run of ``make signoff`` (``signoff run signoff/drx.toml -j 8 --record``) read:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, size, structure, placement, coverage, antenna, crossings, grid, macros, equiv, corners, exceptions, constrained, sdc, power, routing, LVS, gatesim, IR, RTL
     - PASS (bench 19 of 19 runs; IR 1.52 mV on VDD and 1.59 mV on VSS, 0.13 % each)
   * - slack
     - OPEN, setup -0.46442 ns in ``func`` at slow (24 of 25,145 endpoints, 5.539 ns in all); hold, the lane clocks and ``shift`` met at every corner
   * - electrical
     - OPEN, one pin at 306.6 fF against 300 at slow (``fanout46878/X``), no slew miss
   * - clocks
     - every clock item passes, including register clock slew at typical; the group fails only on its stale pending row, since removed
   * - parasitics
     - FAIL, one net of 92,033 partly extracted (``_109480_``, below)
   * - rebuilt
     - FAIL, since the committed LEF and Liberty were the eighth pass's; the ninth pass's views were committed after the run (a483b52) and ``signoff run --only rebuilt`` passes 4 of 4 on them
   * - mutants
     - OPEN, 21 of 30 on this commit's bench (control logic 16 of 20); the near-tie CCK case added later catches two more (23 of 30, 17 of 20)
   * - DRC, record
     - not reported when this record was written: at 06:38, 86 minutes in (the clean rebuild's decks took 52), six of the decks had ended with no item in their reports (front, back, wells and three of the extra decks, read from ``build/signoff/drx/drc/*.lyrdb``) and three were still running; the machine was replaced before they ended, with the database, so the ninth pass has no DRC verdict and no record group, and runs/signoff.csv was not renewed from it

Setup
~~~~~

The combiner and rotator paths are gone, and every failing endpoint is now a CCK correlator's result register.
``scripts/path_causes.tcl`` on the ninth pass's routed database (``make path-causes``, signoff's extraction at slow):

.. code-block:: text

    slack_ns cell_ns wire_ns levels   fo path_um span_um  startpoint -> endpoint
     -0.4644  6.965  0.046     37    5    1345    1012  g_correlator[6].u_cck_correlator.position[2]$_DFF_PN0_ -> g_correlator[6].u_cck_correlator.result_q[17]$_DFF_P_
     -0.4644  7.006  0.040     47    5    1295     291  g_correlator[6].u_cck_correlator.position[2]$_DFF_PN0_ -> g_correlator[6].u_cck_correlator.result_q[4]$_DFF_P_
     -0.3152  6.820  0.041     37    7    1240     627  _286197_ -> g_correlator[3].u_cck_correlator.result_q[17]$_DFF_P_
     -0.3066  6.834  0.036     32    5    1094     765  g_correlator[5].u_cck_correlator.hold_index[2]$_DFFE_PN0N_ -> g_correlator[5].u_cck_correlator.result_q[18]$_DFF_P_
     -0.1486  6.679  0.072     35    4    1820     775  g_correlator[1].u_cck_correlator.cck_chip_index_local[1]$_DFF_PN0_ -> g_correlator[1].u_cck_correlator.result_q[16]$_DFF_P_

Each path runs 31 to 47 levels of logic from a correlator's codeword index to its result register, with hops of 1.1 to 1.8 mm and up to 1 mm between its ends.
The eighth pass had the same paths at 880 to 1,500 um of hops, 0.2 to 0.3 ns better.
The tree's repair, with its margin of 0.45 ns and free to resize, ended at -0.202 ns against -0.016 ns in the eighth pass, so the difference was already in the placement: the entry register changed the netlist and the early repair's free resizing changed the global placement, and the correlators came out more spread.
The paths are at once too deep for a register-to-register cycle with wire of this length and spread by the placer, which counts them as many short nets.
Left for the next pass: a register stage inside each correlator's accumulation (one more loop cycle, 18 of 20, with the margins of the design review's row E1 to be checked again), or each correlator held together in placement.

Capacitance
~~~~~~~~~~~

The 235 read-data flops on ``sg13g2_sdfrbpq_2`` cleared ring 2's outputs.
One pin is left at 306.6 fF against 300 at slow: ``fanout46878``, an ``sg13g2_buf_1`` that placement's fanout repair put beside ``u_ring2.rd_data[31]`` (nine loads with the scan input), and which drives the same 600 um to the branch logic.
The fix belongs in the same hook: such a buffer needs the drive of the flop it relieves.

Clock slew
~~~~~~~~~~

Every register clock pin is within 150 ps at typical, so the ``drx:clocks`` pending row was removed.

Open net in the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff's parasitics group failed on one net of 92,033: ``_109480_`` in correlator 6, from ``_188158_/Y`` to five loads.
In both signoff's extraction and the flow's, the load ``_188307_/A`` hangs on a wire segment that joins nothing else, so its node has no resistor to the driver:

.. code-block:: text

    *D_NET *109481 0.00434378
    ...
    8 *206858:A *109481:52 23.4144

The project's own timing scripts (Gray buses, clock trees, macro-input hold, power) stop on the same net, since they refuse a database with a driven net that is not fully annotated.
The routed DEF shows the layout connected: the Metal2 segment to ``_188307_/A`` starts at (940.80, 1396.50) um, where two other Metal2 segments of the net and a Via2 meet, and signoff's LVS and routing groups pass.
So the gap is in the extraction's reading of that junction, and the row ``drx:parasitics`` in signoff/pending says so with the reason marked ``tool:``.

Own scripts
-----------

The own scripts ran from commit 8fcf999 on the ninth pass's database (``make`` of each target in a clone whose stages all hashed equal), because the run's own step still read the kit's later Liberty revision (0.1.4) where the flow and signoff read the platform's (0.1.3); on the eighth pass that difference alone moved the worst setup path from -0.236 to -0.453 ns.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - utilization
     - PASS, 50.88 % of the core (limit 53 %)
   * - scan shift
     - PASS, 12 of 12 chains shift 64 bits through, 12,365 flops, longest chain 1,493
   * - four-state
     - PASS, every control output known after reset, 737 core cycles, 16 bytes and 4 packets
   * - region density
     - FAIL, west band 31.4 % against 39 % (46.2 % of its units inside), gap 42.0 % (70.0 %), east band 31.0 % (55.2 %), band above the gap 56.6 % (80.9 %, passes)
   * - Gray buses, clock trees, macro-input hold, power
     - FAIL, each stops on net ``_109480_``, which has a load without parasitics; no figure
   * - worst setup paths
     - the table above

What failed or went unchecked
-----------------------------

- Setup is worse than in the eighth pass, and the cause is named above but not fixed.
- The antenna margin did not save the second detailed route.
- The extraction leaves one node of one net unjoined, so signoff's parasitics group and four own scripts (Gray buses, clock trees, macro-input hold, power) fail, and their figures stay those of earlier passes.
- The bench of this run is d9a32cd's: the near-tie, trim-step and trim-reach cases came later, and the trim-reach run fails on the design (signoff/pending, the bench row).
- The views committed before the run were the eighth pass's, so its rebuilt group failed; the ninth pass's views are committed now.
