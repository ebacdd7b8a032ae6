Release 3.2
===========

Release 3.2 mends three cases in which an index entry stayed valid over a record that the block no longer held, so
that a replay returned wrong words without a lost read. It changes the write packer alone and is rebuilt through the
whole flow on release 2.0's outline (1,604.16 by 2,303.84 um). The RTL is frozen at commit a4a86bd.

The defects
-----------

- **RUN written 0 during the clearing.** The clearing ended the moment RUN fell, with the new segment size already
  active, so the entries that it had not reached kept the earlier recording's valid word 0. A replay of entry 40
  read old words as a 64-word segment of the new size, and MAIN_LOST stayed 0.
- **A core reset during a segment's next lap.** RUN 0 clears word 0 of an abandoned segment's entry, but core_rst_n
  cleared the packer's state without writing the index, and the replay's lost rule rests on that state. Entry 0 read
  valid after the reset, and a replay returned 30 words of the newer lap.
- **A core reset after entries written under another segment size.** The active configuration is reset to SEG_LOG2 0
  while the entries are kept, so a full entry of a 2,048-word segment was read as one of 4,096 words, and 1,272 of a
  window's 2,048 columns carried words of segment 1.

The mend in ``hre_write_packer.v``: a clearing always runs to its end, whatever RUN does, and the release of
core_rst_n starts one (``clearing`` leaves reset at 1, and the index address steps only once a write has been
presented). That clearing copies no configuration. Recording starts at its end only if RUN is 1. After a core reset
every entry's word 0 therefore reads 0, STATUS reads CLEARING for about 130 core cycles, and every replay is lost
until a new recording closes a segment. The interface's Reset behaviour table and the plan say what a core reset
keeps and loses, and that the active configuration is then SEG_LOG2 0 and POST 0.

Bench and proofs
----------------

The bench gains ``test=entries``, with the three cases as written in the defect report and a fourth that writes RUN
0 and 1 again during a clearing and records under the second configuration. The reset tests now check that STATUS
reads CLEARING after each core reset until the clearing ends (128 to 170 core cycles after its cause), that every
word 0 then reads 0 with word 1 kept, and that a replay of a cleared entry is lost. The reference model clears word 0
of every entry at a core reset, and its cases were regenerated.

Each of the three cases fails on the packer of a310229 and passes on a4a86bd. The first lines of each on a310229:

.. code-block:: text

   RUN 0 during the clearing: index entry 40 word 0 is 8050f50c, expected 00000000
   RUN 0 during the clearing: replay of segment 40: EVENTS 04, expected MAIN_LOST 1 ZOOM_LOST 0
   core reset during the next lap: after the reset: index entry 0 word 0 is 80096064, expected 00000000
   core reset during the next lap: replay of segment 0: column 0 of a lost record is 7c7c2323e6e6f2f2, expected zero
   core reset after another segment size: index entry 0 word 0 reads 81307021 response 0 during the reset's clearing
   core reset after another segment size: replay of segment 0: EVENTS 04, expected MAIN_LOST 1 ZOOM_LOST 0

On a4a86bd the bench passes 12 of 12 runs from zeros and 35 of 35 from random register values (24 of them the reset
test). ``make formal`` passed on the new RTL with every fault task failing on its assertion. The patch of release
1.3's mutant 31, which the FIFO reset proof applies, now needs fuzz to apply; its rule allows it.

Weaknesses that stay, from the bench's own review:

- No valid entry reaches words written before a core reset, and the bench reads the block only at its ports, so
  nothing checks any more that a core reset leaves the history words outside the open segment as they were.
- The active configuration after a core reset (SEG_LOG2 0, POST 0) cannot be seen at the ports, since every entry is
  then not valid and the next start brings its own configuration.
- For one cycle after the release the packer is clearing but has not yet presented its first index write, so a
  look-up in that cycle would be served before entry 0 is cleared. The ports cannot reach that cycle: the first AXI
  access is accepted at the fifth axi_clk edge after the release.
- A RUN 0 to 1 on the clearing's last write is not aimed at; the restart case restarts about 40 cycles in.

