First placement on the designed floorplan
=========================================

The first flow run took the RTL of commit 08155fd at TAPS 8 (21,357 cells after synthesis) through the floorplan,
the power grid, taps, the scan flop swap, global placement with chain stitching by location, and detailed placement,
at 12.5 ns from the start. Timing is read at ss with ideal clocks, scan flops, clock gates, 5% OCV and 0.4 ns of
setup uncertainty.

Floorplan
---------

The die is 1,628.08 by 2,461.60 um (core 1,605.86 by 2,439.84 um, aspect 1.52). This is the smallest core that the
macro plan allows: two columns of four banks round a 178.94 um spine, channels of 70.34 um, a south strip of
70.72 um, a north band of 491.94 um and side margins of 30.36 um. Cells take 27.6% of the 1.270 mm2 left by the
macros, halos and keep-out, against the 45% of the specification, because the block has fewer cells than planned.

Timing (R3)
-----------

Setup WNS is +0.176 ns and TNS 0 at ss, and hold WNS +0.132 ns at ff. The worst paths end in the resampler's
product registers (``u_columns.channel[3].u_resampler.products[17]``, +0.18 ns) and in the replay controller's
set-up registers (``u_replay_zoom.to_high[11]``, +0.42 ns).

The grant paths to the bank request registers carry the arbitration and the wire to the bank. The worst address path,
``u_core_reset.stage[1]`` to ``u_bank6.p1_addr[3]``, arrives at 9.53 ns with +2.25 ns of slack, and the worst request
register of all is ``u_bank4.p0_wdata[18]`` with +1.77 ns. The capture registers beside the dout rows have +2.7 ns or
more.

Density and congestion (R5)
---------------------------

.. list-table::
   :header-rows: 1

   * - South strip
     - Channel 1
     - Channel 2
     - Channel 3
     - Spine
     - North band
   * - 7.9%
     - 26.8%
     - 22.7%
     - 22.6%
     - 44.3%
     - 29.2%

No region passes the 60% of the plan. Global routing at this stage uses 36% of the tracks (380,096 of 1,057,163),
but 29,992 tracks overflow and 10.4% of the die is above capacity. The worst spot is 221% at (925, 566), the east
mouth of channel 1, and the lower half of the spine is the hot area. The spine carries the write data and rows to
every bank, the gather of sixteen ports into two streams, and the clock trunks.

Experiments
-----------

Each row changed one thing against the run before it (older RTL for the first five rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Density
     - Chain order
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Die above 100%
   * - first
     - 180
     - 0.50
     - stripes
     - +0.185
     - +0.124
     - 39,993
     - 15%
   * - spread
     - 180
     - 0.35
     - stripes
     - +0.185
     - +0.047
     - 58,647
     - 22%
   * - dense
     - 180
     - 0.65
     - Hilbert
     - -0.042
     - +0.053
     - 29,660
     - 12.6%
   * - hilbert50
     - 180
     - 0.50
     - Hilbert
     - +0.327
     - +0.048
     - 23,127
     - 8.6%
   * - mouth blockages
     - 180
     - 0.50
     - Hilbert
     - +0.082
     - +0.091
     - 27,301
     - 10.1%
   * - spine 220
     - 220
     - 0.50
     - Hilbert
     - +0.152
     - +0.120
     - 14,805
     - 7.6%
   * - spine 260
     - 260
     - 0.50
     - Hilbert
     - +0.222
     - +0.048
     - 5,978
     - 3.3%

Ordering each chain along a Hilbert curve cut the scan wiring from 170 to 112 mm and the overflow by about 40%.
Spreading the cells made congestion worse, since they then filled the channels' mouths. Widening the spine is the
one change that removes most of the overflow, so the spine width is the first item for the routing runs.

In the first run the FIFO data exception was lost when the flops were swapped (WNS -6.73 ns), because the swap
renames the registers that the SDC names. The flow now reads the SDC again after the swap.

Not checked here: clock trees, routing, IR drop and every sign-off check after placement.
