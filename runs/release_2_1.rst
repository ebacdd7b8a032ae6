Release 2.1
===========

Release 2.1 keeps release 2.0's RTL (frozen at 51b060c) and outline. It signs the block off in one clean run, brings
the integration notes and hand-off views to the 3.696 mm2 layout, mends the routed repair's extraction, and closes
test and model items that release 2.0 left open.

Sign-off of release 2.0's layout
--------------------------------

signoff-24 is a clean ``make signoff`` of commit d550dd9 in a fresh clone, at eight threads. That commit holds
record-6's ``runs/signoff.csv`` and release 2.0's layout inputs (commit 1c32224). It took 56 minutes and gave:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS pune_hre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every project check of ``make signoff`` passed: layout check 0 misses, clock check 0 misses, hold buffers, cell list,
scan shift and four-state runs on both netlists, random start 24 of 24 seeds on both netlists and the fault netlist
failing, and ``make formal``. The layout repeated signoff-23's exactly (setup +0.380 ns at ss, hold +0.085 ns at ff,
IR 0.436%, the same worst paths and figures). The groups not applicable were lock (the clone has no locked copy
beside it), frozen and rebuilt (no ECO and no committed views), levels (one level) and faults (no table yet).

Sign-off of release 2.1
-----------------------

signoff-25 is a clean ``make signoff`` of commit ffefd22 in a fresh clone, at eight threads, with the faults table
and record-7's ``runs/signoff.csv``. It took 51.0 minutes and gave SIGNOFF PASS in one run:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 95 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its placed, tree and routed databases have t41's checksums, and every figure equals record-7's: setup +0.350 ns at ss
(+4.834 tt, +5.089 ff) and +4.219 ns in shift, hold +0.085 ns at ff (+0.189 tt, +0.473 ss), worst slew 0.522 ns, IR
0.436% on VSS and 0.402% on VDD, 410 hold buffers (0.44%), 23,971 cells (23,982 with buffers and ties), 110.2 mW.
Every project check passed: hold buffers, cell list, layout check 0 misses, clock check 0 misses (core_clk skew
0.448 ns at ss, the copies -0.123 to +0.328 ns), scan shift and four-state on both netlists, random start 24 of 24 on
both and 0 of 24 on the fault netlist, and ``make formal`` (scheduler_bound 12 s, replay_reset 185 s, fifo_reset
367 s, config_copy 15 s and its fault 4 s, request_path 48 s and its fault 18 s). Lock is not applicable in a clone,
which has no locked limits beside it (``signoff lock`` on main gives LOCK PASS), frozen and rebuilt because there is
no ECO and no committed view, and levels because the block has one level.

release-8 then ran ``make release`` on signoff-25's build (34 min). Every check of the release bars passed but the
faults group, and the hand-off check passed:

