Second pass, frozen RTL
=======================

``make finish`` ran on commit e67e6db from an empty build folder on 8 threads: the frozen RTL and every flow change made after the first routed pass.
It reached the clock tree and then stopped in global routing, so this pass has no routed database and no signoff run.

Synthesis and placement
-----------------------

The speed script gave 155,784 cells (2.61 mm2) before buffer removal, against 2.78 mm2 with the area script in the first placement (dee79bd).
The outline hook made a die of 2660.64 x 1772.82 um with the core from (10.08, 11.34) to (2650.56, 1761.48) um, and ``repair_design -pre_placement`` inserted 12,469 buffers in 8,378 nets before placement, where the flow's own fanout repair had built ``sg13g2_buf_1`` chains.
The placement SDC kept every crossing bound's endpoints (``check_exceptions.py``: 23 of 23), and placed utilization was 52.7%.

Clock tree
----------

The flow's repair after the tree, which now reads the constraints with their endpoints intact, ended as below, against WNS -4.54 ns and 25,349 failing endpoints in the first clock tree.

.. code-block:: text

   repair_timing (setup margin 0.05 ns)  final WNS -0.664 ns, TNS -61.9 ns, 297 failing endpoints, +0.3% area
   repair_timing (hold)                  357 hold buffers, worst hold +0.051 ns

A session of its own on ``4_cts.odb`` (slow corner only, placement parasitics, propagated clocks, signoff's ``func`` constraints) read a WNS of -1.75 ns and a TNS of -160.5 ns, with no recovery path among the misses and a worst hold slack of +0.07 ns.
The misses left are datapath depth behind broadcasts: the combiner's ``chip_valid`` into the CCK correlators' adders (-1.75 ns, with 0.39 ns of skew between the combiner's leaf and the correlator's), the combiner's ``chip_i``, ``chip_q`` and ``align_chip`` (-0.93 ns), the rotators' ``weight_q`` (-0.87 ns) and the matched filters' ``sum_squared`` (-0.67 ns).

Global routing
--------------

The first global route needed 11 extra iterations to clear its overflow and then had none (Metal2 50.8%, Metal3 51.2%, Metal4 12.6%, Metal5 13.3%, 7.28 m of wire).
The stage's repair took 1 h 5 min (3,904 s of ``repair_timing``): setup from -0.666 ns to -0.666 ns with TNS from -192 ns to -32.0 ns and 138 failing endpoints, 1,464 buffers inserted and 28 hold buffers.
The incremental route after it then stopped with GRT-0116 (congestion), 1 h 32 min into the stage, and the run ended there.

All 95 congested spots that the first route had reported at its tenth iteration lay over ring 2's macros, on the read data nets ``u_ring2.ram01_data`` and ``u_ring2.ram23_data``.
The read-data flops of that ring were placed above its upper macro (``u_ring2.rd_data[55]`` at y 784 um, against the macro's 608.6 to 745.6 um), while the macros' pins face the channel below it, so those nets had to cross a macro in which Metal2 to Metal4 are blocked.
A fence of each ring's cells (686 a ring) in its lane's channel, as the specification's floorplan places them, made global placement diverge (GPL-0307, the four regions' overflow held at 1.047 throughout) and was dropped.
``channels.tcl``, run right after global placement, instead moves every cell that an SRAM output drives directly (the 256 read-data flops) beside that output on the channel side of its macro, with the tie cell of its unused reset, before the scan chains are stitched and the placement is legalized.

A global route of that placement (before the tree, with the flow's layer adjustments, 8 threads) ended without overflow after 11 extra iterations, with 6.89 m of wire.
Its tenth iteration still reported 133 congested spots, all on the matched filters' ``look_data`` nets, which leave the channel's read-data flops for the band above the upper macro and were first routed across it.
Whether the incremental route after the stage's repair now completes is untested.

What this pass did not reach: detailed routing, antenna repair, GDS, the signoff run and the own scripts on a final database.
The global-route repair's time (over an hour for a WNS that did not move) is a second problem for the next pass.
