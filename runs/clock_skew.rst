Clock skew after the reset fix
==============================

The clock-gate reset fix (commit 7ab8bd1) changed the enables of 33 clock gates, and the clock tree built on the
new netlist came out with a wider spread. signoff-7 (commit e3c0b01) and signoff-8 (commit e46c4e9) both ended in
SIGNOFF OPEN with only the die-area goal open, but the own clock check failed::

    core_clk  slow   6006 pins, latency 3.412 to 3.995 ns, mean 3.716 ns, skew 0.583 ns
    FAIL skew core_clk slow: 0.583 ns (limit 0.5 ns)

The registers' latencies in the extracted layout showed twelve leaf nets far ahead of the rest, all on request and
capture registers of banks 3, 5 and 7 (110 registers, 3.41 to 3.50 ns), and 89 registers in the spine at the other
end (3.90 to 4.00 ns). The estimate after the tree, on placement parasitics, put every leaf within 0.07 ns of the
mean, so a repair at that stage found nothing (skew-1). The estimate after global routing put exactly these twelve
leaves 0.21 to 0.26 ns below the mean, with a gap of 0.035 ns to the next.

The hook after global routing now puts a buffer ahead of each leaf whose mean latency lies more than 0.18 ns below
the registers' mean at the slow corner, and routes the changed nets again (``flow/route_post.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Leaves delayed
     - core_clk skew, ss (ns)
     - Clock pin slew, tt
   * - signoff-7
     - none
     - 0
     - 0.583 (fail)
     - 133 ps (signoff-8)
   * - skew-1
     - buffer ahead of leaves 0.2 ns early, after the tree
     - 0
     - 0.583 (fail)
     -
   * - skew-2
     - the same after global routing, clkbuf_2
     - 10
     - 0.529 (fail)
     -
   * - skew-3
     - limit 0.18 ns, clkbuf_2
     - 12
     - 0.479
     - 237 ps on 100 pins (fail)
   * - skew-4
     - limit 0.18 ns, a copy of the leaf's driver
     - 12
     - 0.478
     - within 150 ps

In skew-3 the small buffer drove the leaf's whole wire and broke the sign-off's 150 ps limit at the typical
corner; a copy of the leaf's own driver keeps its slew. skew-4 passed the sign-off's placement, grid, macros,
antenna, parasitics, corners, electrical, slack, clocks, routing and ir checks and the own clock check, with setup
WNS +1.075 ns at ss and hold WNS +0.088 ns at ff. The trial runs rebuilt the layout from global routing in a copy
of the tree; the whole run on the committed scripts is the release run.
