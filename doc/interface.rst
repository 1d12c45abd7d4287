Draba-DRX interface
===================

Draba-DRX receives 802.11b frames from four radio lanes and delivers them to the MAC as a byte stream.
The MAC configures the receiver over a byte link and reads its registers over the same link.
This document gives what is seen at the ports and registers, and is the reference for the testbench.

Ports
-----

Every port is a scalar or a packed vector.
Resets are active low and asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset
   * - ``antN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - clock forwarded by radio N, 44 MHz
   * - ``antN_data``
     - in
     - 8
     - antN, both edges
     - I on the rising edge, Q on the falling edge
   * - ``antN_rst_n``
     - in
     - 1
     -
     - lane N reset
   * - ``antN_scan_in``, ``antN_scan_out``
     - in, out
     - 1
     - antN
     - scan chain of lane N
   * - ``mac_rx_data``
     - out
     - 8
     - core
     - byte stream to the MAC
   * - ``mac_rx_valid``
     - out
     - 1
     - core
     - a byte is on ``mac_rx_data`` in this cycle
   * - ``mac_rx_first``
     - out
     - 1
     - core
     - first byte of a packet
   * - ``mac_rx_last``
     - out
     - 1
     - core
     - last byte of a packet
   * - ``mac_cfg_data``
     - in
     - 8
     - core
     - configuration byte from the MAC
   * - ``mac_cfg_valid``
     - in
     - 1
     - core
     - ``mac_cfg_data`` holds a byte
   * - ``mac_cfg_ready``
     - out
     - 1
     - core
     - the receiver takes the byte in this cycle
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: root gates open, reset synchronizers bypassed, macros disabled
   * - ``core_scan_in``, ``core_scan_out``
     - in, out
     - 8
     - core
     - the eight core scan chains

``scan_en`` and ``test_mode`` are held low in functional operation.
The scan outputs are driven low until scan insertion connects the chains.

Lane capture
------------

Each radio forwards its 44 MHz clock with its data.
In lane cycle n the radio launches I(n) on the rising edge and Q(n) on the following falling edge.
Each value is valid at the pins from 5.0 ns to 12.36 ns after its launch edge (1.0 ns after the next edge).
The receiver samples I(n) on the falling edge after its launch and Q(n) on the next rising edge, so a complex sample is formed one rising edge after Q(n) was launched.
Both values are 8-bit two's complement.

.. code-block:: text

   antN_clk   __/~~~~~~~~~\_________/~~~~~~~~~\_________/~~
   antN_data  ==X== I(n) ==X== Q(n) ==X== I(n+1) ==X== Q(n+1)
   launch       ^I(n)      ^Q(n)       ^I(n+1)
   sample                  ^I(n)       ^Q(n)        ^I(n+1)

Four consecutive samples of a lane make a chip.
The sample's position in the lane's own count (its quarter-chip phase) is arbitrary, and the receiver finds the on-time phase itself.
Sample 0 of a lane is the sample whose I is launched on the first rising edge of the lane's clock with its gate open, after the lane's reset or after receive is turned on.
With receive on, that is the fifth rising edge after ``antN_rst_n`` rises.
Data at the pins is ignored while a lane is in reset and while receive is off.

Byte stream
-----------

The byte stream carries two kinds of packet.
A byte is transferred in each cycle in which ``mac_rx_valid`` is high, and there is no back-pressure.
``mac_rx_first`` and ``mac_rx_last`` are high with the packet's first and last byte and low in every other cycle.
The first byte of a packet is its tag, which tells the kinds apart.

Frame packet
~~~~~~~~~~~~

A frame packet starts once the PLCP header of a received frame has been read.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - tag: ``0x40 | short << 2 | rate``
   * - 1
     - SIGNAL
   * - 2
     - SERVICE
   * - 3
     - LENGTH bits 7 to 0
   * - 4
     - LENGTH bits 15 to 8
   * - 5 to 4 + P
     - the P bytes of the PSDU, in the order received
   * - 5 + P
     - trailer

