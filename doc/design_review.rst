Draba-DRX design review
=======================

The plan of Draba-DRX was reviewed before any design work, from the requirements and the plan alone.
Every finding was shown with a failing case worked through the plan, and the fix or the reason for none is given with each finding as the specification now has it.
Findings R1 to R12 come from the review of the first plan, and S1 to S5 from a second review of the fixed plan.
E1 to E5 come from a review of the combiner's entry register (commit 3a5f7f3), made from the requirements and the change alone, with bench runs of the RTL before and after it and of a variant with the strobe-to-sum delay left at 22 cycles.
E6 to E10 come from a review of the CCK correlator's term register (commit a9bb468), made from the requirements and the change alone, with bench runs before and after it, a cycle monitor on five bench runs (1,368 CCK symbols), and a four-state simulation of the old and new correlators side by side under random resets and restarts, which is not kept in the repository.
F1 to F10 come from a review of the floorplan of release 1.1, made from the requirements and the specification's floorplan section alone, with the kit's macro and cell data and one scratch floorplan of the planned outline outside the repository, and with no timing, routing or IR run.
G1 to G10 come from a review of the core tree's channel branches of release 1.1, made from the requirements and the specification's sections on clocks, crossings, floorplan, outline and power grid alone, with Elmore estimates from the kit's Liberty tables and the platform's wire RC, and with no place-and-route run.
H1 to H3 come from a review of the seven receiver mends (commit ea05a96), made from the requirements, the specification's sections on pointer crossings, chip timing and acquisition, the interface document and the RTL change alone, with trial benches of the PLCP and of one lane and its clock gate, bench runs at ``CORRELATORS`` of 8, 12 and 16, and the read-pointer proof with its hold shortened, none of which is kept in the repository.
A finding is serious when a frame, a register access or a sign-off check would fail, and minor when only a figure or a table of the plan was wrong.

