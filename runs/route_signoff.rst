Routed layout and the first sign-off runs
=========================================

Two clean rebuilds (``make signoff``) took the RTL at TAPS 10 (commit aabf346 for signoff-1, df251bd for
signoff-2 and the trials after it) through the floorplan of the congestion runs (spine 363 um, channels 108 um, bank register strips) to a routed GDS, and ran the sign-off whole,
then the project's own checks. The first (signoff-1) showed four layout faults, and the second (signoff-2) carries
the fixes for three of them. Figures marked ss rest on the SRAMs' typical views with a 10% derate and are
estimates.

Clock trees
-----------

core_clk and axi_clk enter at the south end of the spine. The axi_clk tree has far fewer sinks, so the hook after
the tree puts clock buffers between the axi_clk port and its tree until both mean register latencies agree at the
slow corner (13 buffers in signoff-2). The SDC is then read again, so that the port budgets count from the built
trees, and setup and hold are repaired at both corners with plain buffers. The SRAM clock pins stay on the register
tree, and each macro's pins lie within 0.27 ns of the mean latency of the registers at its pins.

.. list-table:: Mean register latency in the extracted layout of signoff-1 (ns)
   :header-rows: 1

   * - Corner
     - core_clk
     - axi_clk
     - acq_clk
     - core_clk skew
   * - ss
     - 3.246
     - 3.342
     - 2.384
     - 0.966
   * - ff
     - 1.282
     - 1.233
     - 0.911
     - 0.322

Faults of signoff-1 and their fixes
-----------------------------------

- 332 SRAM dout pins drove more than their 27.56 fF (worst ``u_bank3.u_macro/dout0[16]``, 74.6 fF). The strip
  regions let the placer put a capture register anywhere in its strip, up to 400 um from its pin, and the repair's
  buffers, which belong to no region, were legalised out of the strip to the spine's edge. The cells on each dout
  net are now moved to their pin ahead of the repair after placement and join the strip's region. signoff-2 has no
  pin over its limit.
- 5 pins broke the SDC's 0.75 ns slew limit on long nets in the spine (1.39 ns at ss). The repairs now leave 50%
  of the slew limit and 30% of the load limit in hand. signoff-2 still has 8 pins over at ss.
- 31 register clock pins were over 150 ps at the typical corner (172 ps). The tree now aims at 200 ps at the slow
  corner and at a skew of 0.4 ns. signoff-2 has 17 pins over, at 152 ps.
- Eight AXI inputs are unread (address bits 1:0, data bits 31:28). The interface description ignores the low
  address bits and no register has a bit above 27, so they are listed with that reason.

A third trial (r9) moved the leaf buffers of the strips' registers into the strips after the tree. The clock pins
then reached 254 ps and one port register 1.26 ns of skew, so that step was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup WNS, func ss / tt / ff (ns)
     - +0.811 / +3.690 / +4.221
     - +0.927 / +4.064 / +4.618
   * - Setup WNS, shift ss / tt / ff (ns)
     - +4.212 / +8.278 / +9.932
     - +4.067 / +8.277 / +9.960
   * - Hold WNS, func ss / tt / ff (ns)
     - +0.292 / +0.146 / +0.064
     - +0.373 / +0.153 / +0.067
   * - Hold and removal WNS, shift ss / tt / ff (ns)
     - +0.292 / +0.146 / +0.064
     - -0.095 / -0.011 / +0.004
   * - Setup TNS, every mode and corner (ns)
     - 0
     - 0
   * - Hold-buffer area
     - 0.26% of 0.406 mm2
     - 0.35% of 0.421 mm2
   * - Global-route overflow (tracks over the adjusted capacity)
     - 57
     - 166
   * - Router violations
     - 0
     - 0
   * - SRAM dout pins over 27.56 fF
     - 332
     - 0
   * - Slew over 0.75 ns (pins at ss)
     - 5
     - 8
   * - Clock pins over 150 ps at tt
     - 31
     - 17
   * - Static IR drop
     - 0.047% (0.85 mV)
     - 0.047% (0.85 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Verdict
     - FAIL: mutants, structure, clocks, electrical, record
     - FAIL: mutants, slack, clocks, electrical

Both runs: die 1,813.46 by 2,573.12 um (4.666 mm2), core 1,791.24 by 2,551.36 um, utilization 21% of the area left
by macros, halos and the keep-out, and 2.94 mm of signal wire on met1 to met4.

Sign-off report lines of signoff-2::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 8 pins over; worst u_bank2.u_macro/din0[22] 1.447 ns (at most 0.75)
    FAIL  slack        46 of 48 items passed
            fail removal/shift/ss_100C_1v60: -0.094924 ns (at least 0), core_rst_n to
            u_regfile.stall_toggle$_DFFE_PP0P_/RESET_B; 7 of 1675 endpoints miss, by 0.5118 ns in all
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 152.12 ps (at most 150), u_bank0.p1_capture[22]$_DFF_P_/CLK; 17 of 6785 pins over
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed

Own checks of signoff-2
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold-buffer area
     - pass, 281 cells, 1,464 um2, 0.35% of the cell area
   * - Disallowed cells in the routed netlist
     - pass, none among 38,422 instances
   * - Floorplan, pins, layers and chains on the final layout
     - fail, 68,219 metal fill shapes inside the keep-out; all else passes
   * - Clock skew and insertion delay
     - fail, core_clk skew 0.561 ns at ss (limit 0.5); axi_clk 0.315 ns after core_clk at ss (limit 0.2); u_bank6
       and u_index clocked 0.25 ns before their registers at ss (limit 0.2); every figure at ff passes
   * - Scan shift through every chain, placed and routed netlists
     - pass (signoff-1 and the placed netlist of signoff-2); routed netlist of signoff-2: see the table of runs
   * - Four-state run from reset, synthesized and routed netlists
     - pass (signoff-1 and the synthesized netlist of signoff-2); routed netlist of signoff-2: see the table of runs

The 13 clock buffers ahead of the axi_clk tree balance the two trees on the router's placement estimate to 0.03 ns,
but the extracted layout shows 0.315 ns at ss, so the chain wants balancing on extracted parasitics.

After signoff-2
---------------

- The fill step does not heed the keep-out's obstructions. A hook after it removes every fill shape that reaches
  into the square. On trial layout r9 it removed 68,219 shapes and the layout check then passed.
- Trial r10 also moved each request register that drives a south or north pin alone to its pin, and repaired hold
  against the shift constraints after the tree. The slew misses fell to 6 pins at 0.812 ns (the reset net in the
  spine), but 2 dout pins rose to 31 fF, 336 clock pins rose above 150 ps (448 ps), and the removal misses stayed
  (3 endpoints, -0.057 ns at ss), because the repair after the tree does not see them. Neither change was kept.

Unchecked: the layout with the fill hook has not had a whole sign-off run.