``rate`` is 0 for 1 Mb/s, 1 for 2 Mb/s, 2 for 5.5 Mb/s and 3 for 11 Mb/s, and ``short`` is 1 for a short preamble.
Header bytes hold the descrambled header bits with the first received bit in bit 0.
P follows from LENGTH and the rate as in IEEE 802.11 clause 16 and 18: LENGTH / 8 at 1 Mb/s, LENGTH / 4 at 2 Mb/s, floor(LENGTH x 5.5 / 8) at 5.5 Mb/s, and floor(LENGTH x 11 / 8) at 11 Mb/s, less one at 11 Mb/s where SERVICE bit 7 (the length extension) is set.

.. list-table:: Trailer
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - complete: all P bytes were delivered; clear in a header-only packet
   * - 1
     - aborted: receive was turned off, or the last combined branch left, before the trailer
   * - 2
     - header CRC error
   * - 3
     - unsupported SIGNAL value
   * - 7 to 4
     - branches that were combined at the end of the frame, bit 4 for antenna 0

A frame whose header fails its CRC, or whose SIGNAL is not 0x0A, 0x14, 0x37 or 0x6E, gives a packet of the tag, the four header bytes and the trailer, with no PSDU bytes.
Its tag then has rate 0 and short as received.

The trailer leaves at least 8 cycles after the byte before it in its packet, in complete, aborted and header-only packets alike.
A status packet can hold that byte back by up to three cycles, and the trailer can then follow it after 5 cycles.

Status packet
~~~~~~~~~~~~~

A status packet answers a register read.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - tag: ``0x80``
   * - 1
     - register address
   * - 2
     - data bits 15 to 8
   * - 3
     - data bits 7 to 0

The four bytes leave in four consecutive cycles.
A status packet may stand between two bytes of a frame packet.
It is then nested: its own first and last bytes are marked, and the frame packet goes on after it.
PSDU bytes are at least 96 core cycles apart, so a nested answer never delays a PSDU byte by more than four cycles.

Configuration link
------------------

A byte moves from the MAC in each cycle in which ``mac_cfg_valid`` and ``mac_cfg_ready`` are both high.
A command is one to three bytes.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes
   * - write
     - ``0x80 | address``, data bits 15 to 8, data bits 7 to 0
   * - read
     - ``address`` (bit 7 low)

A write takes effect in the cycle after its last byte.
A read is answered by a status packet that starts at most 8 cycles after the read byte, plus the time of a frame byte that is already leaving.
A register read during a frame is answered during the frame, with the value at the time of the read.
``mac_cfg_ready`` is low from the cycle after a read byte is taken until the cycle in which the answer's last byte is on ``mac_rx_data``, and is high again in that cycle, so at most one read is outstanding.
A write that follows a read is therefore delayed by at most the answer's time, and can never be held behind a frame.

``mac_cfg_ready`` is low while the core is in reset, and rises on the second rising edge of ``core_clk`` after ``core_rst_n`` is released.
A command that is presented in that cycle is taken.

Registers
---------