Layout
------

The synthesized netlist has 24,300 cells. The first trial on the new netlist (t67) ended detailed routing with four
violations that its rounds could not open, and extraction then refused the layout. Three were met1 spacings to the
keep-out's obstruction beside slew buffers placed against its west edge, and one a met2 short at bank 4's spine-side
corner between a net of its request logic and a slew buffer's net. The rows beside the keep-out now stop six sites
short of its west edge, and the hook after detailed routing routes the nets of any violation again alone before the
routed repair (``flow/route_knots.tcl``). t68 routed with no violation and passed the sign-off's timing and
electrical groups, but the clock check failed:

.. code-block:: text

   FAIL skew core_clk slow: 0.700 ns (limit 0.5 ns)
   FAIL SRAM u_bank3.u_macro slow: clock pins 4.224 to 4.397 ns, 123 registers at its pins 3.976 to 4.197 ns, mean against mean +0.217 ns (limit 0.2 ns)

The latest registers were the capture registers of banks 2, 4 and 6 and bank 4's port-1 request registers, up to
0.47 ns after the mean. The core_clk net that feeds the west column's upper banks had come back from detailed routing
2,933 um long over a half perimeter of 942 um, with a slew of 0.50 ns at ss. The routed database's detour step now
routes clock nets again when their wire is over twice their half perimeter (t69: that net 1,249 um, skew 0.556 ns).

The rest of the skew is the tree's balance on estimated wires. At ss the branch of the first split that feeds the
north band and the spine's north half reached its 4,561 registers at 3.714 to 4.043 ns, and the branch of the lower
bank rows its 1,749 at 3.920 to 4.270 ns. Bank 3's port-1 gate, like those of banks 1 and 5, hangs on one leaf net of
the east margin, 1,485 um long. A clock step on the routed database (``flow/clock_branch.tcl``, ahead of the filler
cells) times the registers on the kit's extraction. It puts a clock buffer in front of the leading branch, and gives
the port-1 gates of the banks whose clock pins run more than 0.10 ns late the net ahead of their leaf, which a
clkbuf_16 then drives.