.. code-block:: text

   ERROR faults       7 of 8 items passed, 770 s
           error copy_clock_late: the command fails without the fault: make[1]: *** [flow.mk:144: clock-check] Error 1
   SIGNOFF FAIL pune_hre (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels

The clean copy's clock check found no ``build/signoff/full/parasitics/ss_100C_1v60.spef``: the sign-off copies a
build for a planted fault without its own output folders, although the fault named the file under ``needs``. The
scan chain fault, the other one planted only at a release, passed. ``make signoff`` now keeps a copy of the slow and
fast parasitics in ``build/flow/checks/base/parasitics``, where the clock check and the fault read them (commit
dafdc39). On signoff-25's build the fault alone, set to run outside a release, then passed in 142 s ("FAIL copy
u_zoom_config"). The flow and its layout are unchanged, and dafdc39 became the release commit, with its own clean run.

signoff-26 is the clean ``make signoff`` of the release commit dafdc39, in a fresh clone at eight threads. It took
54.4 minutes and gave SIGNOFF PASS in one run, with every project check and proof passing:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 96 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its routed database has t41's and signoff-25's checksum, and every figure of the report equals signoff-25's. The
proofs took 16 s (scheduler_bound), 200 s (replay_reset), 395 s (fifo_reset), 16 s and 6 s (config_copy and its
fault), 46 s and 19 s (request_path and its fault).

release-9 ran ``make release`` on signoff-26's build (30.6 min) and passed: the release bars gave SIGNOFF PASS with
all eight planted faults caught, the scan chain and clock faults among them, and the hand-off check passed.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 661 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels
   check_timing_model: pune_hre_shift_tt_025C_1v80.lib: 440 port checks compared, 20 untimed in both, model against
       block from -3.6 ps (axi_bresp[1] clock-to-output min) to +2.6 ps (scan_out[6] clock-to-output max), allowed
       -50 to +5 ps, 0 misses
   check_abstract: 0 misses

The six models were within -10.1 to +1.5 ps of the block at ss, -3.6 to +2.6 ps at tt and -3.3 to +0.5 ps at ff, in
func and in shift, with 0 misses each.

ci-12 (ffefd22) and ci-13 (dafdc39) ran ``.ci/run`` in clean clones with an empty HOME. Both passed, in 17.6 and
18.7 minutes, each beside a sign-off run, and the placed netlist was EQUIVALENT in both.

Extraction of the routed repair
-------------------------------

The routed repair aimed under 0.55 ns of slew on its own extraction, because a detoured net had read about 30% more
slew in the sign-off's. We compared the two extractions net by net on signoff-23's routed layout, which equals
signoff-24's. Both read the kit's slow-corner rules. The repair extracts in the router, the sign-off in OpenRCX.

.. list-table:: The worst twenty nets by sign-off slew at ss, sign-off over repair
   :header-rows: 1

   * - Repair's extraction
     - Resistance
     - Capacitance
     - Slew
   * - as the repair ran (platform cut resistances)
     - +11.1% (up to +32%)
     - +4.3%
     - +4.2%
   * - with the kit's cut resistances
     - +2.4%
     - +4.3%
     - +4.0%
   * - with the kit's cut resistances, no metal fill (what the repair sees before fill)
     - +2.4%
     - +9.5%
     - +8.6% (up to +22%)

Two causes were found:

- Cut resistance, a flow setting. The platform's layer settings give via3 0.377 ohm and via4 0.0058 ohm a cut, where
  the kit's technology LEF gives 3.41 and 0.38 ohm (mcon 9.3, via 4.5, via2 3.41 in both), and the sign-off extracts
  with the kit's values. The flow keeps the platform's values in its database, so the repair read 11% less resistance
  on these nets, two thirds of the gap in via3 cuts (73% over the worst 200 nets). With the kit's values set the gap
  is 2.4% on the twenty and 2.3% on 200. On the clock net clknet_5_2_0_core_clk, with many via3 jogs, 14% remains
  and its cause was not found.
- Coupling capacitance, not a setting. Ground capacitance agrees within 1%. The sign-off couples 15.5% more
  capacitance to the twenty nets (6.4% over 200): about 12% more per neighbour pair, and coupling to wires on the
  next layer about 0.7 um to the side, which the router's extraction leaves out (net76261 on met1 beside a met3 wire
  over 196 um: 2.25 fF in the sign-off, none in the router). At SRAM address pins the gap is largest: net61103 has
  35.8 fF of coupling in the sign-off against 5.7 fF. No extraction option of the router closed it.

The ``-exact`` option, the rules file, the corner and the clock nets' non-default rule were ruled out. The earlier
30% came from the platform's rules on trial t21; with the kit's rules the t31 net of 1,623 um read 0.647 ns here
against 0.774 ns in the sign-off, a ratio of 1.20, all of it coupling.

The repair now sets the kit's cut resistances before it extracts (``tools/route_repair.tcl``). That fixes resistance
but barely moves slew (0.2% on the twenty nets), so any new aim has to follow from the correlation. Over the nets that
the repair read at 0.4 ns or more on three layouts (signoff-23, t21, t31), the sign-off read at most 1.21 times as
slow, and at most 0.132 ns slower (an SRAM address pin of t21). An aim of 0.58 ns would keep 0.038 ns, about two
standard deviations of that excess, under the 0.75 ns limit, and no net that the repair read at 0.60 ns or less
reached 0.75 ns on any of the three layouts. We ran the whole flow twice from signoff-24's synthesized netlist (eight
threads, placement and tree identical to signoff-24's), and judged each layout with the sign-off's record run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Repair's end (own extraction)
     - Sign-off
   * - t40
     - kit's cut resistances, aim 0.58 ns
     - setup +0.363 ns, 6 pins over the aim, rounds 3 and 4 undone because their cells did not route
     - FAIL electrical: 6 pins over 0.75 ns at ss, worst _3122_/B 1.047 ns and rebuffer71312/A 1.046 ns; setup
       +0.305 ns, every other group passing (record run, 20.5 min)
   * - t41
     - kit's cut resistances, aim 0.55 ns
     - setup +0.421 ns, 1 pin over the aim
     - SIGNOFF PASS, 29 passed (record run, 20.2 min): setup +0.350 ns at ss, worst slew 0.522 ns, hold +0.085 ns
       at ff, IR 0.436% on VSS; hold buffers 410 (0.44%), layout and clock checks 0 misses

