Draba-DRX integration
=====================

Draba-DRX is delivered as one hard block, ``drx``, in IHP SG13G2.
It is a rectangle of about 3:2 with its long side south, and the LEF gives the exact size.
Signals are routed on Metal2 to Metal5 and the signal pins are on Metal4.
The supply pins are on TopMetal1, and TopMetal2 is left to the chip.
The eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros stand in two columns along the west and east edges.

Figures marked (run F) come from release 1.1 run F, a ``make signoff`` from a clean clone of commit 0a6124f with a die of 2698.56 x 1799.28 um (run record Release 1.1, receiver mends and run F), and the committed views are that run's.
Figures marked (73a2f20) were measured on the routed database of commit 73a2f20, whose die was 2735.04 x 1821.96 um, and were not measured again.

Pins
----

Every signal pin is a Metal4 rectangle of 0.3 x 1.0 um on the die edge, 4.8 um from its neighbours.
The radios' pins face the south edge and the MAC's the north edge.
The east and west edges carry no pins, because the macro columns are flush with them.
The table gives the pin centres from the die's west edge (run F, from the committed LEF), and the LEF gives every pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - x (um)
     - Ports, west to east
   * - south
     - 845.76 to 898.56
     - ``ant0_rst_n``, ``ant0_scan_in``, ``ant0_data[0:3]``, ``ant0_clk``, ``ant0_data[4:7]``, ``ant0_scan_out``
   * - south
     - 1164.00 to 1216.80
     - the same for lane 1
   * - south
     - 1481.76 to 1534.56
     - the same for lane 2
   * - south
     - 1800.00 to 1852.80
     - the same for lane 3
   * - north
     - 1099.20 to 1147.20
     - ``mac_rx_data[0:7]``, ``mac_rx_valid``, ``mac_rx_first``, ``mac_rx_last``
   * - north
     - 1344.48 to 1349.28
     - ``core_rst_n``, ``core_clk``
   * - north
     - 1549.44 to 1592.64
     - ``mac_cfg_data[0:7]``, ``mac_cfg_valid``, ``mac_cfg_ready``
   * - north
     - 2581.92 to 2663.52
     - ``scan_en``, ``test_mode``, ``core_scan_in[0:7]``, ``core_scan_out[0:7]``

The lane groups keep the antenna order of the pad ring, so the chip's lane routes need not cross.
Each lane group is centred in its quarter of the gap between the macro columns, with its clock in the middle.

Supplies
--------

The block has one supply, VDD, and one ground, VSS.
Its supply pins are the vertical TopMetal1 straps of its grid, 2.2 um wide and running the height of the core.
There are 36 pairs at a pitch of 75.6 um, with VSS at x = 22.58 um and VDD 6.2 um east of it in the first pair, so the last VDD strap ends 21.58 um from the die's east edge (run F).
Inside the block, horizontal Metal5 straps cross every macro and connect to the macros' Metal4 supply pins, and Metal1 rails feed the standard cells.
The macros' VDD! and VDDARRAY! are both on VDD.

The chip's TopMetal2 grid connects to the TopMetal1 straps wherever the two cross.
The specification assumes chip straps at a pitch of 150 um, and limits the static IR drop to 3 % of the supply on each rail, from the chip's supply pads to the cells.
The sign-off IR check of the block feeds each net only at the 432 points where such chip straps would cross its TopMetal1 straps, so its figure is the drop inside the block alone.
The block takes 0.12 % on VDD (1.40 mV) and 0.20 % on VSS (2.35 mV) of the 3 % (run F).
The chip's grid, its vias to the TopMetal1 straps and the pads take the rest.