.. list-table:: Trials on the routed database of t68 (each judged by the sign-off's timing and electrical groups and
   the clock check on the sign-off's extraction)
   :header-rows: 1

   * - Trial
     - Change
     - core_clk skew at ss (limit 0.5 ns)
     - SRAM pins against their registers (limit 0.2 ns)
     - Hold at ff
   * - t68
     - none
     - 0.700
     - bank 3 +0.217
     - +0.110
   * - t69
     - clock detours routed again
     - 0.556
     - bank 3 +0.217
     - +0.110
   * - t70
     - t69 and a clkbuf_2 in front of the north branch
     - 0.648 (the north branch now 0.39 ns later, the south 0.13 ns earlier)
     - bank 3 +0.217, bank 7 +0.239
     - +0.011
   * - t71
     - a clkbuf_16 there, and the gates of banks 1, 3 and 5 at drive 2
     - 0.391
     - bank 3 +0.237
     - +0.111
   * - t72
     - a clkbuf_8 there, gates as t71
     - 0.437
     - bank 3 +0.238
     - +0.097
   * - t73
     - t71 with the gates at drive 4
     - 0.391
     - bank 3 +0.235
     - +0.110
   * - t74
     - clkbuf_16 branch buffer, bank 3's port-1 gate on the net ahead of its leaf
     - 0.437
     - bank 1 +0.208, bank 3 -0.038
     - +0.110
   * - t75
     - t74 with bank 1's gate moved as well
     - 0.612
     - bank 5 +0.257
     - +0.054
   * - t76
     - t74 with that net's driver at clkbuf_16
     - 0.432
     - bank 1 +0.206
     - +0.093
   * - t77
     - t74 with that net's driver at clkbuf_8
     - 0.489
     - bank 1 +0.234, bank 5 +0.201
     - +0.077
   * - t78
     - t76 with banks 1 and 3 moved (aim 0.10 ns)
     - 0.469
     - -0.027 to +0.189 (bank 5), 0 misses
     - +0.073
   * - t79
     - t76 with banks 1, 3 and 5 moved
     - 0.591 (bank 5's leaf registers late)
     - within 0.2
     - +0.022

In t71 to t73 the step compared the timer's escaped register names with the database's and found only a few
registers at each macro, so its aim picked banks 1, 3 and 5 by chance; a repeat of t71 with half of the name fix
gave the same figures. The drive of the gates barely mattered, so those trials still show the effect of the branch
buffer. t78 is the release's layout: setup +0.588 ns at ss, and every group of the sign-off's timing and
electrical checks passing. It is the layout of the release commit 7612a6e. The later af8fb7d only moves the step's
extraction into ``tools/``, and the late stages then give the same DEF.

The hand-off check of the shift model at ss, run on t68's build, found 0 misses, from -7.9 ps (axi_rdata[6]
clock-to-output) to +2.2 ps (scan_in[7] setup); release 3.1's miss at acq_rst_n was +13.7 ps.

Sign-off
--------

record-11 is ``make record`` on t78's build: SIGNOFF PASS, 30 passed, with the 34 figures of ``runs/signoff.csv``
written. signoff-30, the clean ``make signoff`` of 279adef (t68's inputs), had failed on the record alone (excepted
endpoints 548 against release 3.1's 552) and on the clock check, and passed every other check and proof in 52.7
min. A first clean run of the release commit was stopped during its routing once CI's dry run had failed (below).

signoff-31 is the clean ``make signoff`` of the release commit 7612a6e in a fresh clone, at 8 threads. It took 57.6 min
and gave **SIGNOFF PASS pune_hre: 31 passed** in one run, the lock and the record among them. Its routed DEF is byte
for byte t78's, and its figures are record-11's. Every own check and proof passed in the same run:

.. code-block:: text

   SIGNOFF PASS pune_hre: 31 passed; not applicable: frozen, rebuilt, levels
   PASS hold buffers: 432 cells, 2496.1 um2 of 449153.3 um2 cell area, 0.56% (limit 8%)
   PASS check_cells: no disallowed cell
   check_layout: 0 misses
   check_clocks: 0 misses
   scan_shift: PASS
   random start: 24 of 24 seeds pass on 6_final.v
   random start: 0 of 24 seeds pass on no_reset.v
   formal: macro_clock task index fails on the bad input, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (record-9)
     - Release 3.2 (signoff-31)
   * - Setup WNS, func ss / tt / ff
     - +0.490 / +4.045 / +5.171 ns
     - +0.588 / +4.046 / +5.144 ns
   * - Setup WNS, shift ss / tt / ff
     - +3.815 / +8.227 / +9.988 ns
     - +4.908 / +8.699 / +10.277 ns
   * - Hold WNS, ff / tt / ss (both modes)
     - +0.122 / +0.235 / +0.515 ns
     - +0.073 / +0.168 / +0.395 ns
   * - Removal at ff / recovery at ss
     - +0.136 / +6.198 ns
     - +0.132 / +2.959 ns
   * - core_clk skew at ss / ff
     - 0.368 / 0.102 ns
     - 0.469 / 0.215 ns
   * - axi_clk against core_clk at ss
     - +0.175 ns
     - +0.090 ns
   * - SRAM clock pins against their registers
     - -0.119 to +0.056 ns
     - -0.027 to +0.189 ns
   * - Register clock pin slew at tt
     - 115 ps
     - 123 ps
   * - SRAM clock pin slew at tt / ss
     - up to 133 / 219 ps
     - up to 129 / 211 ps
   * - Worst slew anywhere (ss)
     - 0.545 ns
     - 0.492 ns
   * - Static IR drop, VDD / VSS
     - 0.488% / 0.412%
     - 0.684% / 0.536%
   * - Power at tt on the workload
     - 79.22 mW
     - 79.78 mW
   * - Hold buffers
     - 287 (0.31%)
     - 432 (0.56%)
   * - Cells after synthesis / placed instances
     - 24,217 / 39,761
     - 24,300 / 40,476
   * - Utilization
     - 46.4%
     - 46.7%
   * - Spare groups, worst logic cell
     - 33, 186.0 um
     - 32, 183.6 um

The static drop now exceeds the plan's share of 0.5% a rail for the block, though the specification's 3% is met. Both
worst points lie in the south strip under bank 0, where the cells draw 1.57 mW against 0.15 mW under bank 1, among
them the acq_clk tree's root and core_clk trunk buffers, and where the rails are fed only from the straps of the west
margin and of the spine, 690 um apart. The grid was not changed. Main's later layout meets the share (record-12,
below), so the miss no longer stands in ``signoff/pending``.

The release bars and the hand-off views (``make release``) were not run for release 3.2.

CI and the layout after the release commit
------------------------------------------

ci-19, the CI dry run of 6d9666d (the release's flow) in a clean clone with an empty HOME, failed at the early
sign-off on the placed design:

.. code-block:: text

   FAIL  placement    1 of 2 items passed, 16 s
           fail taps: 1 cells lie over 15 um from a tap: u_bank6.u_p1_capture_gate.u_cell at (509.91, 2290.24)

The top row over the index is tapped at 27.6 um over the index and its halo only. East of the halo its first tap of
the tap step stood 34.5 um after the last of these, and the global placement had put bank 6's port-1 capture gate
between them, 17 um from either. After the tree the gate stands at its bank, so the routed layout passes the
sign-off's tap rule, but the release commit's placement does not. The tap step now runs half a pitch further
(d0ac3ee), and ci-20 of that commit passed in 20.2 min, with the placed netlist EQUIVALENT to the RTL.

The new placement gives a new layout, and it is not closed:

- **t80** (d0ac3ee): routed with no violation, clock check 0 misses (core_clk skew 0.408 ns), setup +0.243 ns. The
  clock step stopped the flow once, on an antenna load cell that it took for a branch of the split (mended in
  f2f8eff), and the electrical group failed with 15 pins over slew at ss (worst 2.652 ns) and one output at 361 fF.
  An antenna load cell stood in the west margin, 680 um from its net's other pins, and the detour step had counted
  it in the net's box.
- **t81** (a2cf487, the detour step counts load cells with diodes): that net and the capacitance miss are cleared.
  13 pins stay over 0.75 ns at ss (worst 1.066 ns at load_slew82798/A, beside an antenna diode), with setup
  +0.242 ns, hold +0.073 ns and the clock check at 0 misses (skew 0.412 ns).

- **t82** (0a38da6, the routed repair runs once more ahead of the filler cells, on the wires that the detour and
  clock steps leave): the sign-off's timing and electrical groups pass (setup +0.361 ns, hold +0.073 ns, 0 pins over
  the slew limit), and the clock check passes with core_clk skew 0.411 ns and every SRAM within -0.103 to +0.083 ns
  of its registers; the clock step found the branches within 0.05 ns and no bank over its aim, so it changed
  nothing. The layout check fails twice:

  .. code-block:: text

     FAIL density north band: 60.1% of 0.399 mm2
     FAIL spare distance: worst 212.0 um from _3596_ at (1584.5, 730.3) to spare group 11

  A clean ``make signoff`` of 9f90f0b was started and stopped once these misses were seen.

The misses of t82 were listed in ``signoff/pending`` under keys that the layout check does not read, since the placed
design passes both rules; under the check's own keys the CI dry run ci-22 failed on them, and ci-23, the dry run of
a2aefd0, passed in 19.4 min. The sign-off's faults items run the layout check on the routed layout without their
fault first, so a clean ``make signoff`` of b718a46 failed on four of them (bank_unmirrored, spare_group_removed,
spare_flop_driven and flop_off_chain: "the command fails without the fault: check_layout: 2 misses").

- **t83** (b718a46, ``make layout`` on a new build, 8 threads, 47 min): the same final DEF as t82 and the same two
  misses. Read stage by stage from each saved database, the north band held 54.2% of its free area placed, 56.2%
  after the tree, 59.9% after global routing's repair (about 13,900 um2 more, among them 878 more buf_1 cells and
  8,150 um2 more of slew buffers) and 60.1% routed, about 350 um2 over the limit. _3596_, a clkbuf_1 of the synthesized netlist in the east
  margin, stood 192.8 um from spare group 11 at placement and 212.0 um after the tree stage, which moved it from
  y 749.4 to 730.3 um; the routed repair did not move it.