Bench runs are named by their plusarg, and flow runs by the report that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Read addresses were a common count plus a configured skew.
       With lane 0 at +25 ppm and lane 1 at -25 ppm and no traffic, ring 0 gains 550 chips a second on its reader.
       The branches are a whole Barker symbol apart after 20 ms, which the matched filter can not see, and ring 0 overruns after about 0.35 s.
       A reset of either domain breaks the relation at once.
     - serious
     - A searching branch paces its read pointer from its own synchronized write pointer at a fixed lag.
       The deskew is found for every frame from the SYNC decisions and frozen at lock (the specification, sections Chip timing and Acquisition).
     - ``+test=ppm``, ``+test=rates_long`` (deskews 0 and 48 chips), ``+test=core_reset``, ``+test=lane_reset``
   * - R2
     - The four branches (20,400 cells at about 26 um2 a placed cell) would fill the 744 x 730 um gap between the macro columns to 96 to 100 %, while lanes 1 and 2 and the core trunk also pass through it.
     - serious
     - The gap keeps only the logic that is tied to the macros, at about 40 %, and the rest of the branch logic moves to the bands above (the specification, section Floorplan).
     - first placement density map, each region's density against the region table
   * - R3
     - A core reset clears ``rx_enable``, the core gate closes, and a core reset synchronizer behind that gate never sees a clock edge, so the core stays in reset.
       In shift, a 0 shifted into a reset synchronizer resets its domain for a cycle and corrupts every chain.
     - serious
     - Every reset synchronizer is on the ungated side of its root and passes its port straight through in test mode.
       The reset ports are held inactive during shift.
     - ``+test=core_reset``, ``+test=rx_off`` (resets while receive is off, each followed by an access in the first cycle after), scan shift simulation on the final netlist
   * - R4
     - The MAC reads a register 1 ms into a 4095-byte frame at 1 Mb/s.
       The answer waits for the frame's end, about 32 ms later, with ``mac_cfg_ready`` low all that time, so the MAC can not clear ``rx_enable`` to transmit.
     - serious
     - Writes were accepted behind one pending read.
       S3 showed this to be incomplete, and its fix replaces it.
     - ``+test=rx_off``
   * - R5
     - The MAC clears ``rx_enable`` and then reads a register.
       The answer's output registers are behind the closed core gate, so the read never completes and only ``core_rst_n`` frees the link.
     - serious
     - The byte-stream output registers, with the frame and status selection, are on the ungated side of the core root.
     - ``+test=rx_off`` (status read while receive is off)
   * - R6
     - A core reset alone clears the read pointers.
       When ``rx_enable`` returns, a lane compares its write pointer with a stale or zero read pointer and sets a sticky overrun flag that only its lane reset could clear.
     - serious
     - The flag is cleared when the lane's synchronized receive enable rises, and checked only after a wait.
       S5 moved the start of that wait to the caught-up level.
     - ``+test=core_reset`` (no flag afterwards), ``+test=overrun`` (flag raised when it should be)
   * - R7
     - The long-preamble SYNC field has 11 phase steps of pi in its first 15 symbols.
       The plain differential product reads them as a drift of pi a symbol and sets the NCO to 500 kHz, so no frame is received.
       Gains latched on different symbols carry different data signs and cancel in the combining.
     - serious
     - The frequency comes from the squared differential product with its angle halved, unambiguous to 250 kHz against 124 kHz for two 25 ppm oscillators.
       The four gains are latched on one common chip strobe after deskew.
     - ``+test=rates_long``, ``+test=rates_short`` (carrier offsets up to 124 kHz and random phases for each branch)
   * - R8
     - The loop latency was defined between two internal registers, and the bench sees only the ports, so ``FIGURE loop_latency_cycles`` could not be produced.
     - serious
     - The LOOP_LATENCY register holds the worst count of a frame and is read over the configuration link.
       An RTL assertion checks the bound on every symbol.
     - every frame run prints ``FIGURE loop_latency_cycles`` and fails above 20, and a mutant that adds a stage to the loop between the combiner output register and the NCOs must fail the bench (a stage ahead of that register is not counted, see E1)
   * - R9
     - A first count of 29,000 cells at 8 correlators would raise ``CORRELATORS`` to 15 only to approach 33,000, and no value from 9 to 15 divides 64.
     - serious as reported, no change
     - ``CORRELATORS`` is the specification's sizing parameter with its accepted range, and every added correlator does real work (fewer codewords each and a shorter loop).
       The specification now states ceil(64 / ``CORRELATORS``) codewords a correlator and uses it in the loop latency.
     - first synthesis run, with the cell count at ``CORRELATORS`` of 8 and 16
   * - R10
     - With the size check's ratio of 1.5, a size entry of 66,000 cells, twice the plan, would let a netlist of 99,000 cells pass.
     - serious, not met
     - The size entry is the plan's 33,000 instances, so the check's bar is 49,500 logic cells.
       Sign-off's size check counts 74,589 logic cells with ``CORRELATORS`` at 8 (run G), 2.3 times the plan, and fails; the miss stands in signoff/pending with its cause (the specification, section Size).
     - sizing run record, and the size figure of every signoff run
   * - R11
     - The receive-latency steps added to 381 ns, the text gave 310 ns, and the strobe margin of one chip (91 ns) was missing.
     - minor
     - One table with the margin row and a total of about 0.47 us (the specification, section Receive latency).
     - every frame run prints ``FIGURE rx_latency_ns`` and fails above 2000
   * - R12
     - The plan quoted 0.85 ns of SRAM input hold, but the slow Liberty gives more than 1 ns on the data and address inputs, and the delay and tie cells at the macros were not counted.
     - minor
     - Hold is quoted as 1.1 ns, and the delay and tie cells are counted (the specification, section Sizes and margins).
     - first routed run, hold slack on every macro input at the slow and fast corners
   * - S1
     - Each NCO's frequency comes from its own branch's preamble estimate, and from then on all four NCOs get the same correction.
       Two equal branches whose estimates differ by 15 Hz turn 0.7 degrees apart over a 128 us preamble, which the noise hides, but about 180 degrees over a 4095-byte frame at 1 Mb/s (32.8 ms).
       Their chips then cancel in the combiner and the frame is lost, although either antenna alone would decode it.
       Short frames, and a bench with equal offsets on every radio, pass.
     - serious
     - Each branch trims its own phase.
       It correlates its own weighted chips with the decided symbol and turns its own NCO toward it, beside the common correction (the specification, section Tracking).
     - ``+test=drift`` (carrier steps of opposite sign after the header on two equal branches that carry most of the signal)
   * - S2
     - The requirements give the lane data 1.0 to 5.0 ns after each edge, so the edges are launch edges.
       I launched at the rising edge is valid from 5 ns and must be taken at the falling edge, but the plan captured I on the rising edge, where the pins still hold the previous Q.
       I and Q are swapped and the signal conjugated.
       DBPSK still decodes, so the preamble and 1 Mb/s pass, while DQPSK and CCK fail, and a bench written from the plan and STA with equal constraints on both edges would both agree with the error.
     - serious
     - The interface document gives the launch and capture edges with a waveform.
       I(n) is sampled on the falling edge after its launch and Q(n) on the next rising edge (the interface document, section Lane capture).
     - every bench run drives each value from 5.0 ns after its launch edge and an unknown value from 1.0 to 5.0 ns, so a wrong capture edge fails ``+test=rates_long``, ``+test=rates_short`` and ``+test=workload``
   * - S3
     - During a 4095-byte frame at 1 Mb/s, read A waits for the frame's end and a second read B holds ``mac_cfg_ready`` low.
       The write that clears ``rx_enable`` for transmit is behind B on the same link, and B can not be withdrawn, so the write waits up to 32.8 ms.
       R4's fix holds only while no second read is waiting, and a test with one read outstanding passes.
     - serious
     - Reads are answered during a frame, as status packets nested between two frame bytes, so no read waits for a frame's end (the interface document, sections Status packet and Configuration link).
     - ``+test=rx_off`` (two reads in a row during a frame, then the write that clears ``rx_enable``)
   * - S4
     - The maximum search took the largest of all 64 correlations at both CCK rates, but only four codewords are sent at 5.5 Mb/s.
       With p2 = pi/2 and p3 = p4 = 0 sent, the right correlation is 8 and the other legal ones are 0, while the illegal codeword with p2 = pi gives 5.66.
       Noise then has to close a gap of 2.34 instead of 8, and an illegal winner gives undefined bits and a wrong phase error to all four NCOs.
       Clean signals pass, and so does a reference model written from the plan.
     - serious
     - At 5.5 Mb/s only the four legal codewords take part in the maximum search and the phase error (the specification, section Despreading and decisions).
     - ``+test=noisy55`` (5.5 Mb/s at a signal-to-noise ratio that the four-codeword rule still decodes)
   * - S5
     - A core reset alone, while a lane's write pointer is at 300, returns the branch's read pointer to 0.
       The Gray register that carries it to the lane moves one code a core cycle and needs over 200 cycles to return behind the write pointer, while the lane starts checking about 9 core cycles after ``rx_enable`` returns.
       The lane sees a distance of about 290 in a 256-chip ring and sets a false sticky overrun.
       With the write pointer below about 250 the test passes, and a lane reset alone with the read pointer at 100 fails the same way (distance 412).
     - serious
     - Each ring's read-pointer Gray register raises a caught-up level when it has reached the branch's pointer, and the level is low after either reset and after every jump.
       The lane checks for overrun only after it has seen the level high for three lane cycles (the specification, section Pointer crossings).
     - ``+test=core_reset``, ``+test=lane_reset`` (resets with the pointers in both halves of the ring)
   * - E1
     - The entry register lengthens the real loop by one cycle (NCO write at 31 and 41 cycles after the last chip strobe of a Barker and a CCK symbol, against 30 and 40), while LOOP_LATENCY, counted from the combiner output register, still reads 17 for CCK and 7 for Barker.
       A correction still reaches the same chip, with 0 to 1 cycles to spare after a Barker symbol and 2 to 4 after a CCK symbol (1 to 2 and 3 to 5 before).
       No bench run can see this stage.
     - minor
     - The specification states the margins and that a CCK correction at the bound of 20 cycles would now reach one chip later (section Tracking).
       The bound and its counting point are unchanged.
     - none; the review's bench monitor measured the margins in eight runs
   * - E2
     - Core reset, lane reset and restart with the new register: the entry register is reset with the core, reloaded every cycle, and only loaded into the output register after a fire in lock, so no stale chip is summed.
     - none
     - none needed; the chip streams before and after the change are equal in these runs
     - ``+test=core_reset``, ``+test=lane_reset``, ``+test=rx_off``
   * - E3
     - A branch dropped from the combining while locked: the combine mask is sampled 22 cycles after the strobe in both designs, so a chip is never partly masked and a dropped branch leaves at the same chip as before.
     - none
     - none needed
     - ``+test=lane_reset``, ``+test=drift``, ``+test=overrun``; no run aims at the exact cycle of the mask change
   * - E4
     - The strobe-to-sum delay did not need to grow from 22 to 23 cycles, since the weighted chip is final 20 cycles after the strobe.
       The longer delay adds 7.3 ns of receive latency, and its comment counts the cycles from the rotators' write one short, as the old comment did.
     - minor
     - Kept at 23, because the flow and sign-off of the final run were made with it.
       The comment is left as it is for the same reason.
     - the bench passes with either value
   * - E5
     - The change was made for timing, and no timing run backed it when it was reviewed.
     - minor
     - The ninth pass's slack group has no combiner endpoint among its 24 failing ones, which are all CCK correlators (run record Ninth pass, clean-clone sign-off, section Setup).
     - signoff slack group of the ninth pass
   * - E6
     - The term register makes the CCK loop 18 cycles (the cycle monitor read 18 in every symbol).
       A correction still reaches the third chip of the next symbol at 5.5 and 11 Mb/s, now with 1 to 3 cycles to spare, and with 1 only after three chip spacings of 12 cycles (12 symbols of ``+test=trim_cck``).
       The reference model applies a correction at the third chip, so a loop of 20 cycles would meet the bound and still differ from the model after three short spacings.
     - minor
     - The specification states the margins (section Tracking) and the loop table counts the new stage (section Loop latency).
       The bound is unchanged.
     - every frame run prints ``FIGURE loop_latency_cycles`` (18) and fails above 20
   * - E7
     - The CCK decision comes one cycle later, so a branch's own trim step reaches its NCO at the fifth chip of the next symbol instead of the fourth.
       Tracking is not affected, but the bytes of the near-tie case change with it as well as with the trim's reset value.
     - minor
     - The specification states it (section Tracking), and the near-tie case was searched again with both changes in place.
     - ``+test=noisy55 +append=cck_ties``, ``+test=trim_cck +append=trim_reach``
   * - E8
     - Core reset and restart at every cycle around a result: the strobes and the clear are reset, the term register and the ring have no reset but are loaded from zero by the next symbol's first chip, and the result strobe is now also masked by a restart in the cycle after the sum.
       No stale result or strobe reaches the maximum search, and the first symbol after a reset or restart is summed from zero.
     - none
     - none needed
     - ``+test=core_reset``, ``+test=rx_off``; the side-by-side simulation of the review
   * - E9
     - Rate changes between Barker and CCK inside a frame, 5.5 against 11 Mb/s, and scan shift into the unreset term and ring registers: the change touches neither the update, the chip index nor the step sequence, and shifted values are overwritten before a result is read.
     - none
     - none needed
     - ``+test=rates_long``, ``+test=rates_short +append=align_score``, ``+test=workload``, ``+test=noisy55 +append=cck_ties``; the scan shift simulation
   * - E10
     - The change was made for timing, and no timing run backed it when it was reviewed.
     - minor
     - The tenth pass's tree stage read +0.164 ns of setup in the flow's view, against -0.202 ns at the ninth pass, and its signoff read +0.11507 ns, with the correlators' worst path at +0.272 ns (run record Tenth pass, clean-clone sign-off).
     - signoff slack group of the tenth pass
   * - F1
     - At 4.8 um the pins miss the platform's Metal2 track grid of 0.42 um (11.43 tracks), and a scratch floorplan left them off the manufacturing grid or snapped them to an alternating pitch of 5.04 and 4.62 um.
     - minor
     - The pins are on Metal4, and the project's tracks put every signal layer on the 0.48 um site grid across the edge, so 4.8 um is 10 tracks.
       The pin placer moved each pin by 0.02 um onto that grid and kept the 4.8 um pitch (PPL-0070 lines of the floorplan log, release 1.1 run A).
     - floorplan log and DRC of release 1.1 run A
   * - F2
     - The text said that every north pin lies within the gap's width, while the test ports stand at the east end, above the east column.
     - minor
     - The text now names the byte stream, clock, reset and configuration pins, and says that the test ports stand above the east column.
     - specification, section Floorplan
   * - F3
     - A macro placed flush with the east core edge at a track-aligned origin can end 0.25 um outside the core.
     - minor
     - The flow places each macro with ``place_macro -exact`` at the core edge less the macro's width, and the placement and DRC checks of the routed layout read no macro outside the core.
     - signoff placement and drc groups of release 1.1 run A
   * - F4
     - An 80 um channel holds 19 rows of cells, and the column height of 734 um given by the plan does not follow from 80 um channels and 20 um between the lanes (727.88 um).
     - minor
     - The channel is rounded up to whole rows from the lower macro's origin (82.27 um), and the lanes of a column are 100 rows apart (21.79 um between them), which gives the 734.21 um column that the specification now states.
     - specification, section Floorplan, and the region-density script's column top
   * - F5
     - The read path leaves about 1.5 ns after the macro's access time, so a read-data register more than about 300 um from its macro output fails setup.
     - serious
     - The read-data registers are moved beside their macro outputs after global placement, and registers or buffers with loads over 300 um away take a stronger cell.
     - signoff slack group of release 1.1 run A
   * - F6
     - 36 pairs of TopMetal1 straps at a pitch of 75.6 um must fit a core 2672.16 um wide, and the IR sources of release 1.0 name a strap at the 1.0 outline.
     - minor
     - All 36 pairs fit, and the last VDD strap ends 5.26 um inside the core (the review's 4.16 um took the 6.2 um between the straps' centres as the gap between their edges).
       ``make power-sources`` writes the feed points from the routed straps of release 1.1, and they equal those of 1.0, since the straps keep their places and the die keeps 12 rows of chip straps.
     - signoff grid and ir groups of release 1.1 run A
   * - F7
     - The core clock pin is 2978 um from the farthest read-data register, which puts the core tree's insertion at an estimated 2.1 to 2.3 ns against the limit of 2.7 ns.
     - minor
     - No change before the run, since release 1.0 measured 2.259 ns on a larger die.
       Release 1.1 run A measured 2.524 ns, within the limit, but a core skew of 0.777 ns against 0.6 behind a tree buffer whose net crosses a macro to ring 3's channel, which is open (run record Release 1.1, area recovery).
     - ``scripts/clock_trees.tcl`` on release 1.1 run A
   * - F8
     - The region check requires 80 % of each region's planned units inside it, and the plan itself expects the gap to hold less, because matched filters 0 and 3 and the combiner follow the data path into the band above it.
     - minor
     - No change to the check. The region-density row of the pending list stays open with the figures of release 1.1.
     - ``scripts/region_density.tcl`` on release 1.1 run A
   * - F9
     - The margin from 1.0's growth to the utilization ceiling is 0.024 mm2, about 1.6 points of growth, which hold repair draws on.
     - minor
     - No change, since the window of 52.0 to 53.0 % was placed around 1.0's growth on purpose, and a run outside it is sized again from its own growth.
     - ``scripts/utilization.tcl`` on release 1.1 run A
   * - F10
     - Scaled from release 1.0, the band above the east column would read 35.5 %, where the plan gives 35 %, and the band above the gap at 58 % is well above the average.
     - minor
     - The plan rounds to whole percents within the check's margin of 3 points, and the band above the gap holds the CCK bank and the maximum search, whose density the placer chose at release 1.0.
     - ``scripts/region_density.tcl`` on release 1.1 run A
   * - G1
     - The plan gives no latency for the ungated side of the core root.
       Left as a short tree of its own it would arrive near 0.6 ns against 1.94 to 2.41 ns for the gated sinks, a core skew of about 1.8 ns, and would need about 1.2 ns of hold delay on every configuration bit.
     - serious
     - The tree builder already balances the ungated side to the gated one with delay buffers (14 ``sg13g2_buf_16`` on ``core_clk_regs``), and its sinks are the earliest of the core at 1.94 to 1.99 ns.
       The specification now says so.
     - ``scripts/clock_trees.tcl`` and ``scripts/clock_regions.tcl`` at the tree stage and after global route of release 1.1 run A's rebuild and of the second round's tree runs
   * - G2
     - The entries are fitted with the placement's clock wire RC (2.49 ohm and 0.145 fF a micron), but an outer entry's path is about 0.27 ns of bare wire.
       If its feed and channel nets are routed on Metal5 the outer sinks arrive up to 0.33 ns earlier against the builder's sinks, and the core skew reaches 0.69 ns.
       An outer entry hung directly on a second-level net adds 0.13 pF there and delays every sink under it by about 0.04 ns.
     - serious
     - Each entry now hangs through a tap buffer beside the tree net's driver and a repeater halfway to the mouth, so that the tree's net sees one buffer input and no feed wire exceeds 500 um.
       A refit after global route was not made, because the flow's global route is one step with no hook between routing and the database it writes.
       The drift from the tree stage to global route was measured on a tree run without taps: the outer channel halves came up to 0.08 ns earlier and the builder's sinks up to 0.09 ns later, and the skew fell from 0.552 to 0.455 ns.
       With the feeds, run D's extraction put ring 0's outer half, fed from 885 um away, 0.1 ns ahead of the rest of the core, and the core skew read 0.386 ns.
     - ``scripts/clock_regions.tcl`` at the tree stage and after global route of tree runs 2 and 5, and on run D's extraction (run record Release 1.1, channel clock entries and the release run)
   * - G3
     - The insertion budget holds at the tree stage, with 0.29 ns of margin at the slow corner, but the plan does not say where its latencies start.
       From the root buffer's output they would read 0.45 to 0.56 ns less, and a table read that way would hide a miss.
     - none
     - The specification now states that latencies run from the clock port through the root gate and its buffer, as the clock-tree script measures them.
     - ``scripts/clock_trees.tcl`` at sign-off of release 1.1 run E
   * - G4
     - Holding ``scan_en`` at 1 does not take the functional D checks out of the shift mode, so if the shift mode related the five clocks, the 11 lane-to-core synchronizer inputs of each lane would read -0.05 to -0.5 ns of hold at the fast corner.
     - serious
     - The shift mode's constraints bound every crossing at 5 ns without latency and make its hold a false path, because the clocks are asynchronous, exactly as in the functional mode.
       The channel branches do not change this.
     - sign-off timing in the ``shift`` mode at the fast corner, release 1.1 run E
   * - G5
     - Hold within a core chain holds: a direct hop tolerates 0.20 ns of late capture clock at the fast corner, and the worst neighbouring pair needs about 0.16 ns of repair.
       Hops into a channel add wire on the safe side.
     - none
     - The functional hold repair already sees every scan hop, since the scan-data checks carry no mode condition, and the scan ports carry a quarter-period input and output delay in the shift mode.
     - sign-off hold in the ``shift`` mode and ``scripts/scan_shift`` through every chain, release 1.1 run E
   * - G6
     - The lanes capture on both edges, so one chain a lane in one clock domain may need two chains a lane under the scan tool's rule of one edge a chain.
     - minor
     - The scan-shift simulation shifts each lane chain through whole, and the placed design holds 12 chains (eight core and one a lane), so the plan's count stands.
     - ``scripts/scan_shift`` and the floorplan check, release 1.1 run E
   * - G7
     - The lane trees were left alone on the strength of their skew before the core branches shared the channels, and the plan gives no lane latency.
       If the capture flops were balanced to about 1.44 ns, input hold at the lane data pins could miss by 0.1 to 0.2 ns at the slow corner.
     - minor
     - Lane latency and skew are measured again on every tree run of the second round and on release 1.1 runs D and E, and hold at the lane data inputs is part of sign-off timing in both modes.
     - ``scripts/clock_trees.tcl`` on the second round's tree runs and on release 1.1 runs D and E
   * - G8
     - The plan named the root gate but not its buffer, and ``sg13g2_slgcp_1`` alone takes 1.46 ns into 0.3 pF.
     - minor
     - The flow puts an ``sg13g2_buf_16`` beside every root gate, and the specification now names it.
       The gate's enable keeps about 3.9 ns of setup.
     - sign-off clock-gating and timing checks, release 1.1 run E
   * - G9
     - The macros' B_CLK pins on the channel branch hold: the read path keeps about 0.58 ns after derate, or 0.25 ns if the outer half drifts as in G2.
       The macro inputs' hold times of 0.85 to 1.0 ns at the slow corner draw hold repair on every driven macro input.
     - none
     - No change, and the own macro-hold script keeps its check on every macro input.
     - ``scripts/macro_hold.tcl`` and sign-off timing, release 1.1 run E
   * - G10
     - The strips of 21.79 um between the two lanes of a column open only to the gap like the channels, and a sink placed there could be reached only around a macro, about 0.3 ns late.
     - serious
     - The floorplan hook already blocks each strip whole, so no cell is placed there, and the specification now says so.
       Run A's late net ran across lane 3's upper macro between channels 2 and 3, not into a strip.
     - the floorplan check and ``scripts/clock_regions.tcl``, which fails on any core sink outside the planned regions, release 1.1 run E
   * - H1
     - A 1 Mb/s frame with two PSDU bytes whose receive-off write reaches the PLCP one cycle after the last PSDU bit ended with trailer 0x13, but two to twelve cycles after it with 0x11, while the packet was still open and its last byte left in the same cycle in every case.
       The interface requires the aborted bit whenever receive is turned off during a frame packet.
     - serious
     - Receive turned off while the trailer waits now sets the aborted bit too (0a6124f), so the trailer is aborted whenever the write comes before it, and complete exactly when all P bytes left.
       The interface's section Receive enable states both bits.
     - ``+test=rx_off_last`` of the receiver bench, which fails on ea05a96 at offsets 1 to 3
   * - H2
     - The ring's clock is gated, so the read pointer's clear comes eight gated clocks after the release, and a lane whose gate closed before it sampled caught-up low keeps a high level in its synchronizer until receive is turned on again.
       The stated reason, that every lane has seen the level low by the clear, is then untrue, although no false flag follows, because the lane's enable rise restarts its three-cycle wait.
     - minor
     - The comment in the ring and the specification's section Pointer crossings give both cases (d8c944e).
     - ``make formal`` (read_pointer_clear) and ``+test=core_reset``
   * - H3
     - With ``branch_enable`` cleared and set again within two cycles, the reader keeps its chip history, so the first correlation after the clear reads chips written up to 2.4 us before it.
       The specification said that no position gains energy from chips before a clear.
     - minor
     - The specification now says that a clear drops every correlation in flight, which is what the RTL does.
     - ``+test=stale_branch_enable`` and ``+test=stale_reader_hold`` of the receiver bench
