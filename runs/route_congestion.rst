Congestion at global routing
============================

The first placement overflowed 29,992 tracks in a trial global route. We read the congestion map of each run by
region and counted the nets that cross each bank row, then changed the floorplan, the placement of the bank
registers and the router's layer adjustments until global routing came out within the real track count. All runs
start from the netlist of commit aabf346 at TAPS 10 and judge the layout at global routing, after the clock tree
and the repair that follows it.

Causes
------

The macros block met1 to met3 over their whole area and met4 over most of it, so every wire between the south and
the north runs in the spine or in the 30 um side margins, and every wire between the spine and a bank's pins runs
through a channel mouth.

- At a spine of 180 um, 716 nets crossed the middle of bank row 1 against about 450 usable vertical tracks. Most
  of them were the placer's own doing. It drew the replay controllers, the packer and the index registers down
  the whole spine towards the register file at the south end, so that the nets inside each of these units
  crossed several bank rows (66 for the zoom controller, 61 for the packer and 48 for the main controller).
- The tightest gcells lay at the bank corners beside the spine. Each bank had its south edge 1.3 to 5.2 um above
  a line of the 6.9 um routing grid, so its 68 port-0 pins stood in a gcell that the macro mostly blocked.
- With a wider spine the overflow moved to the channel mouths. There the placer had put the FIFO, the raster
  formatter, the acquisition input and parts of the resamplers into the channels, next to the request and capture
  registers, and their wires filled the mouths on met1 and met3.

Fixes
-----

- The spine is 363 um and the channels 108 um. The die grows from 1,628 by 2,462 um to 1,813 by 2,573 um.
- Every bank edge with pins lies 1.1 to 1.4 um past a line of the routing grid, so that its pins stand in the
  gcell outside the macro. Rows take a 10 nm grid for this, columns stay on the site grid.
- Each bank port's request and capture registers are held to a region in the strip beside its pin edge (port 0
  below the bank, port 1 above it). The router's placer keeps every other cell out of a region, so the channels
  hold only these registers, and the selection logic of each bank stands in the spine.
- Global routing leaves 30, 20, 10 and 10% of met1 to met4 to detailed routing, set in the hook ahead of global
  routing so that the placer does not read them.

Regions on the registers of whole units (replay controllers, scheduler and return path in the north half of the
spine, packer, FIFO and register file at their planned places) failed in the first routing run. Since the placer
keeps all other cells out of a region, the logic of those units stood outside, around the region, and the overflow
rose to 137,041 tracks. Those regions were removed.

Runs
----

Overflow is in tracks over the adjusted capacity at the end of global routing; WNS is the router's estimate at
ss after its repair. Hold met in every run after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Overflow
     - Tightest gcells
     - WNS (ns)
   * - place-1
     - spine 180 um, channels 70 um, layer adjustments 0.2
     - 29,992
     - 221% at the east mouth of channel 1
     - +0.176
   * - r1
     - spine 300 um, channels 87 um, pin edges on the routing grid, unit regions, adjustments 0.45, 0.35, 0.10, 0.10
     - 137,041 (failed)
     - 1572% beside bank 4
     -
   * - r2
     - unit regions removed
     - 7,311
     - 133% at the east mouth of channel 3
     - +0.34
   * - r3
     - spine 320 um, channels 101 um
     - 2,511
     - 119% at the west mouth of channel 1
     - +0.74
   * - r4
     - channels 108 um, adjustments 0.40 and 0.30 on met1 and met2
     - 4,195
     - 130% at the east mouth of channel 3 (raster formatter in the channel)
     - +0.79
   * - r5
     - placement density 0.65 (not kept)
     - 6,876
     - 129%, spine and channel 3
     - -0.16
   * - r6
     - density 0.50, bank register regions in the strips
     - 3,679
     - 109% in the spine beside bank row 1
     -
   * - r6b
     - same placement, met2 adjustment 0.20
     - 673
     - 111% at the west margin
     - +0.65
   * - r6c
     - same placement, met1 adjustment 0.30
     - 397
     - 111% in the spine beside bank row 1
     - +0.61
   * - r7
     - spine 363 um
     - 57
     - 108% where the spine meets the north band
     - +0.78

In r7 the 57 tracks lie on 48 gcell edges, one or two each, and every one of them still has free tracks. Horizontal
overflow at the channel mouths fell from 5,194 (r2) to 15, and vertical overflow in the spine from 21,878
(place-1) to 42. The densities of r7 are 7% in the south strip, 12 to 16% in the channels, 30% in the spine and
24% in the north band.

Report lines of r7::

    met1            428690        105940           24.71%             2 /  0 / 12
    met2            434010        162895           37.53%             0 /  3 / 39
    met3            327054         98576           30.14%             1 /  0 /  3
    met4            222658         56550           25.40%             0 /  1 /  3
    Total          1412412        423961           30.02%             3 /  4 / 57
    [INFO GRT-9011] Tightest area (759.0, 2070.0) (786.6, 2097.6) um: 108% of what detailed routing can fill

Unchecked here: detailed routing, which the sign-off run judges, and the placement of the units in the north band,
which still reach into the spine (the FIFO stands in the spine's north half rather than by the acquisition pins).
