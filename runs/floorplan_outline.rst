Outline runs for release 1.1
============================

Release 1.1 changes three things that the grid runs of ``runs/floorplan_topologies.rst`` held fixed: the met4
grid is sized from the drop budget (a strap pair in each margin and at each spine edge, none inside the spine or
over a bank's pin rows), the request buses and the return gather are spread along the bank columns (commit
5ed8f2e, return stages kept as units in commit 5ac65c7), and synthesis names every cell by its unit, so that
placement regions can hold whole units. These runs judge the spine floorplan with these changes at the goal's
outline and between it and release 1.0's 4.666 mm2.

Each run places the netlist through scan stitching, repair and detailed placement, times the placement at ss (ideal
clocks, scan flops and clock gates, 5% OCV, 0.4 ns uncertainty) and routes it globally without saving, on four
threads (``make place place-report``). Overflow is the global router's total over all layers. The runs marked
routed went on through the tree, global and detailed routing to GDS (``make layout``, six threads).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Sizes (um)
     - Die (mm2)
     - Change against the run before
     - Placed WNS at ss (ns)
     - Trial overflow
     - Tightest cells
   * - o1a
     - release 1.0's RTL, cells named by unit
     - margins 15, spine 180, channels 45, band 440
     - 3.720
     - sparse met4 grid, no unit regions
     - −5.242
     - 56,383
     - west margin at channel 2 (acquisition pins), 515%
   * - o1b
     - as o1a
     - margins 13, strip 47, band 428
     - 3.698
     - column path held to the band, index registers below and beside the index, acquisition pins in the strip
     - −0.375
     - 46,234
     - east margin beside bank 7, 488%
   * - o2a
     - 5ed8f2e
     - as o1b
     - 3.698
     - request buses and return chains
     - −1.391
     - 35,899
     - west margin beside bank 4, 573%
   * - o2b
     - 5ac65c7
     - as o1b
     - 3.698
     - return stages and port selection held to their strips
     - +0.068
     - 29,351
     - east margin beside bank 7, 653%
   * - o2c
     - 5ac65c7
     - as o1b
     - 3.698
     - stages and port selection in regions across the whole spine at each strip's mouth
     - −8.556
     - 51.6% of the die over capacity
     - west margin beside bank 4
   * - o2d
     - 5ac65c7
     - as o1b
     - 3.698
     - o2b with the FIFO and the register file in the south strip
     - detailed placement failed, strip at 98.6%
     -
     -
   * - o2e
     - 5ac65c7
     - as o1b
     - 3.694
     - o2b, raster pins 35 um above the band's bottom, acquisition pins 100 um up the west edge
     - −1.021
     - 23,283
     - spine beside bank 4, 434%
   * - o2f
     - 5ac65c7
     - as o1b
     - 3.694
     - o2e without port buffers
     - −0.256
     - 28,493
     - west mouth of channel 3, 476%
   * - o7
     - 5ac65c7
     - as o1b
     - 3.694
     - o2f with mouth regions of 50 um at each spine edge
     - +0.005
     - 35,588
     - west margin beside bank 4, 394%
   * - o3a
     - 5ac65c7
     - margins 20, spine 260, channels 65
     - 4.022
     - as o2b
     - −0.101
     - 12,297
     - north-east corner at the raster pins, 1,251%
   * - o4a
     - 5ac65c7
     - margins 25, spine 300, channels 80
     - 4.204
     - as o2e
     - +0.058
     - 7,577
     - north-east corner, 1,293%
   * - o4b
     - 5ac65c7
     - as o4a
     - 4.204
     - without port buffers
     - +0.118
     - 5,377
     - west mouth of channel 3, 158%
   * - o5
     - 5ac65c7
     - o4a with band 448
     - 4.242
     - as o4b
     - −0.508
     - 3,734
     - north-east corner, 306%; the full flow's global route stopped with 1,195 nets across the east column's
       spine edge against 974 tracks
   * - o6 (routed)
     - 5ac65c7
     - as o5
     - 4.242
     - mouth regions of 60 um at each spine edge, raster pins 40 um higher
     - −1.847
     - 90
     - north-east corner, 114%; detailed routing 0 violations, WNS +0.77 ns after repair
   * - o8 (routed)
     - 5ac65c7
     - margins 20, spine 260, channels 65, band 448
     - 4.055
     - as o6
     - +0.708
     - 1,558
     - north-east corner, 135%; detailed routing 0 violations, WNS +0.08 ns after repair
   * - o9 (routed)
     - 5ac65c7
     - margins 18, spine 230, channels 58, band 448
     - 3.936
     - as o6
     - +0.708
     - 2,089
     - detailed routing 0 violations, WNS +0.68 ns after repair; sign-off slack, clocks and IR pass (drop 0.35%),
       electrical fails on 28 ports without a buffer (fixed, see below)
   * - o10 (routed)
     - 5ac65c7
     - margins 16, spine 205, channels 52, band 448
     - 3.830
     - as o6; the first attempt stopped in the tree's skew trim on a leaf driven by a clock gate (fixed, see below)
     - not reported
     - 92 after the full flow's global route
     - detailed routing 0 violations, WNS +0.07 ns after repair; sign-off slack passes, electrical fails on 5 pins
       over the slew limit (1.025 ns on one spine net) and 27 ports without a buffer
   * - o11
     - 5ac65c7
     - margins 14, spine 190, channels 48, band 448
     - 3.777
     - as o10
     - not reported
     - 156 after the full flow's global route
     - detailed routing had 1,603 violations at its sixth iteration when the outline was fixed at o10's; its make
       was stopped, but the router carried on and reached 0 violations after 20 minutes, which was read only after
       release 1.1's runs had started. o11 was not finished or signed off.
   * - o12 (routed, sign-off)
     - 059ae34 with the sizes of o11
     - margins 14, spine 190, channels 48, band 448
     - 3.777
     - release 1.1's scripts; a clean ``make signoff`` in a scratch clone, with the east feed points moved to the new
       die edge
     - +0.373 (sign-off, func ss)
     - not reported
     - detailed routing 0 violations; the sign-off passed every check but electrical (51 pins over the slew limit at
       ss, up to 2.172 ns on nets of the antenna repair's buffers and diodes) and the record; drop 0.488%, hold +0.073
       ns, cell area 0.427 mm2

Cause
-----

- At the goal's outline the spine is 180 um and the channels 45 um. The spine then holds the replay controllers, the
  scheduler, the packer, the FIFO, the register file and the buffers that repair puts between regions, about
  0.14 mm2 of cells in 0.24 mm2, and the request buses, the return chains and the configuration nets run through
  it. Every 3.7 mm2 run overflowed in the spine beside banks 2 to 5 and at the channels' mouths.
- A channel's mouth carries what its bank slices exchange with the spine. With the port selection and the return
  stage inside the strip, the request buses (152 nets) and the chain (70 nets each way) enter every channel; with
  both held in the spine at the mouth (o6 and after), only the selected requests and the captured words do. At
  3.7 mm2 the mouth regions left the spine's other units too little room (o7, o2c).
- The north-east corner overflowed where the raster pins met bank 7's corner. Port buffers from the flow's own
  step join no region and stood in the east margin beside bank 7; the raster pins now start 75 um above the band's
  bottom and the hook ahead of global placement puts each port buffer into the region of the logic it serves.
- Overflow fell by about a third for each 0.1 mm2 of die. o10's 3.830 mm2 was the least die that had routed with no
  violation when the outline was fixed, and is the outline of release 1.1. o11's 3.777 mm2 routed too, later, and
  its sign-off (o12) missed only the slew limit on the antenna repair's nets, so it is the next step toward the
  goal.

Pictures
--------

Placement and trial-route overflow (red east-west, green north-south) of o1b (release 1.0's logic at 3.698 mm2), o7
(release 1.1's logic at 3.694 mm2), o6 (4.242 mm2, the first run that routed) and o8 (4.055 mm2), and the overflow of
o4a (4.204 mm2, the raster pins' corner). They come from ``flow/picture.tcl`` and ``flow/congestion_map.py`` on the
trial databases. ``doc/layout.png`` now shows the latest routed layout, not release 1.1's.

.. image:: pictures/outline_o1b_placed.png
   :width: 240
.. image:: pictures/outline_o1b_congestion.png
   :width: 240
.. image:: pictures/outline_o7_placed.png
   :width: 240
.. image:: pictures/outline_o7_congestion.png
   :width: 240
.. image:: pictures/outline_o6_placed.png
   :width: 240
.. image:: pictures/outline_o6_congestion.png
   :width: 240
.. image:: pictures/outline_o8_placed.png
   :width: 240
.. image:: pictures/outline_o8_congestion.png
   :width: 240
.. image:: pictures/outline_o4a_congestion.png
   :width: 240

What changed in the scripts
---------------------------

- ``flow/pdn.tcl``: met4 straps in pairs at the margins and spine edges only. The drop of o6 and o9, fed at the met5
  strap ends, was 0.35% (6.4 mV) on each rail, against the block's share of 0.5% and the limit of 3%.
- ``flow/regions.tcl``: regions for the column path in the band, for the return stages and port selection at each
  strip's mouth, and for the index's registers below and beside the index.
- ``flow/detail_place_pre.tcl``: cells that repair adds join the region they stand in before legalisation.
- ``flow/global_place_pre.tcl`` and ``flow/global_place_post.tcl``: port buffers join the region of their logic,
  and are held through the flow's buffer removal ahead of global placement. In o9 and o10 the flow had removed the
  input ports' buffers, and the sign-off's electrical check failed on them.
- ``flow/route_post.tcl``: a core_clk leaf driven by a clock gate is left alone (o10 stopped on one).

Not done
--------

- No run reached zero overflow at 3.7 mm2. The goal ``die_area_um2`` and the layout check's utilization stay in
  ``signoff/pending`` with the figures of the release run and this cause.
- Using port 0 alone was not tried. The counts show the spine, not the banks' north and east edges, limiting the
  outline.
