Exit reports
============

These are the two reports that the requirements ask for at exit, taken from release 1.1 run F, a ``make signoff`` from a clean clone of commit 0a6124f, signed off on e772b2b (run record Release 1.1, receiver mends and run F).
Both come from the project's own scripts in that command, on the routed database ``6_final.odb``.

Gray buses
----------

``scripts/gray_buses.tcl`` times each of the eight Gray pointer buses from the launching register's clock pin to the first stage of its synchronizer, at the slow and the fast corner, each with its own extraction.
The parasitics are ``make parasitics`` (``flow/scripts/extract.tcl``, OpenRCX with the kit's rules), one SPEF for each corner.
The limits are 5.0 ns of delay and 1.5 ns of spread between the bus's nine bits.

.. list-table::
   :header-rows: 1

   * - Bus
     - Slow: latest (ns)
     - Slow: spread (ns)
     - Fast: latest (ns)
     - Fast: spread (ns)
   * - write pointer, ant0 to core
     - 0.462
     - 0.150
     - 0.195
     - 0.064
   * - write pointer, ant1 to core
     - 0.503
     - 0.186
     - 0.208
     - 0.076
   * - write pointer, ant2 to core
     - 0.985
     - 0.657
     - 0.345
     - 0.210
   * - write pointer, ant3 to core
     - 0.472
     - 0.159
     - 0.199
     - 0.068
   * - read pointer, core to ant0
     - 0.476
     - 0.155
     - 0.198
     - 0.062
   * - read pointer, core to ant1
     - 0.479
     - 0.146
     - 0.202
     - 0.063
   * - read pointer, core to ant2
     - 0.484
     - 0.134
     - 0.200
     - 0.055
   * - read pointer, core to ant3
     - 0.501
     - 0.161
     - 0.209
     - 0.067

Every bus passes at both corners, the worst being lane 2's write pointer at the slow corner (0.985 ns, spread 0.657 ns).

Power
-----

``scripts/power_modes.sh`` simulates the routed netlist (``6_final.v``) in Verilator for each activity source, writes SAIF, and reads it in OpenSTA at the typical corner (1.20 V, 25 C) with the routed SPEF (``6_final.spef``).
The idle testbench holds receive off while every clock runs, as the block does while the chip transmits.

.. list-table::
   :header-rows: 1

   * - Mode
     - Standard cells (mW)
     - Of which clock trees and root gates (mW)
     - Macros (mW)
     - Pins annotated
     - Activity
   * - full load
     - 168.495
     - 85.011
     - 6.634
     - 99.7 %
     - ``+test=workload`` of the testbench
   * - idle
     - 3.177
     - 1.964
     - 0.003
     - 99.7 %
     - ``scripts/power_modes/drx_idle_tb.sv``, receive off, all clocks running

Idle power is 1.9 % of full load in the standard cells, against the limit of 15 %.
Signoff's own power group, on the same workload and corner with its own activity run, reads 175.4 mW for the whole block, against 175.1 mW here.