At full load the block takes 175.1 mW at the typical corner, 168.5 mW in the standard cells and 6.6 mW in the macros, or about 146 mA from 1.20 V (run F, own power script, activity of the testbench's ``+test=workload`` run on the routed netlist; signoff's power group reads 175.4 mW).
With receive off and every clock running, the standard cells take 3.2 mW, 1.9 % of their full-load power (run F).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Source and relation
   * - ``core_clk``
     - 137.5 MHz (7.2727 ns)
     - 25 MHz (40 ns)
     - board oscillator through the clock pad
   * - ``ant0_clk`` to ``ant3_clk``
     - 44 MHz (22.7273 ns), both edges used
     - 25 MHz (40 ns)
     - forwarded by each radio with its data, asynchronous to core and to each other

The block's timing allows a setup uncertainty of 0.22 ns on ``core_clk`` and 0.6 ns on the lane clocks, and a hold uncertainty of 0.05 ns.
Jitter of the clocks at the pins must fit within these.
Each clock enters a root clock gate placed within 50 um of its pin, and the block's own trees distribute it.
At the slow corner the core tree's insertion delay is 1.51 to 2.03 ns and the lane trees' 0.87 to 1.38 ns, and at the fast corner 0.69 to 0.91 ns and 0.39 to 0.62 ns, derates included (run F, the minimum and maximum clock tree paths of its timing models).

The radios keep their clocks running while the chip transmits, and the block then holds its receive chain off at its own root gates.

Resets
------

Each of the five clock domains has its own active-low reset port (``core_rst_n``, ``ant0_rst_n`` to ``ant3_rst_n``).
A reset is asserted asynchronously and takes effect at once in its domain.
It is released through the domain's reset synchronizer on the second rising edge of the domain's own clock after the port rises.
The clock must therefore run for a release, and a lane whose radio clock is stopped stays in reset.
The paths from the reset ports to their synchronizers are bounded at 5.0 ns and have no hold check, so the ports need no timing relation to any clock.

No order between the domains is required.
At power-up the chip holds every reset low until the clocks run, and then releases them in any order.
``mac_cfg_ready`` rises on the second rising edge of ``core_clk`` after ``core_rst_n`` is released, and the MAC may then write CONTROL to set ``rx_enable``.
A lane that is released later joins the next search on its own.

Each reset may also be asserted alone, at any time and in mid-traffic.
What the MAC sees then is given in the Draba-DRX interface document, section Resets.
No port takes a transfer while the logic behind it is in reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
     - as above
   * - ``shift``
     - 1
     - 1
     - held high
     - 25 MHz on every clock port

In test mode every root gate is open, every reset synchronizer passes its port straight through and both ports of every macro are disabled.
The resets are held high during shift, so shifting never resets a domain.
Every flop is a scan flop, and each chain stays in one clock domain.
The chains below were traced through the placed netlist and shifted through in the routed one (run F), 12 chains of 12,714 flops in all.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``core_scan_in[i]`` to ``core_scan_out[i]``, i = 0 to 7
     - ``core_clk``
     - 1,532 to 1,539 (1,536 on chains 0, 1, 2, 5 and 6, 1,539 on chain 3, 1,532 on chain 4, 1,535 on chain 7)
   * - ``antN_scan_in`` to ``antN_scan_out``, N = 0 to 3
     - ``antN_clk``
     - 107 each

Each lane chain starts with the lane's falling-edge capture flops, so ``antN_scan_in`` is sampled on the falling edge of ``antN_clk``.
Every other scan input is sampled, and every scan output launched, on the rising edge of its clock.

Memory test pins
----------------

The macros' test ports are tied inside the block, so the chip has no test access to the memories.
Tie cells in the block drive the pins below on every macro (73a2f20).

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
     - Pins a macro
   * - ``A_BIST_*`` and ``B_BIST_*`` (enables, addresses, data and masks)
     - 0
     - 154
   * - ``A_BM``, ``B_BM`` (bit masks)
     - 1
     - 64
   * - ``B_DIN`` (port B writes nothing)
     - 0
     - 32
   * - ``A_REN``, ``B_WEN``
     - 0
     - 2
   * - ``A_DLY``, ``B_DLY``
     - 1
     - 2

