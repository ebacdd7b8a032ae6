Index strip and the axi_clk balance
===================================

The floorplan review found the index's request and capture registers in the spine, up to 2,128 um from the index,
each capture behind four to six inverters (design review R24). We held them to a 20 um strip below the index's
port-0 edge, as the bank ports' registers are held, and rebuilt the layout from the netlist of commit 8ce20d6.
Both runs were judged by the sign-off's placement, grid, macros, antenna, parasitics, electrical, corners, slack,
clocks, routing and ir checks and by the own clock check; DRC, LVS and the function checks were not run on them.

idx-1 passed every sign-off check it ran, and its ss setup slack rose from +0.863 to +1.055 ns, but the own clock
check failed::

    FAIL insertion axi_clk against core_clk slow: +0.223 ns (limit 0.2 ns)
    PASS SRAM u_index.u_macro slow: clock pins 3.133 to 3.232 ns, 75 registers at its pins 3.155 to 3.279 ns

The buffers ahead of the axi_clk tree stop as soon as the estimate after the tree puts axi_clk within 0.08 ns of
core_clk, and in idx-1 the twelfth buffer left it 0.026 ns late. The repair after the tree then added 0.087 ns
to the axi tree against core_clk, and routing 0.11 ns more; in signoff-6 the two together had added 0.08 ns. The
buffers now stop with axi_clk about 0.1 ns early, within half a step of 0.16 ns (``flow/cts_post.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6
     - idx-1
     - idx-2
   * - Setup WNS, func ss (ns)
     - +0.863
     - +1.055
     - +0.859
   * - Hold WNS, ff (ns)
     - +0.111
     - +0.097
     - +0.104
   * - axi_clk against core_clk, ss (ns)
     - +0.031
     - +0.223 (fail)
     - −0.003
   * - Index registers at the index's clock pins
     - 5
     - 75
     - 75
   * - Hold buffers
     - 428 cells, 0.47%
     -
     - 301 cells, 0.40%
   * - Global route overflow (tracks)
     - 99
     - 108
     - 83
   * - Static IR drop, edge feeds
     -
     - 0.124%
     - 0.124%
