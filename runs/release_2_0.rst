Release 2.0
===========

Release 2.0 recovers area for the die-area goal of at most 3.7 mm2. Two RTL changes take nets off the spine: each
bank keeps its own copy of a parked write, and the configuration is copied beside its users from a register write bus
(``doc/plan.rst``, Request and return buses, Configuration copies). Nothing changes at the ports. The locked bench of
release 1.3 runs unchanged.

RTL and models
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Pipeline model (``make model``), per-bank park
     - commit 8c8cbef, 4 threads
     - pipeline 1,252,851 states in 229 s (release 1.3: 1,239,180 in 218 s), both message models as before; five
       altered copies (bank select one bank off, load a cycle late, valid bit not cleared, load on every write, park
       grant taking the new-write bus) each fail
   * - Locked bench on the RTL
     - ``make bench`` on 51b060c
     - 16 of 16, replay rate 1.856 words a cycle, 0 drops, FIFO peak 1, raster backpressure 8.3%, all as release 1.3
   * - Synthesis
     - 51b060c
     - 23,982 cells (23,399 in release 1.3), 7,252 registers (6,797): 328 park registers and 127 copy registers
   * - Reference model
     - ``make model-test``
     - unchanged: it models the ports, and no port, register, latency or order changed
   * - ``make random-start``
     - 51b060c
     - 34 of 34 runs
   * - Coverage and mutants (``make function``)
     - 51b060c
     - lines 99.4% (1,020 of 1,026), branches 98.5% (455 of 462); mutants 28 of 30 (93.3%) over all modules, 19 of
       20 (95%) in control logic; survivors 22, 30 and 111 (``runs/mutants.rst``)
   * - ``make mutant-copies``
     - 4fdc131
     - frozen RTL 0 of 11 runs fail; copies of 19 (caught with the RTL's assertions, survives without), 27, 31 and
       111 (survive), all as expected
   * - SBY proofs (``make formal``)
     - 4fdc131, 2 solvers each
     - scheduler_bound (frozen, mutant 19, packer) pass in 16 s; replay_reset 213 s; fifo_reset 368 s;
       config_copy 21 s and its failing copy fails in 4 s; request_path 42 s and its failing bank fails in 11 s

Placement trials
----------------

Every trial is placed and routed in trial form (``make place place-report``, four threads) in a scratch tree of the
working scripts. Overflow is on the flow basis (``doc/plan.rst``, Judging an outline), where about 18,000 tracks is the
most that has routed; WNS is the placed setup at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Die (um, mm2)
     - Placement
     - Overflow
     - WNS (ns)
   * - t8
     - 1.3
     - 1,611.06 x 2,344.64, 3.777
     - release 1.3's scripts (density 0.50, buffering in placement, no replay region)
     - 18,204
     - -0.697
   * - t6
     - 2.0
     - 3.777
     - as t8
     - 61,041
     - -15.670
   * - t9
     - 2.0
     - 3.777
     - as t8, replay region in the spine's middle
     - 31,964
     - -2.297
   * - t11
     - 2.0
     - 3.777
     - as t9 without buffering in placement
     - 5,876
     - -0.322
   * - t15
     - 2.0
     - 1,604.16 x 2,344.64, 3.761
     - as t11, spine 180
     - 10,015
     - -0.428
   * - t12
     - 2.0
     - 1,590.36 x 2,344.64, 3.729
     - as t11, spine 170
     - 18,330
     - -3.989
   * - t1
     - 2.0
     - 1,576.56 x 2,344.64, 3.696
     - as t9, spine 150
     - 113,910
     - -9.443
   * - t14
     - 1.3
     - 3.696
     - as t11 without the replay region, spine 150
     - 71,297
     - -9.819
   * - t13
     - 2.0
     - 3.696
     - as t11, spine 150
     - 69,868
     - -32.592
   * - t16
     - 2.0
     - 3.696
     - as t13 at density 0.60
     - 20,308
     - -0.107
   * - t19
     - 2.0
     - 3.696
     - as t16, replay region in the spine's north half, band off the spine
     - 15,245
     - -0.275
   * - t21
     - 2.0
     - 1,604.16 x 2,303.84, 3.696
     - as t19 with spine 180, channels 45 and band 428 um
     - 9,658
     - -0.168

Cause: buffers inserted by placement. With release 1.3's scripts the new netlist placed far worse than the old one at
the same outline (t6 against t8). Its worst paths ran inside the zoom replay controller through nets of 0.18 pF, and a
cluster of its gates stood in the east margin, 700 um from its registers. Timing-driven placement inserted buffers
before the cells had spread, and they were put where there was room, in the margins. The nets that they drove
crossed the banks, where met1 to met3 are closed, and the channels overflowed along their whole length. Fix: placement
weights nets by timing and inserts nothing (``GPL_KEEP_OVERFLOW`` 0); the repair after placement buffers from the
final places (t11 against t9).

Cause: the spine's cells. At 150 um the spine held 55% of its area in cells (163,000 um2 in t16), about 20,000 um2
of them the column path in the spine's north end, which the band took in release 1.1. At a target density of 0.50
the placer pushed the rest into the channels and margins (t13). Fix: density 0.60, the plan's limit for a region, the
band without the spine's north end, and the replay controllers in the spine's north half (t19, 46.4% of the spine).

The three attempts at the goal
------------------------------

Attempt 1 (t16): spine 150 um, replay region in the spine's middle, density 0.60. Placed overflow 20,308, WNS
-0.107 ns. After the tree the flow's global route ended at 17,307 tracks and stopped (GRT-0116): 1,420 nets had to
cross the edges of the spine between bank row 1 and strip 2, where the router counted 1,200 tracks.

Attempt 2 (t19): replay region moved to the spine's north half and the column path kept in the band. Placed overflow
15,245, WNS -0.275 ns. After the tree the flow's global route ended at 10,607 tracks and stopped; 1,408 nets had to
cross the edges of the spine from bank row 1 to the middle of row 2, against 1,206 tracks. The spine at 150 um is
short of vertical tracks, not of cell area.

Attempt 3 (t21): the height goes into the spine. The channels are cut to their net count (45 um, as release 1.2's
attempt a1) and the band to 428 um, and the 41 um of height that this frees makes the spine 180 um at the same die
area (1,604.16 by 2,303.84 um, 3.696 mm2). Placed overflow 9,658, WNS -0.168 ns; the spine holds 40.2% of cells and
the band 55.4%. It routed with no violation in 7.8 minutes on 8 threads.

Closing attempt 3
-----------------

Each routed trial was judged by the sign-off's own groups (``signoff run --only
parasitics,slack,clocks,electrical,ir,placement,routing``) and by the layout check and the clock check on the
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off groups
     - Own checks
   * - t21
     - attempt 3 as placed above
     - slack, clocks, ir, routing pass (setup +0.313 ns at ss, hold +0.110 ns at ff); electrical: 7 pins over the
       0.75 ns slew limit at ss, up to 0.888 ns
     - band density 60.5% (limit 60%); core_clk skew 0.442 ns at ss; copies within -0.222 to +0.333 ns of their loads
   * - t21, routed again
     - routed repair on the kit's slow-corner extraction rules
     - electrical: 1 pin at 0.756 ns
     - band density 60.5%
   * - t25
     - south strip 42.95 um, band 435.69 um (one routing cell of height from the strip to the band)
     - clocks: axi_clk port registers 0.828 ns from the mean (limit 0.75); electrical: the copies' clock gates at 1.28
       ns of slew, an index dout pin at 28.1 fF (limit 27.56), acq_valid without a port buffer
     - all pass (utilization 44.9%, band 58.2%)
   * - t28
     - t25's placement, leaves at most 100 um across, port nets held from repair
     - clocks pass; electrical: 2 pins over (1.11 ns on an antenna buffer of a detoured net), index dout0[25] at
       28.56 fF
     - all pass (utilization 44.7%, band 57.1%)

   * - t31
     - the committed scripts of the release (all fixes below), whole flow on 8 threads in 10.4 minutes
     - placement, parasitics, slack, clocks and electrical pass (setup +0.309 ns at ss, hold +0.085 ns at ff; the
       flow's global route after the tree 3,643 tracks, detailed routing 0 violations)
     - all pass (utilization 45.1%, band 58.4%, spine 49.1%)

Causes and fixes found on the way:

- The routed repair extracted with the platform's rules, which read a detoured net of 1,741 um at 0.194 pF and 1,660
  ohm where the sign-off read 0.238 pF and 2,297 ohm. It now extracts with the kit's slow-corner rules, the sign-off's
  at ss.
- In t25 the tree builder put the gates of two copies, spread over 650 um of the spine, on one axi_clk leaf. Its net
  routed 3,476 um, its pins reached 1.28 ns of slew, and the copies, which the AXI write bus makes port registers,
  came 0.83 ns after axi_clk's mean. A leaf now spans at most 100 um.
- In t25 the repair after the tree took out a buffer behind acq_valid's port buffer and hung its loads on the port
  net. The port nets are now held from repair once the tree is built.
- In t28 legalisation pushed three of the index's capture registers 120 um along its south edge, where the pins
  stand about a register's width apart, and their dout nets reached 28.6 fF. Alternate pins now take the first and
  second row beside the edge.
- The routed repair ended with three pins over its limits when its fourth round was undone. It now has six rounds.
- In t31 a detoured net of 1,623 um, which the repair had left under its aim, read 0.774 ns in the sign-off. A slew
  margin of 30% in place of 20% changed nothing, so the repair's own extraction put the pin well under it. The
  repair now aims under 0.55 ns and sets the SDC's 0.75 ns again after it; the sign-off's electrical group then
  passes.

Sign-off runs
-------------

signoff-20 (clean ``make signoff`` of 176d119 in a clone, 8 threads) failed two groups and was stopped after them:

.. code-block:: text

    FAIL  grid         6 of 7 items passed, 32 s
            fail pins: 317512 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_0/VGND, ...
    FAIL  antenna      0 of 1 items passed, 74 s
            fail nets: 34 nets break an antenna rule: acq_data[2] on met4 at input192/A (ratio 937.04, at most 400.00), axi_araddr[2] on met4 at input207/A (ratio 1293.58, at most 400.00), ...

Both came from holding the port nets from repair. The ports that the hook held included VDD and VSS, so no cell
added later (fillers among them) could be joined to the supplies, and the antenna repair could put no diode on a held
net. Fix (2e866af): only signal ports are held, and their nets are freed for the antenna repair alone. Until it was
stopped, signoff-20 had passed design, size, structure, placement, macros, bench, equiv, parasitics, electrical,
corners, slack, crossings and coverage; the groups that ended in ERROR were cut off by the stop.

signoff-21 (2e866af, clean clone, 8 threads): the grid group passed, and so did every other group but two, among
them clocks, gatesim, ir, lvs, power, rtl and mutants. It still failed antenna (21 port nets, ratios up to 1,662)
and electrical (nine pins over 0.75 ns at ss, up to 1.787 ns on a diode of a port net). The port nets had stayed held
through routing, so neither the antenna repair after detailed routing nor the routed repair could touch them. Fix
(289d4d7): the port nets are held through the repairs after the tree only, where the port buffer had been lost, and
freed at the end of that step.

signoff-22 (289d4d7, clean clone, 8 threads) passed every group of the sign-off but the record, the first run after
the outline changed, whose figures therefore differ from release 1.3's (die 3.696 against 3.830 mm2, cell area,
synthesized cells, endpoints, wire length):

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 68 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 282 s
    PASS  clocks       22 of 22 items passed, 370 s
    PASS  slack        48 of 48 items passed, 372 s
    PASS  lvs          11 of 11 items passed, 726 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       30 of 36 items passed, 0 s
    SIGNOFF FAIL pune_hre (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The own checks then found one disallowed cell, antbuf76830, a sky130_fd_sc_hd__buf_12 that the antenna repair after
detailed routing put on a port net ahead of the routed repair's hook, where the cell list is set. Fix (1c32224):
the cell list is set in a hook ahead of detailed routing. Its clock check passed with core_clk skew 0.446 ns at ss
and every copy within -0.123 to +0.328 ns of its loads.

Release 2.0: signoff-23, record-6 and release-6
-----------------------------------------------

signoff-23 is a clean ``make signoff`` of 1c32224 in a clone (8 threads, 47.1 minutes). Every group passed but the
record, and every own check and proof passed:

.. code-block:: text

    PASS  antenna      1 of 1 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        48 of 48 items passed, 231 s
    PASS  clocks       22 of 22 items passed, 359 s
    PASS  ir           2 of 2 items passed, 468 s
    PASS  lvs          11 of 11 items passed, 664 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       30 of 36 items passed, 0 s
    SIGNOFF FAIL pune_hre (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
    PASS hold buffers: 410 cells, 1900.6 um2 of 431615.2 um2 cell area, 0.44% (limit 8%)
    PASS check_cells: no disallowed cell
    PASS utilization: 44.9% of 0.962 mm2 free (band 42 to 48%, routed), cells 0.432 mm2, core 1581.94 x 2282.08 um
    PASS skew core_clk slow: 0.446 ns (limit 0.5 ns)
    random start: 24 of 24 seeds pass on pune_hre.v
    random start: 24 of 24 seeds pass on 6_final.v
    random start: 0 of 24 seeds pass on no_reset.v
    formal: config_copy task fault fails on the bad input, as it must
    formal: request_path task fault fails on the bad input, as it must

record-6 (``make record`` on signoff-23's layout, 15.7 minutes) wrote runs/signoff.csv and gave SIGNOFF PASS, 28
passed. release-6 (``make release``, 17.1 minutes) then ran the release bars against that record:

.. code-block:: text

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS pune_hre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check_timing_model: pune_hre_ss_100C_1v60.lib: 438 port checks compared, 22 untimed in both, model against block from -10.1 ps to +1.5 ps, 0 misses
    check_abstract: 0 misses

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (signoff-19)
     - Release 2.0 (signoff-23)
   * - Die
     - 1,633.60 x 2,344.64 um, 3.830 mm2
     - 1,604.16 x 2,303.84 um, 3.696 mm2
   * - Utilization
     - 38.2%
     - 44.9%
   * - Setup WNS at ss, func
     - +0.470 ns
     - +0.380 ns
   * - Hold WNS at ff
     - +0.063 ns
     - +0.085 ns
   * - core_clk skew at ss
     - 0.460 ns
     - 0.446 ns
   * - Copies against their loads at ss
     -
     - -0.123 to +0.327 ns
   * - IR drop
     - 0.304% VSS
     - 0.436% VSS, 0.402% VDD
   * - Hold buffers
     - 299 cells, 0.43%
     - 410 cells, 0.44%
   * - Cells after synthesis
     - 23,399
     - 23,982
   * - Power at tt
     - 111.5 mW
     - 110.2 mW

Not run: a second clean ``make signoff`` of a commit that holds the new record. release-6 compared the record with
the same layout and passed, but the make target's own run with the record in the checkout has not been made.
