Outline runs for release 1.2
============================

Release 1.1 left the die at 3.830 mm2 against the goal of 3.7 mm2. These runs put the outline runs on one basis of
judgement, find why the 3.777 mm2 outline broke the slew limit after routing, and make three attempts at 3.7 mm2.
All of them use the RTL of release 1.1 (frozen at 5ed8f2e) and its synthesized netlist.

1. One basis for the trial global route
---------------------------------------

The outline runs up to release 1.1 (``runs/floorplan_outline.rst``) were judged by a trial global route after
placement with the platform's uniform layer adjustment of 0.2 and the router's default passes (the stock basis). The
routed runs were judged by the flow's own global route, which runs after the clock tree with the hook's adjustments
(met1 0.30, met2 0.20, met3 and met4 0.10), its cell padding, pin access and 30 congestion iterations (the flow basis).
``make place-report`` now runs both trial routes on the same placed database (commit 256884c) and writes their totals
to ``placed_overflow.txt``. The same script run on the database after the tree gives the flow's own figure within 1%
(o10: 2,439 against 2,426; o11: 8,111 against 8,024 in o12's run), so the flow basis reproduces the flow.

Every earlier run whose database was kept was routed again in trial form on both bases (four threads each):

.. list-table::
   :header-rows: 1

   * - Run
     - Die (mm2)
     - Stock basis, placed
     - Flow basis, placed
     - Flow basis, after the tree
     - Flow's own route (first, after repairs)
     - Detailed routing
   * - o6
     - 4.242
     - 90
     - 28
     - 1
     - 3
     - 0 violations
   * - o8
     - 4.055
     - 1,558
     - 1,870
     - 610
     - 655
     - 0 violations
   * - o9
     - 3.936
     - 1,795
     - 1,957
     - 228
     - 194
     - 0 violations
   * - o10 (release 1.1)
     - 3.830
     - 5,197
     - 4,236
     - 2,439
     - 2,426, then 75
     - 0 violations
   * - o11 / o12
     - 3.777
     - 21,259
     - 18,204
     - 8,111
     - 8,024, then 2,132 (o12); 9,704 (o11)
     - 0 violations, after about 20 minutes
   * - o1b
     - 3.698
     - 46,234
     - 43,680
     - no tree built
     - not run
     - not run
   * - o2f
     - 3.694
     - 28,493
     - 27,136
     - no tree built
     - not run
     - not run
   * - o7
     - 3.694
     - 35,588
     - 32,338
     - no tree built
     - not run
     - not run

The stock trial figures of o1b, o2f and o7 equal those recorded at the time, so the old records stand on their own
basis. On the placed database the flow basis reads 0.8 to 1.2 times the stock basis. The tree removes a large share:
each clock is one net to all its sinks on the placed database (core_clk alone took 1,712 tracks of o11's overflow),
and the flow's repair after the tree moves cells. Runs that routed had 28 to 18,204 tracks of placed overflow on the
flow basis and 1 to 8,111 after the tree, 0.04 to 0.58 of the placed figure.

Rule used from here on (``doc/plan.rst``, Judging an outline): a candidate goes to detailed routing when its placed
overflow on the flow basis is at most about 18,000 tracks, the most that the detailed router has cleared on this
design (o11), and its placed setup WNS at ss is no worse than about -0.625 ns (5% of the period). o11 is the edge of
that range: its router needed 20 minutes, and its long nets went round the crowded spine (see below).

2. The slew of the antenna nets at 3.777 mm2
--------------------------------------------

o12's sign-off missed the slew limit on 51 pins, up to 2.172 ns at ss. The pins named antbuf and ANTENNA are the
antenna repair's buffers and diodes, but they are not the cause:

- The nets are long detours. net17800 runs from load_slew17943 at (744, 942) to antbuf21061 at (747, 1462), 520 um
  apart, with 0.528 pF of wire at ss, several times what a straight route has; the other nets over the limit are of
  the same kind (0.36 to 0.53 pF over 300 to 520 um in the spine). The detailed router sent them round the crowded
  spine, and the antenna repair then hung its diodes and buffers at their far ends.
- The routed repair, which should have mended them, undid all six of its rounds. It had lifted the case analysis of
  test_mode for the whole repair (so that the test_mode tree's own slew is seen), which also freed the reset bypass
  muxes: the raw reset ports and test_mode reached the acquisition domain's recovery checks through them (-6.3 ns each,
  -11.7 ns worst, -3,984 ns in total), paths that the func mode holds off. Each round that mended slew lost a little of
  that false total and was undone as a loss (50 pins over the repair's limits at the start and 50 at the end).

Fix (commit 04b672f, ``tools/route_repair.tcl``): the case is moved from the port to the 23 pins that the test_mode
tree controls, through its buffers and inverters. The tree's 24 nets are no longer constant, so their slew is
repaired, and every path past them is timed as the sign-off's func mode times it. On o12's outline the repair then
starts at the real figures (setup +0.467 ns, 50 pins over the repair's limits), keeps three rounds and ends with no
pin over them (setup +0.068 ns against the repair's 0.05 ns margin, hold +0.058 ns).

The clean sign-off of that outline with the fix is run s777 (``runs/runs.rst``).

3. Three attempts at 3.7 mm2
----------------------------

Each attempt was placed and routed in trial form on both bases (``make place place-report``, four threads) in a
scratch tree of the committed scripts with the sizes below. Sizes are the distances in the placed database; the
plan's values are those given to ``flow/plan.tcl``, before the macros are moved onto the routing grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (mm2)
     - Spine / channels / south strip / band (um)
     - Placed cell area (mm2)
     - Placed WNS at ss (ns)
     - Overflow, stock / flow basis
     - Tightest area (flow basis)
   * - o10 (release 1.1)
     - 3.830
     - 211.1 / 52.7 / 49.9 / 448.9
     - 0.390
     - +0.007
     - 5,197 / 4,236
     - (27.6, 1849.2), west margin beside the index, 151%
   * - o11
     - 3.777
     - 190.4 / 52.7 / 49.9 / 448.9
     - 0.388
     - -0.697 (TNS -3.1)
     - 21,259 / 18,204
     - (27.6, 1476.6), west margin at channel 3, 416%
   * - a1
     - 3.691
     - 183.5 / 45.8 / 49.9 / 428.8
     - 0.394
     - -2.155 (TNS -38.4)
     - 71,658 / 68,423
     - (27.6, 1449.0), west margin at channel 3, 677%; 29.9% of the die over 100%
   * - a2
     - 3.689
     - 149.0 / 45.8 / 98.2 (47 of it the south band) / 429.5
     - 0.394
     - -2.554 (TNS -9.0)
     - 48,768 / 44,371
     - (27.6, 110.4), west margin beside the south band, 995%; 16.3% over 100%
   * - a3
     - 3.697
     - 155.9 / 52.7 / 49.9 / 448.9
     - 0.402
     - -11.344 (TNS -226.0)
     - 109,318 / 105,852
     - (27.6, 1945.8), west margin beside the index, 780%; 41.7% over 100%

None came within the basis (about 18,000 tracks), so none went to detailed routing.

a1: release 1.1's routed settings at the goal's outline
    Change: o11's regions, mouths, pins and grid, with the area taken where the counts allow it. The channels go from
    52.7 to 45.8 um, the least that holds a mouth's nets (134 tracks at 45 um against about 128 nets). The band goes
    from 448.9 to 428.8 um: its cells (0.18 mm2 before the tree, 45% of its free area at 448 um) fit at the layout
    check's 60% in about 300,000 um2, but the index macro (397.5 um) with its halo, the top strip (15 um) and about 10
    um of index strip set its height, not its cells; at 420 um the top strip beside the index has no room (the placer
    stopped with 106% in that region), and the raster pins keep 59 um of the east edge. The rest came off the spine
    (190.4 to 183.5 um). Result: overflow four times o11's. The channels' west ends and the rows above bank 6 beside
    the index overflow horizontally (channel 3 at the west margin 677%), and the spine vertically beside banks 2 to 5.
    The height cuts crowd the two west corners that were already the tightest in o11.

a2: band logic moved south
    Change: the register file, the FIFO and the packer (0.045 mm2 before the tree) go into a south band of 47 um,
    their area at 60% across the core, below the south strip; the spine narrows from 183.5 to 149.0 um to keep the
    die under 3.7 mm2, with a1's other sizes. Result: better than a1 (44,371), since the spine holds 28% fewer cells
    and their pin access, but the spine overflows vertically along its whole length (2,000 to 3,000 tracks in each
    200 um of it), as the counts say: its nets do not move with the units (about 439 across the cut south of the
    scheduler, about 2.5 tracks a um, so about 350 tracks at 149 um). The acquisition pins' corner overflows where
    the south band meets the west margin (995%).

a3: the whole cut from the spine
    Change: o11's heights kept, since a1 showed the height cuts crowding the west corners, and the area taken from the
    spine alone (190.4 to 155.9 um). Result: the worst of the three (105,852, WNS -11.3 ns): the spine's units and
    its nets both lose room, and the spine and the mouths overflow everywhere. This measures the spine's share: at
    the goal's die the spine cannot give the area by itself.

Pictures (placement, and the flow basis' overflow, red east-west and green north-south), from ``flow/picture.tcl``
and ``flow/congestion_map.py`` on the trial databases:

.. image:: pictures/outline_a1_placed.png
   :width: 240
.. image:: pictures/outline_a1_congestion.png
   :width: 240
.. image:: pictures/outline_a2_placed.png
   :width: 240
.. image:: pictures/outline_a2_congestion.png
   :width: 240
.. image:: pictures/outline_a3_placed.png
   :width: 240
.. image:: pictures/outline_a3_congestion.png
   :width: 240

What limits the outline
-----------------------

- The spine is set by its nets, not its cells: about 439 across the cut south of the scheduler and 473 north of it,
  against about 2.5 tracks a um. o11's 190 um (about 450 tracks) is the least that routed.
- The band is set by the index macro and the strips beside it, not by its cells.
- The channels are at their count (45 um), and the west corners beside channel 3 and the index were already the
  tightest areas of o11.
- The candidate not run is the narrower spine cut by an RTL change. By the counts, the largest share that the
  request path can give up is the parked write's bus (41 of the 82 write nets), if each bank keeps its own copy of a
  displaced write: the spine then needs about 16 um less, which brings o11's outline to about 3.74 mm2, still above
  the goal, at about 300 more registers (about 0.007 mm2 against a budget of 0.434 mm2). The configuration nets (about
  120) can leave the spine only if the register file's read-back leaves with them, which changes no AXI latency only
  if it stays combinational across the die. Neither was written in this release; both need the review, model and
  bench work that the plan asks for an RTL change.

4. The 3.777 mm2 outline through sign-off
----------------------------------------

Two clean ``make signoff`` runs of o11's outline (margins 14, spine 190, channels 48 um; die 1,611.06 by 2,344.64 um)
were made in scratch clones of main with the feed points at the new east edge (commit 43d0381 holds that outline).

- s777a (scripts of 256884c, the moved case, setup margin 0.05 ns): electrical now passes (0 pins over; worst slew
  0.543 ns), but slack failed on one endpoint by 0.240 ns at ss, u_bank0.p0_read_capture through the west return chain
  to u_columns.channel[3].u_resampler.stream[1].input_word[3]. The routed repair had ended at +0.068 ns on its own
  extraction; the sign-off's extraction put both clock ends later (launch 0.47 ns, capture 0.36 ns) and the data
  0.13 ns later. The routed repair now keeps 0.35 ns of setup in hand (commit 6cf5e01).
- s777b (6cf5e01 with the outline): the sign-off passed every check but the record and the die-area goal: setup WNS
  func ss +0.085 ns, hold +0.073 ns at ff in func and shift, recovery +1.208 ns, removal +0.128 ns, 0 slew, load and
  fanout misses, clock pin slew 146 ps at tt, drop 0.488% VDD / 0.432% VSS, DRC 0, LVS clean, cell area 0.428 mm2,
  hold buffers 459 (0.66%). The project's own clock check failed: core_clk's registers lay 0.630 ns apart at ss
  (limit 0.5 ns), 3.439 to 4.069 ns. Utilization was 41.1% of 1.043 mm2.

The late end is one region, not a few leaves: about 300 registers of the replay controllers and their clock gates in
the spine's middle, under two branches of the tree (132 and 175 registers), 0.25 to 0.44 ns after the mean, while
about 3,200 registers lie between 3.45 and 3.60 ns. Their wires are not detours (routed length 1.0 to 1.3 times the pins'
half perimeter on every net of the branch). The placement estimate that the tree builder balances against puts that
region at the mean; the extracted layout makes the rest of the tree faster than the estimate and this region no
faster, in the crowded middle of the 190 um spine. The estimate after global routing shows it (0.47 ns after the
mean). Three repairs were tried on copies of the layout and none was kept:

- every weak cell on the late branches one size up (buffers, inverters and clock gates to size 8 or 4): 0.590 ns;
- each late branch moved past one buffer of the tree, at global routing: the high branches are entirely late, and
  moving them onto their grandparent nets hung long new wires on the trunk (estimated spread 0.732 to 0.893 ns, and
  to 2.3 ns once the whole chain moved);
- buffers at most 400 um apart in the tree: estimated spread 0.644 ns against 0.732 ns, at 1.5 ns more latency.

The router's own repair of a routed clock tree (bounded at 0.4 ns of skew, on s777b's routed database, with the
approved cell list) changed 519 clock cells in one round and brought core_clk's skew by its own measure from
670 to 531 ps, but left axi_clk behind (1.18 ns between the two trees, whose paths join), setup +0.111 ns and hold
+0.016 ns, and undid the round. The same repair on the database after global routing, on its estimate, brought
core_clk from 732 to 690 ps but axi_clk's own skew from 192 to 539 ps, and undid that round too. A tighter skew bound
for the tree builder (0.3 ns) built the same tree. The 3.777 mm2 outline is therefore not released: it passes every
check of the sign-off, but not the project's own skew limit.

5. Release 1.2
--------------

Release 1.2 is made from the least outline that passes every check, release 1.1's 3.830 mm2, with the flow's fixes of
this release (trial basis, routed repair's case and margin). The records of its runs are in ``runs/release_1_2.rst``.