- **t84** (0ea336f, the layout rules step on the routed database, ``flow/route_rules.tcl``; the whole flow on 8
  threads): the step set _3596_ 190.3 um from its group, gave 326 band cells the next smaller drive of their family
  (76 refused by its slack, slew and hold aims; 1,415 um2 less) and routed 900 nets again, and the flow's own timing
  stayed at +0.358 / +0.084 ns with no slew, load or fanout violator and no antenna net. The layout check passes with
  0 misses:

  .. code-block:: text

     PASS density north band: 59.7% of 0.399 mm2
     PASS spare distance: worst 190.3 um from _3596_ at (1584.5, 752.1) to spare group 11, ... (limit 200 um)

  In its first form, on t83's final database with the fillers taken out, the step stopped the flow as it should: 7
  pins past the 0.75 ns slew limit (worst 1.27 ns at rebuffer71276/A) on nets of 125 to 406 um half perimeter that
  the router had sent 1,626 to 1,949 um round the strip above the top bank row. The detour step now follows the
  step's routing and routes such nets alone; in t84 it found three and the step ended with none over the limit.

record-12 is ``make record`` on t84's build: SIGNOFF PASS, 30 passed, faults 10 of 10, with the 34 figures of
``runs/signoff.csv`` renewed (setup +0.372 ns at func ss, hold +0.075 ns at ff, 0 pins over the slew limit, worst
0.484 ns at u_bank7.u_macro/addr1[8], power 78.3 mW at tt, cell area 445,154 um2). Its static drop is 0.442% on VDD
and 0.404% on VSS, with both worst points in the north band (1284.1, 2091.7 and 1291.9, 2089.0 um), within the
plan's share of 0.5% a rail that release 3.2's layout exceeds.

