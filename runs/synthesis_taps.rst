Synthesis cell counts and the choice of TAPS
============================================

We synthesized the whole block at the first full RTL (commit df3ac23, with the default TAPS of the synthesis script
changed per run) on the slow Liberty and the approved cell list, keeping the module boundaries for the count. The
counts exclude the nine macros and are before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Each resampler
     - Resamplers together
   * - 6
     - 19,915
     - about 2,080
     - about 8,300
   * - 8
     - 22,055
     - 2,602 to 2,635
     - 10,470
   * - 10
     - 24,270
     - 3,130 to 3,165
     - 12,619

Largest units at TAPS 10: the replay controllers (1,494 and 1,500), the FIFO (1,186), the raster formatter (1,169),
the packer (1,096), the register file (1,029) and the return path (897). Each bank slice holds 231 to 241 cells.

TAPS 10 brings the block nearest the planned 38,000 cells, so it is the default of the RTL and of the synthesis
script. The block stays about 14,000 cells short of that figure. We add no logic to reach a size, so the outline is set
by the macros rather than by utilization (see the first placement's record). The flat synthesis at TAPS 10 gives
23,542 cells, 6,785 of them registers, and its own estimate meets 12.5 ns.