That is 66 pins tied high and 188 tied low on each macro, 2,032 in all.
The memory enables, addresses and write data stay driven by logic, which disables both ports in test mode.

Port timing
-----------

The block is timed against the delays below in functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``antN_data[7:0]``
     - ``antN_clk``, both edges, at the pin
     - 1.0 ns, 5.0 ns
     -
   * - ``mac_cfg_data[7:0]``, ``mac_cfg_valid``
     - ``core_clk``
     - 0.0 ns, 2.9 ns
     -
   * - ``mac_rx_data[7:0]``, ``mac_rx_valid``, ``mac_rx_first``, ``mac_rx_last``, ``mac_cfg_ready``
     - ``core_clk``
     -
     - 0.0 ns, 3.3 ns
   * - every other port, and every port in scan shift
     - its own clock
     - 0 to 25 % of the period
     - 0 to 25 % of the period

The lane data is timed against ``antN_clk`` at the block's pin, as the interface document's waveform shows (section Lane capture).
The delays on ``core_clk`` count from the mean arrival of the core clock at the block's port registers, not from the ``core_clk`` pin.
The chip must therefore add the block's core insertion delay when it times the MAC's side.

Every input is timed with an ``sg13g2_buf_4`` driver and every output with a load of 20 fF.
The chip must drive the inputs at least as strongly and load the outputs no more.

Timing exceptions
-----------------

Both modes' constraints carry the exceptions below, and the cell and net delays are derated by 5 % early and late.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - maximum delay of 5.0 ns without clock latency, no hold check
     - ``core`` to the first stage of every lane synchronizer (receive enable, caught-up level, read pointer)
     - the clocks are asynchronous, so only the delay into the synchronizer matters
   * - maximum delay of 5.0 ns without clock latency, no hold check
     - ``antN`` to the first stage of every core synchronizer of ring N (write pointer, lane reset state, overrun flag)
     - as above
   * - maximum delay of 5.0 ns from the pin, no hold check (``func``)
     - each reset port to both stages of its reset synchronizer
     - the reset is asserted asynchronously and released through the synchronizer
   * - case analysis ``test_mode`` = 0 and ``scan_en`` = 0 (``func``)
     - the root gates' test enables, the reset bypass, the macro disables and the scan paths
     - the test controls are constant in functional operation
   * - case analysis ``test_mode`` = 1, ``scan_en`` = 1 and every reset = 1 (``shift``)
     - every functional path into a flop, and every reset path
     - only the chains are timed in shift, with the resets held inactive

The eight Gray pointer buses are also checked apart, each at most 5.0 ns with its nine bits within 1.5 ns of each other.
With each corner's own extraction (``make parasitics``) the worst bus is the write pointer of lane 2, with 0.985 ns and a spread of 0.657 ns at the slow corner and 0.345 ns and 0.210 ns at the fast corner (run F, run record Exit reports).

Timing model
------------

The Liberty model of each corner gives the block's port timing in functional mode.
It holds the setup and hold of every data and scan input against its clock, the clock-to-output delay of every output, a recovery check of each reset port at its synchronizer, and the insertion delay of each clock tree.
It does not cover:

- the paths inside the block, the crossings and the Gray bus spread, which are closed and checked inside the block,
- scan shift, whose timing is given by the ``shift`` constraints with the netlist and SPEF,
- ``scan_en`` and ``test_mode``, which are constant in functional mode and have no arc,
- a hold or removal check on the reset ports, since their assertion is asynchronous,
- the driving cells of the constraints, which are left out so that no clock arc counts the driver of its own port.

These contents were read from the final run's slow model.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the routed block, macros included
   * - LEF
     - outline, signal pins, TopMetal1 supply pins and routing obstructions
   * - Liberty
     - timing model of the ports in functional mode at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
   * - netlist
     - Verilog netlist of the routed block, without fill cells
   * - SPEF
     - parasitics extracted from the routed block, one file a corner
   * - SDC
     - constraints of the two modes, ``func`` and ``shift``

The Makefile builds every view from the routed database.
