Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-taps
     - df3ac23
     - synthesis at TAPS 6, 8, 10
     - estimate met
     - 0
     -
     -
     -
     - 0.255 (TAPS 8)
     - synthesis_taps.rst
   * - place-1
     - 08155fd (TAPS 8)
     - global and detailed placement
     - +0.176 (ss)
     - 0
     - +0.132 (ff)
     - 29,992
     -
     - 0.351 after scan and repair
     - placement_first.rst
   * - route-r1
     - aabf346, working tree
     - global route (failed)
     -
     -
     -
     - 137,041
     -
     -
     - route_congestion.rst
   * - route-r2
     - aabf346, working tree
     - global route
     - +0.34 (ss)
     - 0
     - met (ff)
     - 7,311
     -
     - 0.413
     - route_congestion.rst
   * - route-r3
     - aabf346, working tree
     - global route
     - +0.74 (ss)
     - 0
     - met (ff)
     - 2,511
     -
     - 0.400
     - route_congestion.rst
   * - route-r4
     - aabf346, working tree
     - global route
     - +0.79 (ss)
     - 0
     - met (ff)
     - 4,195
     -
     - 0.409
     - route_congestion.rst
   * - route-r5
     - aabf346, working tree
     - global route
     - -0.16 (ss)
     - -0.16
     - met (ff)
     - 6,876
     -
     - 0.407
     - route_congestion.rst
   * - route-r6
     - aabf346, working tree
     - global route
     - +0.61 (ss)
     - 0
     - met (ff)
     - 397
     -
     - 0.406
     - route_congestion.rst
   * - route-r7
     - aabf346, working tree
     - global route
     - +0.78 (ss)
     - 0
     - met (ff)
     - 57
     -
     - 0.406
     - route_congestion.rst
   * - signoff-1
     - aabf346, working tree
     - routed, GDS, whole sign-off
     - +0.811 (func ss)
     - 0
     - +0.064 (ff)
     - 57
     - 0 (router, KLayout)
     - 0.406
     - route_signoff.rst
   * - signoff-2
     - df251bd, working tree
     - routed, GDS, whole sign-off
     - +0.927 (func ss)
     - 0
     - -0.095 (shift removal, ss)
     - 166
     - 0 (router, KLayout)
     - 0.421
     - route_signoff.rst
   * - r10 (trial)
     - df251bd, working tree
     - routed, partial sign-off
     - +1.062 (func ss)
     - 0
     - -0.057 (shift removal, ss)
     -
     - 0 (router)
     -
     - route_signoff.rst
   * - signoff-3
     - 8a9b048
     - routed, GDS, whole sign-off (clean rebuild of signoff-2)
     - +0.927 (func ss)
     - 0
     - -0.095 (shift removal, ss)
     - 166
     - 0 (router, KLayout)
     - 0.421
     - route_closure.rst
   * - t1
     - 8a9b048, working tree
     - stopped after the tree
     - -10.5 (flow)
     -
     -
     -
     -
     -
     - route_closure.rst
   * - t2
     - 8a9b048, working tree
     - routed, GDS, partial sign-off
     - +0.029 (func ss)
     - 0
     - +0.069
     -
     -
     -
     - route_closure.rst
   * - t3
     - 390727c, working tree
     - routed, GDS, partial sign-off
     - +0.037 (func ss)
     - 0
     - +0.105
     -
     -
     -
     - route_closure.rst
   * - t4
     - 390727c, working tree
     - detailed route (script error)
     -
     -
     -
     -
     -
     -
     - route_closure.rst
   * - t5
     - 9e466bf
     - routed, GDS, partial sign-off
     - +0.863 (func ss)
     - 0
     - +0.111
     -
     -
     -
     - route_closure.rst
   * - signoff-4
     - 76ff5a0
     - routed, GDS, whole sign-off and own checks
     - +0.863 (func ss)
     - 0
     - +0.111 (ff)
     - 99
     - 0 (router, KLayout)
     - 0.415
     - route_closure.rst
   * - signoff-5
     - 13be290
     - routed, GDS, whole sign-off and own checks (SIGNOFF PASS)
     - +0.863 (func ss)
     - 0
     - +0.111 (ff)
     - 99
     - 0 (router, KLayout)
     - 0.415
     - route_closure.rst
   * - grid1, gch, gchd, gw
     - 731e0d5 with the sizes of the record
     - placement, trial global route
     - −0.224 to −0.611 (ss, placed)
     - −0.63 to −1.86
     - +0.042 to +0.102
     - 72,232 to 112,440
     -
     - 0.41 to 0.44
     - floorplan_topologies.rst
   * - gab
     - 731e0d5 with the sizes of the record
     - placement, trial global route
     - −1.259 (ss, placed)
     - −15.41
     - +0.075
     - 105,789
     -
     - 0.425
     - floorplan_topologies.rst
   * - gsp1 to gsp4
     - 731e0d5 with the sizes of the record
     - placement, trial global route
     - −0.116 to −0.427 (ss, placed)
     - −0.30 to −7.77
     - +0.098 to +0.137
     - 20,397 to 63,654
     -
     - 0.40 to 0.43
     - floorplan_topologies.rst
   * - signoff-6
     - 8ce20d6
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal)
     - +0.863 (func ss)
     - 0
     - +0.111 (ff)
     - 99
     - 0 (router, KLayout)
     - 0.415
     - floorplan_topologies.rst
   * - idx-1
     - 3226454 with the index strip
     - routed, GDS, partial sign-off, own clock check
     - +1.055 (func ss)
     - 0
     - +0.097 (ff)
     - 108
     - 0 (router)
     - 0.410
     - index_strip.rst
   * - idx-2
     - idx-1 with the axi_clk allowance
     - routed, GDS, partial sign-off, own clock check
     - +0.859 (func ss)
     - 0
     - +0.104 (ff)
     - 83
     - 0 (router)
     - 0.410
     - index_strip.rst
   * - signoff-7
     - e3c0b01
     - routed, GDS, whole sign-off (SIGNOFF OPEN: die-area goal), own clock check failed
     - see signoff-8
     -
     -
     -
     -
     -
     - clock_skew.rst
   * - signoff-8
     - e46c4e9
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal; core_clk skew 0.583 ns failed)
     - +1.084 (func ss)
     - 0
     - +0.079 (ff)
     - 543
     - 0 (router, KLayout)
     - 0.420
     - clock_skew.rst
   * - skew-1 to skew-4
     - e46c4e9 with the hook of the record
     - routed, partial sign-off, own clock check
     - +1.075 (func ss, skew-4)
     - 0
     - +0.088 (ff, skew-4)
     -
     - 0 (router)
     - 0.420
     - clock_skew.rst
   * - signoff-9
     - 0e8ca31
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal)
     - +1.074 (func ss)
     - 0
     - +0.087 (ff, shift)
     - 543
     - 0 (router, KLayout)
     - 0.420
     - release.rst
   * - release-1
     - 0e8ca31 layout, clone at 080e174
     - record run, release run, hand-off views and their checks
     - +1.074 (func ss)
     - 0
     - +0.087 (ff, shift)
     - 543
     - 0 (router, KLayout)
     - 0.420
     - release.rst
   * - o1a, o1b
     - 2755604 (release 1.0's logic, units named), working tree
     - placement, trial global route at 3.720 and 3.698 mm2
     - −5.242, −0.375 (ss, placed)
     -
     -
     - 56,383, 46,234
     -
     - 0.397 placed
     - floorplan_outline.rst
   * - o2a to o2f, o7
     - 5ed8f2e and 5ac65c7, working tree
     - placement, trial global route at 3.694 to 3.698 mm2
     - −8.556 to +0.068 (ss, placed)
     -
     -
     - 23,283 to 35,588
     -
     -
     - floorplan_outline.rst
   * - o3, o4, o5
     - 5ac65c7, working tree
     - placement, trial global route at 4.022 to 4.242 mm2
     - −0.508 to +0.118 (ss, placed)
     -
     -
     - 3,734 to 14,245
     -
     -
     - floorplan_outline.rst
   * - o6, o8, o9, o10
     - 5ac65c7, working tree
     - routed to GDS at 4.242, 4.055, 3.936 and 3.830 mm2; partial sign-off of o9 and o10
     - +0.77, +0.08, +0.15, +0.07 (flow, ss)
     - 0
     -
     - 90, 1,558, 2,089 (placed); 92 (o10, full flow)
     - 0 (router)
     - 0.416 (o9, o10)
     - floorplan_outline.rst
   * - o11
     - 5ac65c7, working tree
     - detailed routing at 3.777 mm2: 0 violations after 20 minutes, not finished or signed off
     -
     -
     -
     - 156 (full flow)
     - 0 (router)
     -
     - floorplan_outline.rst
   * - signoff-10
     - b0aeda8
     - routed, GDS, whole sign-off (SIGNOFF FAIL: taps, LVS open, setup, clock and signal slew, record)
     - −0.077 (func ss)
     - −0.118
     -
     - 92 (o10)
     - 0 (router, KLayout)
     - 0.416
     - release_1_1.rst
   * - signoff-11
     - af7f47c
     - routed, GDS, whole sign-off and own checks (SIGNOFF FAIL: slew of the test_mode net, record)
     - +0.398 (func ss)
     - 0
     - +0.063 (ff)
     -
     - 0 (router, KLayout)
     - 0.418
     - release_1_1.rst
   * - signoff-12
     - fdf3b7f
     - routed, sign-off checks (the same slew miss), stopped
     -
     -
     -
     -
     - 0 (router)
     -
     - release_1_1.rst
   * - signoff-13
     - d617488
     - routed, GDS, whole sign-off and own checks (SIGNOFF FAIL on the record of release 1.0 alone; goal die area
       open)
     - +0.399 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.419
     - release_1_1.rst
   * - release-2
     - d617488 layout, clone at 3af2fbf
     - record run, release run, hand-off views and their checks
     - +0.399 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.419
     - release_1_1.rst
   * - signoff-14
     - 63f2f64
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal)
     - +0.399 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.419
     - release_1_1.rst
   * - o12
     - 059ae34, scratch clone with o11's sizes
     - routed, GDS, whole sign-off at 3.777 mm2 (SIGNOFF FAIL: electrical, record)
     - +0.373 (func ss)
     - 0
     - +0.073 (ff)
     -
     - 0 (router, KLayout)
     - 0.427
     - floorplan_outline.rst
   * - trial-basis
     - 256884c, on the kept databases of o1b, o2f, o6 to o11
     - trial global routes on the stock and the flow basis, placed and after the tree
     -
     -
     -
     - flow basis placed: 28 (o6) to 18,204 (o11) for layouts that routed; 27,136 to 43,680 for those never routed
     -
     -
     - outline_release_1_2.rst
   * - a1
     - 256884c, scratch tree: spine 183.5, channels 45.8, band 428.8 um
     - placement and trial global routes at 3.691 mm2
     - -2.155 (ss, placed)
     - -38.4
     - +0.084 (ff, placed)
     - 71,658 stock, 68,423 flow basis
     -
     - 0.394 placed
     - outline_release_1_2.rst
   * - a2
     - 256884c, scratch tree: register file, FIFO and packer in a 47 um south band, spine 149.0 um
     - placement and trial global routes at 3.689 mm2
     - -2.554 (ss, placed)
     - -9.0
     - +0.117 (ff, placed)
     - 48,768 stock, 44,371 flow basis
     -
     - 0.394 placed
     - outline_release_1_2.rst
   * - a3
     - 256884c, scratch tree: o11's heights, spine 155.9 um
     - placement and trial global routes at 3.697 mm2
     - -11.344 (ss, placed)
     - -226.0
     - +0.061 (ff, placed)
     - 109,318 stock, 105,852 flow basis
     -
     - 0.402 placed
     - outline_release_1_2.rst
   * - s777a
     - 256884c with o11's sizes and feed points, scratch clone
     - routed, GDS, whole sign-off at 3.777 mm2 (SIGNOFF FAIL: slack, record; goal die area open)
     - -0.240 (func ss, one endpoint)
     - -0.24
     - +0.073 (ff, func and shift)
     - 8,024 first, 2,132 after repairs (flow)
     - 0 (router, KLayout)
     - 0.428
     - outline_release_1_2.rst
   * - s777b
     - 6cf5e01 with the outline of 43d0381, scratch clone
     - routed, GDS, whole sign-off and own checks at 3.777 mm2 (SIGNOFF FAIL on the record alone; goal die area open;
       own clock check failed: core_clk skew 0.630 ns)
     - +0.085 (func ss)
     - 0
     - +0.073 (ff, func and shift)
     - 8,024 first, 2,132 after repairs (flow)
     - 0 (router, KLayout)
     - 0.428
     - outline_release_1_2.rst
   * - signoff-15
     - f626e24 (scripts of 6cf5e01, outline of release 1.1), clean clone
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal; record passed against release 1.1's)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426 first, 75 after repairs (flow); placed trial 5,197 stock, 4,236 flow basis
     - 0 (router, KLayout)
     - 0.418
     - release_1_2.rst
   * - release-3
     - signoff-15's layout, clone at 83112df
     - record run, release run, hand-off views and their checks (release bars fail on the goal alone)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - release_1_2.rst
   * - signoff-16
     - 5191454
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - release_1_2.rst
   * - signoff-17
     - 2b1049d, clean clone
     - routed, GDS, whole sign-off and own checks with the new netlist reset test (SIGNOFF OPEN: die-area goal)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - netlist_random_start.rst
   * - signoff-18
     - 792e77d (candidate of release 1.3), clean clone
     - routed, GDS, whole sign-off and own checks with the new bench and proofs (SIGNOFF OPEN: die-area goal)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - release_1_3.rst
   * - release-4
     - signoff-18's layout, clone at 792e77d
     - record run, release run, hand-off views and their checks (release bars fail on the goal alone)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - release_1_3.rst
   * - signoff-19
     - eb79fa0 (release 1.3), clean clone
     - routed, GDS, whole sign-off and own checks (SIGNOFF OPEN: die-area goal)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - release_1_3.rst
   * - release-5
     - signoff-19's layout, clone at eb79fa0
     - record run, release run, hand-off views and their checks (release bars fail on the goal alone)
     - +0.470 (func ss)
     - 0
     - +0.063 (ff, func and shift)
     - 2,426
     - 0 (router, KLayout)
     - 0.418
     - release_1_3.rst
   * - t11
     - scratch tree of 51b060c's RTL, 3.777 mm2, placement without buffering
     - placement, trial global route
     - -0.322 (ss, placed)
     - -0.470
     -
     - 5,876 (flow basis)
     -
     -
     - release_2_0.rst
   * - t19 (attempt 2)
     - scratch tree, 3.696 mm2, spine 150 um, replay region in the spine's north half
     - tree; the flow's global route stopped
     - -0.275 (ss, placed)
     - -0.442
     -
     - 15,245 placed; 10,607 after the tree
     -
     -
     - release_2_0.rst
   * - t21 (attempt 3)
     - scratch tree, 3.696 mm2, spine 180, channels 45, band 428 um
     - routed, GDS; sign-off groups
     - +0.313 (func ss)
     - 0
     - +0.110 (ff)
     - 9,658 placed; 5,869 after the tree
     - 0 (router)
     - 0.441
     - release_2_0.rst
   * - t25
     - as t21, band 435.69 um from the south strip
     - routed, GDS; sign-off groups (clocks and electrical fail)
     - pass
     - 0
     - pass
     - 5,632 placed
     - 0 (router)
     - 0.432
     - release_2_0.rst
   * - t28
     - t25's placement, leaves at most 100 um, port nets held
     - routed, GDS; sign-off groups (electrical fails)
     - pass
     - 0
     - pass
     - 5,632 placed
     - 0 (router)
     - 0.430
     - release_2_0.rst
   * - t31
     - scripts of 9b9a705 (release 2.0's flow)
     - routed, GDS; sign-off groups pass
     - +0.309 (func ss)
     - 0
     - +0.085 (ff)
     - 3,643 after the tree
     - 0 (router)
     - 0.434
     - release_2_0.rst
   * - signoff-20
     - 176d119, clean clone
     - routed, GDS; sign-off stopped after two failures (grid: fillers on no supply; antenna: 34 port nets)
     - pass
     - 0
     - pass
     -
     -
     -
     - release_2_0.rst
   * - signoff-21
     - 2e866af, clean clone
     - whole sign-off: SIGNOFF FAIL (antenna 21 port nets, electrical 9 pins, record)
     - pass
     - 0
     - pass
     -
     - 0 (router, KLayout)
     - 0.434
     - release_2_0.rst
   * - signoff-22
     - 289d4d7, clean clone
     - whole sign-off: SIGNOFF FAIL on the record alone; own cell check: one buf_12
     - +0.325 (func ss)
     - 0
     - +0.085 (ff, func and shift)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_0.rst
   * - signoff-23
     - 1c32224 (release 2.0), clean clone
     - whole sign-off: SIGNOFF FAIL on the record alone (first run after the outline changed), every own check passing
     - +0.380 (func ss)
     - 0
     - +0.085 (ff, func and shift)
     -
     - 0 (router, KLayout)
     - 0.432
     - release_2_0.rst
   * - record-6, release-6
     - signoff-23's layout, clone at 1c32224
     - record run (SIGNOFF PASS, 28 passed); release bars against the record: SIGNOFF PASS, 29 passed; hand-off checks
       pass
     - +0.380 (func ss)
     - 0
     - +0.085 (ff)
     -
     - 0 (router, KLayout)
     - 0.432
     - release_2_0.rst
   * - signoff-24
     - d550dd9 (release 2.0 with record-6's record), clean clone
     - whole sign-off: SIGNOFF PASS, 29 passed, in one run; every own check and proof passing (60.6 min)
     - +0.380 (func ss)
     - 0
     - +0.085 (ff, func and shift)
     -
     - 0 (router, KLayout)
     - 0.432
     - release_2_1.rst
   * - t40
     - working tree: repair on the kit's cut resistances, aim 0.58 ns
     - record run on the trial: SIGNOFF FAIL, electrical (6 pins over 0.75 ns at ss, worst 1.047 ns)
     - +0.305 (func ss)
     - 0
     - +0.085 (ff)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_1.rst
   * - t41, record-7
     - working tree of af2cf43: repair on the kit's cut resistances, aim 0.55 ns
     - record run on the trial: SIGNOFF PASS, 29 passed; layout and clock checks 0 misses; record of release 2.1
     - +0.350 (func ss)
     - 0
     - +0.085 (ff, func and shift)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_1.rst
   * - signoff-25
     - ffefd22 (release 2.1), clean clone
     - whole sign-off: SIGNOFF PASS, 30 passed, in one run, faults 6 of 6; every own check and proof passing (51.0
       min)
     - +0.350 (func ss)
     - 0
     - +0.085 (ff, func and shift)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_1.rst
   * - ci-12
     - ffefd22, clean clone, empty HOME
     - CI dry run: passed in 17.6 min beside signoff-25's proofs and release-8; EQUIVALENT
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - release-8
     - signoff-25's build, clone at ffefd22
     - release bars: SIGNOFF FAIL on faults alone (7 of 8: the clock fault's clean copy had no parasitics); hand-off
       checks pass in six models and the abstract
     - +0.350 (func ss)
     - 0
     - +0.085 (ff)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_1.rst
   * - signoff-26
     - dafdc39 (release 2.1), clean clone
     - whole sign-off: SIGNOFF PASS, 30 passed, in one run, faults 6 of 6; every own check and proof passing (54.4
       min)
     - +0.350 (func ss)
     - 0
     - +0.085 (ff, func and shift)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_1.rst
   * - ci-13
     - dafdc39, clean clone, empty HOME
     - CI dry run: passed in 18.7 min beside signoff-26; EQUIVALENT
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - release-9
     - signoff-26's build, clone at dafdc39
     - release bars: SIGNOFF PASS, 30 passed, faults 8 of 8; hand-off checks pass in six models and the abstract
     - +0.350 (func ss)
     - 0
     - +0.085 (ff)
     -
     - 0 (router, KLayout)
     - 0.431
     - release_2_1.rst
   * - t50
     - 0c4e24a (gated macro clocks), trial tree
     - whole flow and the sign-off's timing, power, layout and decks groups; clock check 4 misses (axi_clk 0.324 ns
       early, axi_clk skew 0.557 ns, two copies over 0.5 ns); antenna 1 net
     - +0.742 (func ss)
     - 0
     - +0.087 (ff)
     -
     - 0 (router, KLayout)
     - 0.436
     - release_3_0.rst
   * - t51
     - t50 with each SRAM clock gate at its pin and the axi_clk buffers 0.2 ns late at the tree
     - whole flow, the sign-off's timing and power groups and the clock check: 0 misses, 78.0 mW; after the antenna
       step on its routed database, antenna and routing pass
     - +0.383 (func ss)
     - 0
     - +0.115 (ff)
     -
     - 0 (router)
     -
     - release_3_0.rst
   * - fn30
     - 50cf811 (RTL of 0c4e24a)
     - make function: random start 34 of 34, bench 16 of 16, coverage 99.4% and 98.5%, mutants 28 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - signoff-27a
     - 52eec65, clean clone
     - make signoff: the flow stopped in detailed routing, where the antenna step could not clear t51's core_clk net
       on the clock layers in three rounds (7 min)
     -
     -
     -
     -
     -
     -
     - release_3_0.rst
   * - signoff-27
     - 8e1efbc, clean clone
     - whole sign-off: every group passed but the record (power and wire length moved), faults 7 of 7; every own check
       and proof passing (64.4 min)
     - +0.383 (func ss)
     - 0
     - +0.115 (ff, func)
     -
     - 0 (router, KLayout)
     - 0.437
     - release_3_0.rst
   * - record-8
     - signoff-27's build, clone at 8e1efbc
     - record run: SIGNOFF PASS, 29 passed; runs/signoff.csv renewed (21.5 min)
     - +0.383 (func ss)
     - 0
     - +0.115 (ff)
     -
     - 0 (router, KLayout)
     - 0.437
     - release_3_0.rst
   * - signoff-28
     - 0a8f8a3 (release 3.0), clean clone
     - whole sign-off: SIGNOFF PASS, 30 passed, in one run, faults 7 of 7, record 36 of 36; every own check and proof
       passing; databases and figures equal to signoff-27's (63.0 min)
     - +0.383 (func ss)
     - 0
     - +0.115 (ff, func)
     -
     - 0 (router, KLayout)
     - 0.437
     - release_3_0.rst
   * - ci-15
     - 0a8f8a3, clean clone, empty HOME
     - CI dry run: passed in 22.2 min beside signoff-28; EQUIVALENT
     -
     -
     -
     -
     -
     -
     - release_3_0.rst
   * - release-10
     - signoff-28's build, clone at 0a8f8a3
     - release bars: SIGNOFF PASS, 30 passed, faults 9 of 9; hand-off checks pass in six models and the abstract (35.3
       min)
     - +0.383 (func ss)
     - 0
     - +0.115 (ff)
     -
     - 0 (router, KLayout)
     - 0.437
     - release_3_0.rst
   * - ci-16
     - beacf24 (documents and records after 0a8f8a3), clean clone, empty HOME
     - CI dry run: passed in 19.7 min; EQUIVALENT
     -
     -
     -
     -
     -
     -
     - release_3_0.rst
   * - f31
     - a2442df (bench of 70e5458, RTL of a310229)
     - sign-off lock, design, bench, coverage and mutant checks: bench 16 of 16, coverage 99.4% and 98.5%, mutants 29
       of 30 and 19 of 20 (6.4 min on eight cores)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - t60
     - f0a42b8 (release 3.1's first layout, spares and the lowered index)
     - routed; sign-off logic, layout, decks and timing groups: all pass but electrical (7 pins over 0.75 ns at ss,
       worst 1.079 ns on a capture gate's trunk that global routing took 1,813 um round the index); clock check:
       core_clk skew 0.649 ns, axi_clk +0.248 ns
     - +0.440 (flow)
     -
     - +0.072 (flow)
     - 0 after routing
     - 0 (router)
     -
     - release_3_1.rst
   * - t61
     - 6e7919e with the south strip one routing cell shorter (trial only)
     - routed, 4 threads; sign-off timing group passes; clock check: core_clk skew 0.544 ns, axi_clk +0.311 ns
     - +0.397
     -
     - +0.096
     -
     -
     -
     - release_3_1.rst
   * - t62
     - 6e7919e with clock nets on met1 to met4 (trial only)
     - routed, 4 threads; sign-off timing group passes; clock check: core_clk skew 0.473 ns, axi_clk skew 0.543 ns and
       +0.227 ns, u_main_config copy -0.510 ns
     - +0.234
     -
     - +0.097
     -
     -
     -
     - release_3_1.rst
   * - t63
     - bf5a3c5 (axi_clk chain aim -0.12 ns)
     - routed; sign-off timing group passes; clock check: core_clk skew 0.529 ns (a core_clk trunk routed 1,920 um round
       bank 0), bank 1's clock pins +0.269 ns against its registers
     - +0.391
     -
     - +0.091
     -
     -
     -
     - release_3_1.rst
   * - t64
     - efd3daa (clock nets on met1 to met4, every SRAM gate held at drive 2)
     - stopped in detailed routing after 460 passes with five violations left at bank 4's spine-side corner
     -
     -
     -
     -
     - 5 left
     -
     - release_3_1.rst
   * - ci-17
     - efd3daa, clean clone, empty HOME
     - CI dry run: passed in 23.9 min beside trial t64's routing; EQUIVALENT with the spares in the placed netlist
     -
     -
     -
     -
     -
     -
     - release_3_1.rst
   * - t65
     - 7241072 (index gates alone held at drive 2), then 7e1c229's step ahead of the filler cells on its routed
       database
     - routed; clock check 0 misses (core_clk skew 0.368 ns, axi_clk +0.175 ns); the detour step routed seven nets
       again, the worst 3,534 um over a 681 um span, after which the sign-off's electrical check passed
     - +0.490 (func ss)
     - 0
     - +0.122 (ff)
     -
     - 0 (router, KLayout)
     - 0.446
     - release_3_1.rst
   * - t66
     - 7241072 at 4 threads
     - routed; figures identical to t65's before its detour step
     - +0.491
     - 0
     - +0.122
     -
     -
     -
     - release_3_1.rst
   * - record-9
     - t65's build (the layout of 78cd8a6)
     - ``make record``: SIGNOFF PASS, 29 passed, faults 10 of 10, 34 figures written to runs/signoff.csv (19.9 min)
     - +0.490 (func ss)
     - 0
     - +0.122 (ff)
     -
     - 0 (router, KLayout)
     - 0.446
     - release_3_1.rst
   * - ci-18
     - 17ab5bf (documents and records after 78cd8a6), clean clone, empty HOME
     - CI dry run: passed in 18.3 min at low priority beside signoff-29 and its release run; EQUIVALENT
     -
     -
     -
     -
     -
     -
     - release_3_1.rst
   * - signoff-29
     - 78cd8a6, clean clone, 8 threads
     - ``make signoff``: SIGNOFF PASS, 30 passed, every own check and proof passing (66.8 min); routed DEF equal to
       t65's
     - +0.490 (func ss)
     - 0
     - +0.122 (ff)
     -
     - 0 (router, KLayout)
     - 0.446
     - release_3_1.rst
   * - release-11
     - signoff-29's build, clone at 78cd8a6
     - release bars: SIGNOFF PASS, 30 passed, faults 14 of 14; hand-off: func models and abstract pass, each shift
       model misses at acq_rst_n setup (+13.7 ps at ss, allowed +5), so make release ends with an error (30.1 min)
     - +0.490 (func ss)
     - 0
     - +0.122 (ff)
     -
     - 0 (router, KLayout)
     - 0.446
     - release_3_1.rst
   * - t67
     - a4a86bd (mended packer), 8 threads
     - detailed routing left 3 met1 spacings to the keep-out and a met2 short at bank 4's corner; extraction refused the
       layout and the routed repair stopped the flow
     -
     -
     -
     -
     - 4
     -
     - release_3_2.rst
   * - t68
     - b6f7fd2 (rows short of the keep-out, violations routed again)
     - routed, 0 violations; timing and electrical pass; clock check fails: core_clk skew 0.700 ns at ss, bank 3 +0.217
       ns; shift model at ss 0 misses
     - +0.345 (func ss)
     - 0
     - +0.110 (ff)
     -
     - 0
     - 0.449
     - release_3_2.rst
   * - signoff-30
     - 279adef (t68's inputs), clean clone, 8 threads
     - ``make signoff``: SIGNOFF FAIL, 30 passed, record failed (excepted endpoints 548 against 552); clock check 2
       misses; every other own check and proof passed (52.7 min)
     - +0.345 (func ss)
     - 0
     - +0.110 (ff)
     -
     - 0 (router, KLayout)
     - 0.449
     - release_3_2.rst
   * - t69
     - f34b4e0 (clock detours routed again), late stages on t68's routed database
     - core_clk trunk 2,933 to 1,249 um; skew 0.556 ns, bank 3 +0.217 ns
     - +0.349
     - 0
     - +0.110
     -
     - 0
     -
     - release_3_2.rst
   * - record-10
     - t69's build
     - ``make record``: SIGNOFF PASS, 30 passed; not kept, since the layout changed after it
     - +0.349
     - 0
     - +0.110
     -
     - 0
     - 0.449
     - release_3_2.rst
   * - t70 to t79
     - clock step variants on t68's routed database
     - branch buffer and SRAM gate moves; t78 (clkbuf_16 branch buffer, port-1 gates of banks 1 and 3 on the net ahead
       of their leaf) passes the clock check with skew 0.469 ns
     - +0.588 (t78)
     - 0
     - +0.073 (t78)
     -
     - 0
     -
     - release_3_2.rst
   * - record-11
     - t78's build (the layout of 7612a6e)
     - ``make record``: SIGNOFF PASS, 30 passed, 34 figures written to runs/signoff.csv
     - +0.588 (func ss)
     - 0
     - +0.073 (ff)
     -
     - 0 (router, KLayout)
     - 0.449
     - release_3_2.rst
   * - ci-19
     - 6d9666d, clean clone, empty HOME
     - CI dry run: failed at the early sign-off on the placed design, a clock gate 17 um from the nearest taps in the
       top row over the index (18.1 min)
     -
     -
     -
     -
     -
     -
     - release_3_2.rst
   * - t80
     - d0ac3ee (top row tapped half a pitch further), 8 threads
     - routed, 0 violations; clock check 0 misses (skew 0.408 ns); electrical fails at ss: 15 pins over slew (worst
       2.652 ns), one output at 361 fF
     - +0.243
     - 0
     - +0.073
     -
     - 0
     -
     - release_3_2.rst
   * - ci-20
     - d0ac3ee, clean clone, empty HOME
     - CI dry run: passed in 20.2 min at low priority; EQUIVALENT
     -
     -
     -
     -
     -
     -
     - release_3_2.rst
   * - t81
     - a2cf487 (antenna load cells counted with diodes), late stages on t80's routed database
     - electrical fails at ss: 13 pins over 0.75 ns (worst 1.066 ns); clock check 0 misses (skew 0.412 ns);
       superseded by t82
     - +0.242
     - 0
     - +0.073
     -
     - 0
     -
     - release_3_2.rst
   * - t82
     - 0a38da6 (the routed repair once more ahead of the filler cells), late stages on t80's routed database
     - timing and electrical pass; clock check 0 misses (skew 0.411 ns); layout check fails: north band density 60.1%, a
       logic cell 212.0 um from a spare group; listed in signoff/pending
     - +0.361
     - 0
     - +0.073
     -
     - 0
     - 0.447
     - release_3_2.rst
   * - signoff-31
     - 7612a6e, clean clone, 8 threads
     - ``make signoff``: SIGNOFF PASS, 31 passed, every own check and proof passing (57.6 min); routed DEF equal to
       t78's
     - +0.588 (func ss)
     - 0
     - +0.073 (ff)
     -
     - 0 (router, KLayout)
     - 0.449
     - release_3_2.rst
   * - ci-22
     - 9132e96, clean clone, empty HOME
     - CI dry run: failed at the layout check of the placed design on two pending rows whose rules pass there (10.0
       min); the rows were renamed
     -
     -
     -
     -
     -
     -
     - release_3_2.rst
   * - ci-23
     - a2aefd0, clean clone, empty HOME
     - CI dry run: passed in 19.4 min; EQUIVALENT; layout check 0 misses on main's placement
     -
     -
     -
     -
     -
     -
     - release_3_2.rst
   * - ci-24
     - cd41480, clean clone, empty HOME
     - CI dry run of the interface and plan correction of the raster port's order for an equal pair of interpolation
       windows: passed in 18.5 min; EQUIVALENT; layout check 0 misses on main's placement
     -
     -
     -
     -
     -
     -
     -
   * - t83
     - b718a46, ``make layout`` on a new build, 8 threads
     - routed; final DEF equal to t82's; layout check fails: north band density 60.1%, _3596_ 212.0 um from spare
       group 11 (moved by the tree stage from 192.8 um)
     - +0.358 (flow)
     -
     - +0.083 (flow)
     -
     -
     -
     - release_3_2.rst
   * - t84
     - 0ea336f (layout rules step on the routed database), whole flow, 8 threads
     - routed; 326 band cells resized, _3596_ set 190.3 um from its group, 900 nets routed again; layout check 0
       misses (north band 59.7%)
     - +0.358 (flow)
     -
     - +0.084 (flow)
     -
     - 0 (router)
     - 0.445
     - release_3_2.rst
   * - record-12
     - t84's build (the layout of 0ea336f)
     - ``make record``: SIGNOFF PASS, 30 passed, faults 10 of 10, 34 figures written to runs/signoff.csv
     - +0.372 (func ss)
     - 0
     - +0.075 (ff)
     -
     - 0 (router, KLayout)
     - 0.445
     - release_3_2.rst
   * - ci-25
     - 31aa680, clean clone, empty HOME
     - CI dry run of the layout rules step and record-12's figures: passed in 17 min at low priority beside
       signoff-32's flow; EQUIVALENT; layout check 0 misses on main's placement
     -
     -
     -
     -
     -
     -
     - release_3_2.rst
   * - signoff-32
     - a253c4c, clean clone under the build cache, 8 threads
     - ``make signoff``: SIGNOFF PASS, 30 passed (lock not applicable: the clone stood where the locked limits are not
       found), every own check and proof passing (84 min); routed DEF equal to t84's; core_clk skew 0.402 ns
     - +0.372 (func ss)
     - 0
     - +0.075 (ff)
     -
     - 0 (router, KLayout)
     - 0.445
     - release_3_2.rst
   * - ci-26
     - 8da3a1c, clean clone, empty HOME
     - CI dry run: passed in 19 min at low priority beside signoff-33's flow; EQUIVALENT; layout check 0 misses on
       main's placement
     -
     -
     -
     -
     -
     -
     - release_3_2.rst
   * - signoff-33
     - 8da3a1c, clean clone beside the main checkout, 8 threads
     - ``make signoff``: SIGNOFF PASS, 31 passed, the lock among them, every own check and proof passing (87 min);
       routed DEF equal to t84's; core_clk skew 0.402 ns
     - +0.372 (func ss)
     - 0
     - +0.075 (ff)
     -
     - 0 (router, KLayout)
     - 0.445
     - release_3_2.rst
