Floorplan topologies for the 3.7 mm2 outline
============================================

The specification asks for about 45% utilization of the area left by the macros, halos and keep-out, at about 1.5:1.
With the cell area of signoff-5 (0.415 mm2) that is a core near 3.57 mm2 and a die under 3.7 mm2, against the
4.666 mm2 of the spine floorplan. The macros alone take 2.47 mm2, so the core keeps under 1 mm2 for cells and
wires, half of what the spine floorplan has. We tried three topologies that fit 1.5:1 and judged each by a trial
global route of its placement.

The runs place the netlist of commit 13be290 (TAPS 10, RTL unchanged since 624a149) with the floorplan scripts of
commit 731e0d5 and the lane and channel sizes in the table, through scan stitching, repair and detailed
placement, then time the placement at ss (ideal clocks, scan flops and clock gates, 5% OCV, 0.4 ns uncertainty)
and route it globally without saving, with 20% of every layer left to detailed routing (``make place
place-report``, four threads). Overflow is the router's total over all layers; for the spine floorplan the same
trial route gave 187 tracks (the CI run of 13be290), and the full flow's global route after the tree gave 99.

Topologies
----------

Every one of them is a grid of three rows of three macros, because three banks side by side (2,049 um) are as wide
as a 1.5:1 die of 3.7 mm2 allows, and two rows hold only seven banks once the index and the keep-out share the
north-east corner. Banks 0 to 2 form the south row, 3 to 5 the middle and 6, 7 and the index the north row. The
south and middle rows are mirrored about their width, so that the outer lanes hold only port-1 edges. The index
stands west of the keep-out with a 15 um gap for its two east pins, which leaves a 100 um margin east of the
south and middle rows for the raster pins.

1. Lanes and channels. Four lanes between and beside the rows, two equal channels between the columns, a 20 um west
   margin. Each bank port's registers are held to a 20 um strip along its pin edge.
2. Abutted columns. The columns stand 20 um apart, which frees the channels' area for two wide lanes of 165 um
   between the rows.
3. Grid with a spine. One channel, between the middle and east columns, is widened to a spine of 240 to 300 um
   for the return path, the resamplers and the raster formatter; the other channel is 85 to 120 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Topology and sizes (lanes from the south; channels from the west; um)
     - Die (mm2)
     - Utilization at placement
     - Placed WNS at ss (ns)
     - Trial overflow
     - Tightest region
   * - spine (13be290)
     - two columns round a 363 um spine, channels 105 um, north band 490 um
     - 4.666
     - 21.6% (routed)
     - −0.210
     - 187
     - spine beside bank row 1
   * - grid1
     - 1: lanes 60, 95, 95, 45; channels 85, 85
     - 3.758
     - 42.0%
     - −0.299
     - 107,937
     - lane 1 and lane 2, east-west
   * - gch
     - 1: lanes 60, 95, 95, 45; channels 110, 110
     - 3.824
     - 37.8%
     - −0.278
     - 72,232
     - lane 1, and channel 1 beside the middle row
   * - gchd
     - 1: as gch, placement density 0.65 in place of 0.50
     - 3.824
     - 38.5%
     - −0.224
     - 92,056
     - channel 2 at 60.7% density
   * - gw
     - 1: lanes 60, 130, 130, 50; channels 110, 110
     - 4.001
     - 34.4%
     - −0.611
     - 112,440
     - lane 1 and the channels beside the middle row
   * - gab
     - 2: lanes 70, 165, 165, 60; columns 20 apart
     - 3.899
     - 36.6%
     - −1.259
     - 105,789
     - north-south everywhere (met2 and met4)
   * - gsp1
     - 3: lanes 60, 95, 95, 45; spine 300 west of the middle column, channel 85
     - 4.097
     - 31.8%
     - −0.427
     - 63,654
     - lane 1 east of the spine
   * - gsp2
     - 3: lanes 60, 95, 95, 45; channel 85, spine 300 east of the middle column
     - 4.097
     - 29.1%
     - −0.160
     - 33,707
     - lane 1 above bank 1
   * - gsp4
     - 3: lanes 60, 150, 130, 45; channel 120, spine 240
     - 4.283
     - 27.1%
     - −0.319
     - 29,850
     - lane 1 above bank 1
   * - gsp3
     - 3: lanes 60, 140, 120, 45; channel 120, spine 300
     - 4.316
     - 25.8%
     - −0.116
     - 20,397
     - lane 1 between channel 1 and the spine

Report lines of gsp3, the best of the grids::

    Total          1287932        501707           38.95%             9 / 10 / 20397
    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 315% near (690.0, 634.8) um.

Cause
-----

- The macros block met1 to met3 and 97.8% of met4, so every signal runs in the lanes and channels, and their
  tracks scale with the free area. At 45% the grid has 0.87 to 0.92 million tracks of capacity against 1.41 million
  in the spine floorplan, while the demand stays between 0.47 and 0.68 million.
- The return path gathers 576 nets from the eight banks, and the scheduler sends 206 request nets to all of them
  (``flow/net_classes.py``). A grid has no place where these meet except a lane or a channel of 85 to 165 um. In
  every grid run the placer put the scheduler and the return path at the crossing of channel 1 with lane 1, and
  the lane between that crossing and the resamplers overflowed (pictures below).
- Without a wide region, the placer spread the resamplers, the FIFO and the replay controllers along the lanes
  over 1,000 to 1,600 um each, and the index's registers 1,000 um from the index. Their own nets then crossed the
  whole die. A spine of 300 um kept the resamplers together and halved the overflow, but the lane that feeds the
  spine still carried the gather of four banks and overflowed by a quarter of its tracks.
- Widening the lanes and channels to the overflow's ratio (gsp3 from gsp2) took the die to 4.3 mm2 and still left
  20,397 tracks over, a hundred times the spine floorplan's figure. Extrapolated, a routable grid needs about the
  spine floorplan's area.

Pictures
--------

Placement and trial-route overflow (red east-west, green north-south) of gch, gab and gsp3. The pictures come from
``flow/picture.tcl`` and ``flow/congestion_map.py`` on the trial databases.

.. image:: pictures/grid_channels_placed.png
   :width: 320
.. image:: pictures/grid_channels_congestion.png
   :width: 320
.. image:: pictures/grid_abutted_placed.png
   :width: 320
.. image:: pictures/grid_abutted_congestion.png
   :width: 320
.. image:: pictures/grid_spine_placed.png
   :width: 320
.. image:: pictures/grid_spine_congestion.png
   :width: 320

Outcome
-------

None of the three topologies routes near 3.7 mm2, and the best grid at 4.3 mm2 overflows by 20,397 tracks, so the
spine floorplan at 4.666 mm2 stands as the best routable outline. ``die_area_um2`` and ``layout-utilization`` stay in
``signoff/pending`` with these figures. What was not tried: hierarchical synthesis, which would let whole units be
held to regions (the flat netlist names only registers, and regions on registers alone failed in the congestion
runs), and a change of the return path into a tree of local multiplexers, which is an RTL change after the freeze.
