Exit reports
============

These are the two reports that the requirements ask for at exit, taken from the final run, a ``make signoff`` from a clean clone of commit f23e347 (run record Tenth pass, clean-clone sign-off).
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
     - 0.494
     - 0.168
     - 0.205
     - 0.070
   * - write pointer, ant1 to core
     - 0.474
     - 0.154
     - 0.199
     - 0.066
   * - write pointer, ant2 to core
     - 0.754
     - 0.447
     - 0.274
     - 0.145
   * - write pointer, ant3 to core
     - 0.514
     - 0.183
     - 0.213
     - 0.076
   * - read pointer, core to ant0
     - 0.431
     - 0.108
     - 0.182
     - 0.048
   * - read pointer, core to ant1
     - 0.443
     - 0.124
     - 0.187
     - 0.054
   * - read pointer, core to ant2
     - 0.431
     - 0.122
     - 0.183
     - 0.053
   * - read pointer, core to ant3
     - 0.478
     - 0.169
     - 0.196
     - 0.066

Every bus passes at both corners, the worst being lane 2's write pointer at the slow corner (0.754 ns, spread 0.447 ns).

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
     - 167.411
     - 84.228
     - 6.634
     - 99.6 %
     - ``+test=workload`` of the testbench
   * - idle
     - 3.140
     - 1.972
     - 0.003
     - 99.6 %
     - ``scripts/power_modes/drx_idle_tb.sv``, receive off, all clocks running

Idle power is 1.9 % of full load in the standard cells, against the limit of 15 %.
Signoff's own power group, on the same workload and corner with its own activity run, reads 174.3 mW for the whole block, against 174.0 mW here.
