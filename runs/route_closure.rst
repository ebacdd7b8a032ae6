Closing the routed layout
=========================

signoff-3 rebuilt the layout of signoff-2 from a clean build folder and gave the same figures: setup +0.927 ns at
func ss, eight pins over the 0.75 ns slew limit, removal misses from core_rst_n in shift, 17 clock pins over
150 ps at tt, and the own clock check failing on core skew, axi_clk insertion and two SRAMs. Its exceptions check
failed as well, but only because the constraints file was edited for a trial while the run read it, so that run
counts for nothing but the figures above. We then took five trial layouts (t1 to t5), each through the whole flow
to GDS (about six minutes on eight threads) and judged by the sign-off's slack, electrical and clocks groups and by
our own clock check.

Causes
------

- The worst slew pin, ``u_bank2.u_macro/din0[22]`` at 1.447 ns, was driven by a hold buffer (clkbuf_1) over a
  long wire that no repair saw after routing. The next four, at 1.175 ns, lay on the net that selects the reset
  synchronisers' test bypass (``_19265_``, an inv_2). Case analysis holds test_mode at 0 in the flow, and the repair
  sees no slew on a constant net, though the sign-off measures it.
- In shift, test_mode takes core_rst_n straight to the registers' clears. The register file's clock arrives at
  4.10 ns at ss, behind the tree's chain of axi_clk delay buffers, while the port's budget counts from the mean core
  register at 3.38 ns, and the flop asks 0.716 ns of removal. The flow timed the functional mode only.
- Every leaf buffer of the bank strips' registers stood outside its strip, at the spine's edge (x of 725 or
  1,080 um) or at the die's edge, up to 450 um from its registers. The strips are placement regions, and the
  legaliser keeps every cell that is not a member out of them, the tree's new buffers too.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t1
     - test_mode left free in the flow's constraints
     - stopped: test_mode's input delay then counted into acq_clk, -10.5 ns at a FIFO clock gate; the run also read
       a constraints file edited during it
   * - t2
     - test_mode free with a crossing bound, reset input delays for the bypass, tree slew 0.16 ns, repair on
       extracted wires after detailed routing
     - slew and removal cleared, but the flow then timed paths from core_rst_n through the bypass into logic that
       no mode has, setup fell to +0.03 ns, and an antenna load buffer put on a clock net at the die's edge broke
       311 slew limits
   * - t3
     - constraints as before; test_mode's case lifted for the repair after placement only; hold repaired under the
       shift constraints after the tree; repair on extracted wires; tree slew 0.16 ns
     - slew and removal cleared; one dout pin at 34.4 fF (a repair buffer 220 um from the pin); 91 clock pins over
       150 ps (190 ps); own clock check 3 misses
   * - t4
     - t3 with the dout nets kept from repairs and the router's tree repair on the routed layout
     - the tree repair undid both its rounds and left core skew at 0.600 ns; the hook then stopped on a latency
       report that needs a procedure the step had not loaded
   * - t5
     - t4 without the tree repair, tree slew back to 0.2 ns, strip regions taken off ahead of the tree
     - slack, electrical and clocks pass in both modes at every corner; own clock check passes

.. list-table:: Figures at ss unless named
   :header-rows: 1

   * - Figure
     - signoff-3
     - t3
     - t5
   * - Setup WNS, sign-off (ns)
     - +0.927
     - +0.037
     - +0.863
   * - Hold and removal WNS, sign-off (ns)
     - -0.095 (shift removal)
     - +0.105
     - +0.111
   * - Pins over the slew limit
     - 8 (1.447 ns)
     - 0
     - 0
   * - SRAM dout pins over 27.56 fF
     - 0
     - 1 (34.4 fF)
     - 0
   * - Clock pins over 150 ps at tt
     - 17 (152 ps)
     - 91 (190 ps)
     - 0
   * - core_clk skew, own check (ns)
     - 0.561
     - 0.621
     - 0.441
   * - axi_clk against core_clk mean latency (ns)
     - +0.315
     - +0.205
     - +0.031
   * - Worst SRAM clock against its registers (ns)
     - -0.250 (u_index)
     - -0.231 (u_bank0)
     - within 0.2

The regions did their work during global placement, where they kept the spine's and the north band's logic out of
the channels. Once placement is done they only push new cells away from their loads, so the hook ahead of the tree
releases them (2,785 registers). Unchecked on the trials: DRC, LVS, antennas and the function checks, which the
whole sign-off run of the commit judges (see the table of runs).

Whole sign-off of the commit
----------------------------

signoff-4 rebuilt commit 76ff5a0 from a clean checkout to GDS and ran the sign-off whole, then the own checks. Every
check passed but one: the mutants had been listed as pending, and this run caught 26 of 30 (mutant 21 was proved
equivalent and replaced by one that the bench caught), so the row was stale and was removed. The own checks all
pass, with the utilization miss open. Report lines::

    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row pune_hre:mutants:all: remove the row
    SIGNOFF FAIL pune_hre (not signed off): 27 passed; failed: mutants
    PASS hold buffers: 428 cells, 1939.4 um2 of 414732.8 um2 cell area, 0.47% (limit 8%)
    PASS check_cells: no disallowed cell
    check_layout: 0 misses
    check_clocks: 0 misses
    scan_shift: PASS

Global routing ended 99 tracks over the adjusted capacity (signoff-2: 166), and detailed routing left no violation.
The whole run took 36 minutes on eight threads.

signoff-5 repeated the whole run on commit 13be290, which adds the bench's two-stream order check. The layout and
every timing, electrical, clock and layout figure came out as in signoff-4, the mutants caught 27 of 30 (two proved
equivalent) and 18 of 20, and the run ended in ``SIGNOFF PASS pune_hre: 28 passed``.