ci-25, the CI dry run of 31aa680 in a clean clone with an empty HOME, passed in 17 min at low priority beside
signoff-32's flow, with the placed netlist EQUIVALENT and 0 layout-check misses on the placement.

signoff-32 is the clean ``make signoff`` of a253c4c in a fresh clone under the build cache, at 8 threads. It took
84 min; its routed DEF is byte for byte t84's, and it gave SIGNOFF PASS with every own check and proof passing:

.. code-block:: text

   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  faults       10 of 10 items passed, 51 s
   PASS hold buffers: 578 cells, 3118.0 um2 of 445154.4 um2 cell area, 0.70% (limit 8%)
   PASS check_cells: no disallowed cell
   check_layout: 0 misses
   PASS skew core_clk slow: 0.402 ns (limit 0.5 ns)
   check_clocks: 0 misses
   scan_shift: PASS
   random start: 24 of 24 seeds pass on 6_final.v
   formal: macro_clock task index fails on the bad input, as it must

The clone stood where the locked limits are not found, so the lock item was not applicable in that run; record-12,
run in the main checkout on the same layout, passed it (2 of 2 items).

ci-26, the CI dry run of 8da3a1c, passed in 19 min beside signoff-33's flow, EQUIVALENT, with 0 layout-check
misses. signoff-33 is the clean ``make signoff`` of 8da3a1c in a fresh clone beside the main checkout, where the
locked limits are found, at 8 threads. It took 87 min; its routed DEF is byte for byte t84's, and it gave
**SIGNOFF PASS pune_hre: 31 passed; not applicable: frozen, rebuilt, levels**, with the lock (2 of 2 items) and
faults (10 of 10) among them, and every own check and proof passing as in signoff-32 (check_layout and check_clocks
0 misses, random start 24 of 24 seeds on 6_final.v, each formal bad input failing as it must).