The slow pins of t40 lie on net76261, third of the twenty nets above, which signoff-24 read at 0.506 ns. The t40
repair began with 108 pins over its aim (141 in t41), kept two rounds, and undid rounds 3 and 4 because their cells
did not route, so six pins stayed over the aim. Why the sign-off then read one of them at 1.047 ns was not traced.
One trial does not show that 0.58 ns fails in general, but it shows no gain worth the risk, so the aim stays at
0.55 ns. The cut resistances stay, since they make the repair's resistance the sign-off's.

Worst paths of signoff-24
-------------------------

The paths below were reported from signoff-24's database and parasitics with the project's SDC in OpenSTA, one path
group at a time, and the worst of each class agrees with the sign-off's own reports. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, ss, func
     - Hold, ff, func
     - What limits it
     - First step for more margin
   * - Core register to register
     - +0.380, bank 1 capture to channel 2's resampler input
     - +0.085, scan path inside the resampler's input buffer (SCD)
     - setup: the return chain from bank 1 through the five east return stages to the column path in the band,
       10.96 ns of data with 22 wire repeaters, and a capture clock 0.43 ns earlier than the launch. Hold: a scan
       hop between neighbouring flops with the tree's local skew
     - a later capture clock for the column path's input registers (useful skew), then wider spacing for the return
       chain's long nets on met3 and met4
   * - SRAM read in the half cycle
     - +4.500, bank 2 dout1[15] to its capture register
     - +6.420
     - the macro's typical view with the 10% derate, read at the falling edge
     - none needed; figures rest on the typical view and are estimates
   * - Acquisition input (5.2 ns budget)
     - +2.564, acq_valid to the input word register
     - +0.181, acq_data[3]
     - setup: the route from the west pins to the input register, 4.26 ns through eight repeaters and the valid
       gate. Hold: a data pin next to its register
     - a region for the acquisition input register beside the west pins
   * - Raster output (5.6 ns budget)
     - +5.001, ras_last
     - +0.288, ras_data[30]
     - the output register's clock arrival (3.72 ns) and two buffers to the east edge
     - none needed
   * - AXI input (12.5 ns budget)
     - +4.407, axi_araddr[2] to read data bit 9
     - +0.144, axi_araddr[11] to rresp[1]
     - setup: the register file's read address decode and read data multiplexer, 6.66 ns with wire repeaters
       between the stages. Hold: a short path from the port
     - none needed at setup. At hold, the parent's own input hold budget decides
   * - AXI output (12.5 ns budget)
     - +7.446, axi_rdata[16]
     - +0.250, axi_rresp[0]
     - clock-to-output and the run to the south edge
     - none needed
   * - Configuration copies
     - +4.029, record copy's run bit to the packer
     - +0.157, zoom columns copy's step[7] to the column control
     - hold: axi_clk at the copy against core_clk at the load, balanced to within 0.33 ns at ss and 0.09 ns at ff
     - a hold buffer on the few copy outputs nearest their loads, if the parent's port alignment needs more room

In shift, at ss, the worst setup is +4.219 ns, from a FIFO word to the packer, on the 12.5 ns maximum delay of the
qualified crossing, which both modes keep. The scan paths themselves have more than 17 ns to spare at 50 ns, and shift
hold at ff equals func's (+0.085 ns, the same scan hop). Removal is the tightest asynchronous check (+0.097 ns at ff,
the acquisition side's reset synchroniser to the read pointer synchroniser), and recovery has +4.405 ns at ss.