Registers are 16 bits wide.
A read of an address that is not listed returns 0, and a write to it or to a read-only register has no effect.
Bits that a register does not list read 0, and writing them has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xD8B4
     - constant
   * - 0x01
     - CONTROL
     - RW
     - 0x00F0
     - bit 0 ``rx_enable``; bits 7 to 4 ``branch_enable`` (bit 4 for antenna 0); bits 11 to 8 ``reader_hold``
   * - 0x02
     - STATUS
     - RO
     -
     - bit 0 receive on; bit 1 frame in progress, from the SFD until the frame's trailer is sent; bits 5 to 2 lane in reset, held while receive is off, and 1 for every lane after a core reset until receive is first turned on; bits 9 to 6 overrun; bits 13 to 10 branches combined
   * - 0x03
     - LOOP_LATENCY
     - RO
     - 0
     - bits 7 to 0: worst loop latency of the last finished frame, in core cycles; bits 15 to 8: worst of the frame in progress
   * - 0x04
     - FRAME_RESULT
     - RO
     - 0
     - bits 7 to 0: the trailer of the last finished frame; bits 15 to 8: frames finished since reset, modulo 256
   * - 0x05
     - SEARCH_THRESHOLD
     - RW
     - 0x0040
     - the matched filters' detection margin, added to about three times the mean energy of the 11 chip positions (see the specification, section Acquisition). A write applies from the next detection test to the energy already gathered, and does not restart the search.
   * - 0x06
     - LOOP_GAIN
     - RW
     - 0x0764
     - bits 3 to 0 proportional shift; bits 7 to 4 integral shift; bits 11 to 8 branch trim shift
   * - 0x08 to 0x0B
     - BRANCH0 to BRANCH3
     - RO
     - 0
     - bits 5 to 0: deskew in chips behind the latest branch; bits 7 to 6: on-time phase; bits 15 to 8: read pointer slips in the current or last frame
   * - 0x0C to 0x0F
     - FREQ0 to FREQ3
     - RO
     - 0
     - the branch's NCO frequency, bits 23 to 8 of its phase increment per chip

The phase loop turns the phase error of each symbol (in 2^-24 turn) into a phase step of the error shifted right by the proportional shift, and a frequency step of the error shifted right by the integral shift plus 5, both rounded and saturated.

``branch_enable`` takes a branch out of the search and the combining.
``reader_hold`` freezes a branch's read pointer, for diagnosis of the overrun flag.
A held branch also leaves the combining, because the common chip strobe would otherwise wait for it.
A branch that is enabled again or let go from hold searches on its own and joins the next frame.
When the last combined branch leaves the combining, the frame ends with the aborted bit set.
An overrun flag is sticky, and is cleared when ``rx_enable`` rises.
LOOP_LATENCY counts core cycles from the combiner's register that holds the last chip of a symbol to the write of the corrected phase into all four NCOs.
Every symbol of one modulation takes the same count, 7 for a Barker symbol and ceil(64 / ``CORRELATORS``) + 10 for a CCK symbol (18 at 8 correlators).
After a frame received whole, bits 7 to 0 therefore read 7 for a frame at 1 or 2 Mb/s and the CCK count for a frame at 5.5 or 11 Mb/s.

Receive enable
--------------

Clearing ``rx_enable`` turns receive off.
A frame packet in progress is ended at once with a trailer that has the aborted bit set, after the byte that is leaving.
The trailer also has the complete bit set when every PSDU byte was still delivered.
A PSDU byte can still be on ``mac_rx_data`` up to the third cycle after the one in which the write takes effect, or the sixth when a status packet holds it.
The core root gate then closes, and each lane closes its own gate once it sees the enable low.
Registers and status packets are served while receive is off.
Setting ``rx_enable`` again clears the overrun flags and starts a new search on every enabled lane.
Receive is to be turned on only after the chip's own transmission has left the antennas.
A signal present when the search starts can be acquired, and then holds the branches until the SFD time-out, or until an SFD pattern in its data starts a header, which gives a packet as any SFD does (a header-only packet when the header fails its check).

Resets
------

Each clock domain is reset on its own.
The outcome of a reset of one domain alone is given below, and holds in mid-traffic too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - Every register returns to its reset value, so ``rx_enable`` is cleared and every gate closes. A frame in progress is lost without a trailer, and no byte leaves during the reset. ``mac_cfg_ready`` is low until the reset ends.
   * - ``antN_rst_n``
     - Lane N's pointers and overrun flag are cleared and its data is ignored. The core takes branch N out of the combining for the rest of the frame, and the frame goes on with the other branches. If no branch is left, the frame ends with the aborted bit set. Branch N searches again once the reset ends.

A lane's overrun check starts only when its reader has caught up with the lane after a reset of either domain, so neither reset alone raises a false overrun.
