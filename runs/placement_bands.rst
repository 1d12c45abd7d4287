Placement bands and timing-driven placement
===========================================

The region density check of the clean rebuild failed because the placer mixes the branches.
At global placement of the seventh pass (commit 73a2f20, no guidance), only 11.2% of the gap's planned units lay in the gap, 39.6% of the west band's and 43.8% of the east band's.
Four ways of holding each unit in its planned band were tried at global placement on that commit's netlist, with 4 threads, on a floorplan of the same netlist with the earlier growth allowance of 18% (die 2673.60 x 1784.16 um, against 2735.04 x 1821.96 um in the seventh pass).
The units were assigned to bands by instance name for flops and named cells, and by a breadth-first search over signal nets of up to 33 pins for the unnamed cells that synthesis leaves, which gave 14,482 cells to the gap, 29,830 to the band above the gap, 23,080 to the west band and 19,407 to the east band.
The scripts of these attempts were not kept in the flow.

Hard regions
------------

Each band became an OpenROAD region (``odb::dbRegion_create``, ``dbGroup_create``) for global placement.
The placer counts every fixed instance, the eight macros among them, against the free area of each region, whether the macro lies inside it or not, and stopped:

.. code-block:: text

   [INFO GPL-0014] Region name: band_above_gap.
   [INFO GPL-0015] Region area:                1240589.761 um^2
   [INFO GPL-0017] Fixed instances area:       856324.224 um^2
   [INFO GPL-0018] Movable instances area:     614703.556 um^2
   [INFO GPL-0019] Utilization:                   159.968 %
   [ERROR GPL-0301] Utilization 159.968 % exceeds 100%.

With regions for the gap and the two side bands only, whose free areas came out negative and so passed that test, the placer diverged after about 580 iterations:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Start positions
---------------

Every assigned cell started at a random point of its band, and global placement ran without its own initial placement (``-skip_initial_place``, with the stock ``-force_center_initial_place`` taken off).
The placer then spread every band to one density again.

.. list-table::
   :header-rows: 1

   * - Region
     - Planned units inside, no guidance
     - Planned units inside, start positions
   * - gap
     - 11.2%
     - 50.4%
   * - band above the gap
     - 65.8%
     - 65.9%
   * - band above the west column
     - 39.6%
     - 62.3%
   * - band above the east column
     - 43.8%
     - 68.6%

Start positions and cells moved back
------------------------------------

After the guided global placement, each of the 29,757 cells left outside its band was moved to a random point within 60 um of the band's nearest edge, and the flow's repair and legalization followed.
Every band then held 99.5 to 100% of its planned units, but the placement was far worse:

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - No guidance (seventh pass)
     - Bands enforced
   * - HPWL
     - 4.39 m
     - 10.69 m
   * - Setup WNS, ideal clocks, placement parasitics
     - -2.50 ns
     - -24.28 ns
   * - Failing endpoints
     - 385
     - 2,488
   * - Band densities (gap, above gap, west, east), before repair
     -
     - 34.0%, 44.7%, 54.7%, 47.3%

The bands of the plan cut through the design's connectivity, which the placer's wirelength follows, so the flow keeps the unguided placement.
The region density check stays open with this cause (signoff/pending).

Timing-driven placement
-----------------------

The same placement stage ran on the seventh pass's own floorplan (commit 73a2f20, 4 threads) with ``GPL_TIMING_DRIVEN`` = 1 and the shared tie cells of the next commit.
The stock step first removes every buffer (12,536 from the early fanout repair), then global placement runs two timing-driven rounds with the resizer's repair inside them (+5.13% area in its own count).

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -5.6818e-09
   [INFO GPL-1013] Total timing-driven delta area: 82000.12 (+5.13%)
   [INFO FLW-0938] 4175 tie cells removed, their loads share a neighbour's
   [INFO FLW-0921] 12 scan chains stitched

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Seventh pass (not timing-driven)
     - Timing-driven
   * - HPWL
     - 4.39 m
     - 3.56 m
   * - Setup WNS, ideal clocks, placement parasitics
     - -2.50 ns
     - -0.62 ns
   * - Setup TNS
     - -184.4 ns
     - -35.4 ns
   * - Failing endpoints
     - 385
     - 175
   * - Standard-cell area
     - 1.688 mm2
     - 1.547 mm2

Timing-driven placement is used from the eighth pass on, and the early fanout repair after scan insertion is dropped, since the stock step removes its buffers before placement.