.. code-block:: text

   Startpoint: u_bank1.p0_capture[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_columns.channel[2].u_resampler.stream[0].input_word[6]$_DFF_P_
                               3.823    3.823   clock network delay (propagated)
        1  0.064  0.169  0.471    5.796 v u_return_east0._071_/X (sky130_fd_sc_hd__and2_4)
        1  0.009  0.150  0.622    6.754 v u_return_east1._063_/X (sky130_fd_sc_hd__a221o_1)
        1  0.005  0.113  0.571    7.824 v u_return_east2._063_/X (sky130_fd_sc_hd__a221o_1)
        1  0.005  0.112  0.540   12.776 v u_return_east3._063_/X (sky130_fd_sc_hd__a221o_1)
        1  0.004  0.066  0.378   13.501 v u_return_east4._061_/X (sky130_fd_sc_hd__a21o_1)
                                         14.779   data arrival time
                               3.397   15.897   clock network delay (propagated)
                              -0.400   15.497   clock uncertainty
                              -0.444   15.159   library setup time
                                          0.380   slack (MET)

Release 2.1's layout is t41's. Its record run, record-7, wrote ``runs/signoff.csv`` (commit d36f30f): cell area
0.431 mm2 (0.432 in release 2.0), setup +0.350 ns (+0.380), hold +0.085 ns, wire length 2.527 m (2.528). The placed,
tree and global route databases have signoff-24's checksums, so the change lies in the routed repair alone.

Hand-off views
--------------

``make handoff`` now writes a Liberty model of the shift mode at each corner beside the func model, each in a session
of its own from the shift SDC of its corner, and ``make handoff-check`` checks all six against the routed netlist
(``doc/integration.rst``, Checks of the views). On release 2.0's layout (handoff-24) and on release 2.1's
(handoff-41) all six had 0 misses and the abstract 0 misses. A copy of the tt shift model with one setup arc lowered by
20 ps failed with one miss of +20.5 ps. The func model timed under the shift SDC was 4.7 ns optimistic on core_rst_n,
so it cannot stand in for shift.

Planted faults
--------------

The sign-off's faults table now holds the bad inputs of the project's own checks (``signoff/pune_hre.toml``,
``tests/faults/``). Each is planted in a copy of the project and its build, and the command must pass on a clean copy
and fail on the planted one with the expected message.

.. list-table::
   :header-rows: 1

   * - Fault
     - Own check
     - When
   * - drop count bit 0 without its clear in the synthesized netlist
     - reset test from random start states (``make random-start-no-reset``)
     - every sign-off
   * - AXI write response valid without its clear in the synthesized netlist
     - four-state reset run (``make four-state-netlist``)
     - every sign-off
   * - stream copy that never loads step[11:8]
     - ``config_copy`` proof
     - every sign-off
   * - each bank's park copy loading for the next bank
     - ``request_path`` proof
     - every sign-off
   * - a buf_12 in the routed netlist
     - cell list check
     - every sign-off
   * - bank 0 placed unmirrored in the routed DEF
     - layout check
     - every sign-off
   * - one scan flop's scan input tied low in the placed netlist
     - scan shift simulation
     - release bars (the simulation builds for about five minutes)
   * - the zoom copy's gated clock nets at a thousand times their resistance in the slow parasitics
     - clock check (``make clock-check``)
     - release bars (it reads make signoff's parasitics)

``signoff run --only faults`` on signoff-23's files passed 6 of 6 in 134 s, record-7 passed them in 98 s and
signoff-25 in 95 s. By hand, the scan chain fault failed chain 7 ("broken after u_columns.u_control.fir_last[1]"), and
the clock fault failed the zoom copy at -11.5 ns while the clean check passed in 62 s. At release-8 the scan chain
fault passed and the clock fault could not run, as told above. The make targets that ran the proofs' and the random
start's bad inputs before stay, so ``make formal`` and ``make signoff`` still show them failing as they must.

Message model
-------------

The Murphi message model now keeps a parked write where the RTL keeps it: the scheduler holds the valid bit and the
address, and each bank holds its own copy, loaded by the park strobe and written under the park grant in the next
cycle (``doc/plan.rst``, Protocol models). Five errors and two invariants check it, and ``make model`` runs eight
altered copies, each of which must stop at its own error. ``make model`` (four threads) gave 163,369 states in 3 s for
the two-segment form and 316,044 in 5 s for the one-segment form, the same counts as with the central park, and
1,252,851 states in 248 s for the pipeline model. Two probes found that the lap rule alone could not see a copy's
contents at this size, so the model keeps the parked word's lap itself and compares the write under a park grant
with it. The pipeline model's five altered copies of release 2.0 were run by hand then and are not in ``make model``.
