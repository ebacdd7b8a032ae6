Release 3.0: gated macro clocks
===============================

Release 3.0 gates the clocks of the nine SRAMs (commit 0c4e24a). Each port clock passes the edges at which its chip
select is low and the edge after each, through a clock gate enabled by the port's request register ORed with its
copy from one edge before. The index macro's port 1 takes port 0's gated clock, and the capture registers of each
bank load only at the edge after a read of their port. The workload run on this RTL gives release 2.1's port figures
(replay rate 1.856 words per core cycle, no word dropped).

Where the power goes
--------------------

Release 2.1's power comes from signoff-26, the clean sign-off of commit dafdc39: 110.235 mW at tt 1.80 V 25 C in
mode func, from the activity of its own workload run (267,006.25 ns). The sign-off writes the power of every instance
to ``power/instances.tsv`` and adds the limits' fixed 5.0 mW for each SRAM instance, which is not in that table. The
tables below were printed in signoff-26's build by::

    python3 checks/power_breakdown.py --report build/signoff/full/report.json \
        --instances build/signoff/full/power/instances.tsv \
        --netlist build/flow/results/sky130hd/pune_hre/base/6_final.v

The script refuses a report without the power figures, a table without one of its columns or with a line that does
not parse, and any case where the kinds or the units do not add up to ``power_mw`` within 0.1 mW or more than 1% of
the power stays in no unit. ``make power-cases`` runs it on the bad inputs in ``tests/cases/power``.

Power by kind
~~~~~~~~~~~~~

Flip-flops and latches are told apart by their cell, clock gates are the sdlclkp cells, and the clock buffers and
inverters are the cells named by the tree builder and the clock trim and delay buffers.

====================================================  ======  ============  ============  ==========  =======
Kind                                                  Cells   Dynamic (mW)  Leakage (mW)  Total (mW)  Share
====================================================  ======  ============  ============  ==========  =======
SRAM macros, fixed figure of the limits (9 x 5.0 mW)  9       45.000                      45.000      40.8 %
SRAM macros, timing view                              9       38.422        0.151         38.573      35.0 %
Clock tree, buffers and inverters                     1222    8.920         0.000         8.920       8.1 %
Clock tree, clock gates                               174     0.536         0.000         0.536       0.5 %
Sequential, flip-flops                                7231    11.300        0.000         11.300      10.3 %
Sequential, latches                                   0       0.000         0.000         0.000       0.0 %
Combinational                                         29364   5.906         0.000         5.906       5.4 %
Fill, tap and antenna cells                           94079   0.000         0.000         0.000       0.0 %
Total                                                 132079  110.083       0.152         110.235     100.0 %
====================================================  ======  ============  ============  ==========  =======

Leakage is 0.152 mW in all, and 0.151 mW of it is in the SRAM views. The totals of each kind equal the sign-off's
own groups to the microwatt (macros 83.573, clock 9.456, sequential 11.300 and combinational 5.906 mW), so the two
classifications agree. The SRAMs take 83.6 mW (75.8%). Of this, 45 mW is the limits' fixed figure, which no change
of the design moves, and 38.4 mW is the energy that the views charge at the macros' clock pins.

Power by unit
~~~~~~~~~~~~~

A cell belongs to the unit whose instance path in ``pune_hre.v`` begins its name. The router names 13,132 repair,
hold, antenna and port buffers after itself (``load_slew``, ``rebuffer``, ``remap``, ``hold``, ``antbuf``,
``antload``, ``wire``, ``input``, ``output``). We follow each of them through the routed netlist to the unit whose
cells its output reaches. An output buffer reaches only a port and goes to the unit that drives it. These buffers
take 4.778 mW, mostly in switching, and 2.9 mW of it serves the banks and the return path. The clock tree row holds
the cells of the tree builder and the trim and delay buffers, and the clock gates stay in their units.

============================================  ======  =============  ==============  ============  ==========  =======
Unit                                          Cells   Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share
============================================  ======  =============  ==============  ============  ==========  =======
SRAM macros, fixed figure of the limits       9       45.000         0.000           0.000         45.000      40.8 %
Banks, SRAM macros (view)                     8       35.350         0.004           0.142         35.495      32.2 %
Banks, logic                                  4706    4.246          2.055           0.000         6.301       5.7 %
Index, SRAM macro (view)                      1       3.069          0.000           0.010         3.078       2.8 %
Index, logic and port                         457     0.270          0.003           0.000         0.274       0.2 %
Scheduler                                     8       0.025          0.002           0.000         0.027       0.0 %
Return path                                   3101    0.511          0.619           0.000         1.131       1.0 %
Raster                                        1963    0.519          0.314           0.000         0.834       0.8 %
Resamplers and column path                    16773   4.454          0.616           0.000         5.070       4.6 %
Register file and configuration copies        2217    0.237          0.034           0.000         0.270       0.2 %
Write packer, FIFO and acquisition input      2708    1.490          1.016           0.000         2.506       2.3 %
Replay controllers                            4059    0.961          0.147           0.000         1.107       1.0 %
Reset synchronizers                           28      0.030          0.000           0.000         0.030       0.0 %
Clock tree                                    1222    2.898          6.022           0.000         8.920       8.1 %
Fill, tap and antenna cells                   94079   0.000          0.000           0.000         0.000       0.0 %
Unassigned, top-level logic outside any unit  749     0.055          0.138           0.000         0.192       0.2 %
Total                                         132079  99.113         10.970          0.152         110.235     100.0 %
============================================  ======  =============  ==============  ============  ==========  =======

The fixed figure is counted in the internal column. The scheduler's grants are combinational, and synthesis
optimises them across the unit borders into the banks and the top level, so its row holds little more than its six
registers. The only unassigned row is the top-level logic that synthesis left without a unit path (519 cells) with
the flow's buffers that serve it (0.192 mW, 0.2%).

Port accesses
~~~~~~~~~~~~~

The access figures come from the workload run of commit 0c4e24a. ``make activity`` runs ``test=workload`` from
zeros in the simulator and writes ``build/checks/activity/workload.saif``, and the table below was printed by::

    make activity
    python3 checks/port_activity.py --saif build/checks/activity/workload.saif

The script reads these nets under ``pune_hre_tb/dut``, and stops if any of them is missing from the SAIF or unknown
for part of the run:

- ``core_clk``, whose rising edges are the core edges of the run (21,357 in 266,956.25 ns).
- ``u_bank0/u_macro/csb0`` and ``csb1`` to ``u_bank7/u_macro/csb1``, and ``u_index/u_macro/csb0`` and ``csb1``. An
  access is an edge that samples the chip select low, counted as the time low (T0) over 12.5 ns. The script refuses
  a time low that is not a whole number of cycles. A run of back-to-back accesses starts at a falling edge of the chip
  select, counted as TC/2 rounded down, because every net starts at 0 in the SAIF and a chip select that is high from
  reset on shows one toggle at time zero (the unused index port 1 has TC 1).
- ``clk0`` and ``clk1`` of the same macros. The gate passes each access edge and one close-out edge after each run,
  so the passed edges are accesses plus runs. The rising edges of each gated clock must equal that sum, less one where
  a run is still open at the end (index port 0, 299 against 298).

===============  ========  =======  =====  =======  ============  =======  =================
Port             Accesses  Share    Runs   Share    Passed edges  Share    Gated clock edges
===============  ========  =======  =====  =======  ============  =======  =================
bank 0 port 0    2653      12.42 %  2606   12.20 %  5259          24.62 %  5259
bank 0 port 1    3858      18.06 %  860    4.03 %   4718          22.09 %  4718
bank 1 port 0    2616      12.25 %  2578   12.07 %  5194          24.32 %  5194
bank 1 port 1    3981      18.64 %  892    4.18 %   4873          22.82 %  4873
bank 2 port 0    3675      17.21 %  2440   11.42 %  6115          28.63 %  6115
bank 2 port 1    3290      15.40 %  881    4.13 %   4171          19.53 %  4171
bank 3 port 0    3329      15.59 %  2443   11.44 %  5772          27.03 %  5772
bank 3 port 1    2841      13.30 %  924    4.33 %   3765          17.63 %  3765
bank 4 port 0    4450      20.84 %  2282   10.69 %  6732          31.52 %  6732
bank 4 port 1    4406      20.63 %  932    4.36 %   5338          24.99 %  5338
bank 5 port 0    2604      12.19 %  2556   11.97 %  5160          24.16 %  5160
bank 5 port 1    3765      17.63 %  884    4.14 %   4649          21.77 %  4649
bank 6 port 0    2586      12.11 %  2550   11.94 %  5136          24.05 %  5136
bank 6 port 1    3106      14.54 %  903    4.23 %   4009          18.77 %  4009
bank 7 port 0    3513      16.45 %  2484   11.63 %  5997          28.08 %  5997
bank 7 port 1    4162      19.49 %  842    3.94 %   5004          23.43 %  5004
index port 0     227       1.06 %   72     0.34 %   299           1.40 %   298
index port 1     0         0.00 %   0      0.00 %   299           1.40 %   298
Banks, 16 ports  54835     16.05 %  27057  7.92 %   81892         23.97 %  81892
All 18 ports     55062     14.32 %  27129  7.06 %   82490         21.46 %  82488
===============  ========  =======  =====  =======  ============  =======  =================

Index port 1 is never selected, but its clock pin takes port 0's gated clock, so it is given port 0's passed edges.
On port 0 a run holds 1.3 accesses on average, most of them single writes, so the close-out edges add 78% to the
accesses there. Port 1 reads in runs of 4.1 accesses.

The chip selects do not depend on the gates. To confirm this, we ran the same workload on release 2.1's RTL (commit
f09c221) in a copy of that commit: all 18 chip selects and the bank and index request and read-flag registers (68
nets) have the same T0, T1 and TC as in 0c4e24a's run. The sign-off's own workload run is 4 cycles longer
(267,006.25 ns), a difference of 0.02% in the number of edges.

Predicted power with gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We estimate the power after gating from signoff-26's instance table and netlist and the shares above, at tt on the
typical views and before any layout. It was printed by ``make power-figures`` with signoff-26's build as
``SIGNOFF_DIR`` and ``FLOW_RESULTS``, which runs both scripts.

- SRAM views. Both port clocks of the bank macro's view charge 13.81 pJ at each rise and at each fall, whether the
  port is selected or not, and the view charges nothing at its other pins. signoff-26's table agrees: 4.419 mW of
  internal power per bank macro is 27.62 pJ per cycle on each of two ports at 80 MHz. So the 13.8 pJ holds for each
  clock transition, and a passed edge costs 27.6 pJ with the fall that follows it. The index macro's view charges
  9.59 pJ per transition (19.18 pJ per cycle). Each port's half of its macro's internal power scales with that
  port's share of passed edges, and the index macro's power with port 0's share.
- Capture registers. The 512 capture flip-flops take 1.653 mW, 14.6% of the 11.300 mW of sequential power. Each
  port's registers scale with the share of edges at which its read flag (``p0_read_macro`` or ``p1_read_macro``) is
  high, which is 10.19% over all 16 ports (34,835 loads).
- Clock cells. In signoff-26's netlist 18 leaf buffers each drive one macro clock pin and nothing else (0.106 mW),
  and 50 clock cells drive only capture registers (0.514 mW). These scale as the pins and registers that they feed.
- Added cells. The 33 clock gates and 17 select copies are priced at the mean power of the park gates and the port
  select registers in signoff-26, which do the same work.
- Everything else, with the fixed 45 mW, stays as it is.

====================================================  ========  ==========  =======================================
Part                                                  Now (mW)  Gated (mW)  Scaled by
====================================================  ========  ==========  =======================================
SRAM view, clock pins of the eight banks              35.350    8.472       passed-edge share of each port
SRAM view, clock pins of the index                    3.069     0.043       passed-edge share of index port 0
Capture registers (512 flip-flops)                    1.653     0.170       share of edges after a read of the port
Clock cells feeding only macro clock pins (18)        0.106     0.023       as their port
Clock cells feeding only capture registers (50)       0.514     0.042       as their registers
Added clock gates (33) and select copies (17)         0.000     0.137       mean of like cells in the sign-off
Everything else, with the fixed figure of the limits  69.545    69.545      unchanged
Total                                                 110.235   78.431
====================================================  ========  ==========  =======================================

We expect about 78.4 mW at tt, 31.8 mW (29%) below release 2.1. This is an estimate on the typical views, and no
sign-off of a layout of commit 0c4e24a has checked it. 45 mW of the total is the limits' fixed figure, which the
gates leave as it is. The saving rests on the views charging the same clock energy on a deselected port as on a
selected one. The real macros may draw less on a deselected edge, and then the saving in silicon is smaller.

Registers that load at every core edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 11.300 mW of sequential power in signoff-26, 8.143 mW is in the 2,393 flip-flops whose clock comes from
core_clk through no clock gate (``power_breakdown.py`` follows each clock pin back through the routed netlist). We
read the RTL for the signal that marks a load that matters in each group. A group can be gated in the same way as the
capture registers where that signal is a register, or a small function of registers, in the cycle before the loading
edge. The last column scales the group's power by the share of edges at which that enable is high in the workload run
(``port_activity.py``, as above).

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Power (mW)
     - Enable a register one cycle ahead
     - Saved in the workload (mW)
   * - Resampler FIR products (``products``)
     - 720
     - 2.290
     - yes, ``fir_valid[0]`` of the resample control, set at the edge that loads the FIR samples
     - 2.290
   * - Bank capture registers (``p0_capture``, ``p1_capture``)
     - 512
     - 1.653
     - yes, ``p0_read_macro`` and ``p1_read_macro``; gated in commit 0c4e24a
     - in the estimate above
   * - Bank write data (``p0_wdata``)
     - 256
     - 0.908
     - no, it loads under the scheduler's write grant of the same cycle. A wider enable from registers would serve:
       ``wr_valid`` of the packer with the bank of ``wr_addr``, or ``park_valid`` of the scheduler with the bank of
       ``park_addr``
     - 0.798 with the wider enable
   * - Bank request addresses (``p0_addr``, ``p1_addr``)
     - 144
     - 0.494
     - no, read and write grants of the same cycle
     -
   * - Resampler input words (``input_word``)
     - 64
     - 0.226
     - no, the valid bit comes late and combinational from the return path's reorder logic
     -
   * - Resampler FIR sums (``scaled``)
     - 52
     - 0.165
     - yes, ``fir_valid[1]``
     - 0.165
   * - Index write data (``request_wdata``)
     - 32
     - 0.102
     - yes, ``idx_req`` of the packer
     - 0.101
   * - Index capture register (``capture``)
     - 32
     - 0.102
     - yes, ``stage2`` of the index port, three registers ORed
     - 0.102
   * - Resampler FIR outputs (``fir_out``)
     - 32
     - 0.102
     - yes, ``fir_valid[2]``
     - 0.102
   * - Resample control window state and buffer count (``columns_left``, ``remaining``, ``step_whole``,
       ``frac_position``, ``step_frac``, ``need``, ``count``)
     - 90
     - 0.357
     - no, they load on a start, a column advance or a word taken, all decided in the same cycle, and hold through a
       multiplexer
     -
   * - Bank request and read flags (``p0_enable``, ``p0_we``, ``p1_enable``, ``p0_read_macro``, ``p1_read_macro``,
       ``p0_read_capture``, ``p1_read_capture``)
     - 56
     - 0.200
     - no, they are the enables and must load at every edge
     -
   * - Bank read tags at the request (``p0_tag``, ``p1_tag``)
     - 48
     - 0.161
     - no, grants of the same cycle
     -
   * - Bank read tags at the macro (``p0_tag_macro``, ``p1_tag_macro``)
     - 48
     - 0.161
     - yes, ``p0_enable`` without ``p0_we``, and ``p1_enable``
     - 0.144
   * - Bank read tags at the capture (``p0_tag_capture``, ``p1_tag_capture``)
     - 48
     - 0.165
     - yes, ``p0_read_macro`` and ``p1_read_macro``, the enables of the capture gates
     - 0.148
   * - Drop count crossing (``u_drop_sync`` stages, ``drop_count_reg``, ``drop_previous`` of the register file)
     - 32
     - 0.121
     - no, synchronizer stages and the compare that follows them sample at every edge
     -
   * - Index request address (``request_addr``)
     - 8
     - 0.026
     - yes, the OR of the four request registers (packer, both look-ups, AXI window)
     - not counted
   * - Other registers, in groups of fewer than 8
     - 219
     - 0.909
     - mostly single control registers, not read one by one
     -

The breakdown supports gating the FIR pipeline (products, sums and outputs, 2.557 mW), the index's write data and
capture register (0.203 mW) and the bank tags at the macro and at the capture (0.292 mW). The tags at the capture can
take the capture gates of commit 0c4e24a. The FIR saving holds only for windows that decimate, as every window of the
workload does (``fir_valid`` never rises in the run). In an interpolating window the FIR stages load once per column.
The bank write data could be gated under a wider enable for about 0.8 mW. Addresses, request tags, input words, the
window state and the synchronizers have no enable a cycle ahead, and the breakdown does not support gating them.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- No layout or sign-off of commit 0c4e24a was run, so the estimate has no sign-off figure beside it. The tree will
  be rebuilt behind the new gates, and the clock cells above the leaves were not scaled.
- 0.981 mW of clock cells feed capture registers or macro clock pins together with other loads. The estimate leaves
  them unchanged, and the placement decides how much of it the gates save.
- The capture registers' power is scaled whole by their load share, although some of it follows the data pins.
- The further groups' savings scale the flip-flops alone, without their clock cells.
- The whole testbench was not rerun on 0c4e24a here; only the workload run was.

Specification and review
------------------------

``doc/plan.rst`` (Memories, Gated macro clocks) gives the gate at each macro port, its enable, the close-out edge and
why it is there, the index's port 1 clock, the capture gates, the reset edges, shift mode, the timing and the power
derivation, marked as an estimate on the typical view. ``doc/design_review.rst`` (Release 3.0) holds the review's
three findings P1 to P3 with the test or run that covers each.

RTL and proofs
--------------

The change is in ``hre_bank_ram.v`` and ``hre_index_ram.v`` (commit 0c4e24a), with the index's new test enable
wired in ``pune_hre.v``. Each bank has four new clock gates (both ports' clocks and both capture registers) and two
delayed enables, and the index one gate and one delayed enable: 33 gates and 17 registers. The RTL is frozen at
commit a0a8f4c, which only corrects the capture registers' comment. No other register group is gated: with the
macro clocks and the capture gates the estimate already lies 6.6 mW under the target, and the further groups that
the breakdown supports (above) would save 3.1 mW in this workload, 2.6 mW of it in the FIR pipeline, which only
interpolating windows use and the workload never starts.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Locked bench on the RTL
     - ``make bench`` on 0c4e24a
     - 16 of 16, replay rate 1.856 words a cycle, 0 drops, FIFO peak 1, backpressure 8.3%, all as release 2.1
   * - ``make random-start``, coverage and mutants
     - ``make function``, run fn30 (RTL of 0c4e24a)
     - 34 of 34 runs; lines 99.4%, branches 98.5%; mutants 28 of 30 and 19 of 20 (``runs/mutants.rst``)
   * - Gate proof ``macro_clock.sby`` (smtbmc z3)
     - ``make formal`` on 1ae0813
     - proof by k-induction in 62 s: for every port of the eight banks and the index, the gated clock rises at every
       edge where the chip select is low and at the edge after it, and at no other; each capture register loads at
       every edge after a read edge that block_n allows and holds at every other edge. Covers reached in 23 s. Fails
       at ``a_clk0`` on a gate enabled from the other port (5 s) and on one without the close-out edge (6 s), and on
       mutant 99 (6 s)
   * - Request-path miter, restated
     - the same run
     - every other macro pin of the eight banks equal to release 1.3's at each rise of its port's gated clock, by
       k-induction in 77 s; fails on the park copy of the next bank (25 s)
   * - config_copy, scheduler_bound, replay_reset, fifo_reset
     - the same run
     - pass in 15, 15, 220 and 463 s; ``fifo_reset`` now compares the new gate state and drives the index gate's test
       enable, which it left undriven on 0c4e24a
   * - ``make mutant-copies``
     - a clone of b43fb4c (RTL of a0a8f4c), 13.7 min
     - every copy gives its expected outcome: frozen RTL 0 of 11 runs fail; mutant 22 caught with the RTL's
       assertions and surviving without, its TIMING lines equal to the frozen RTL's; mutants 30 and 111 surviving,
       with their PROBE and TIMING lines apart from the frozen RTL's
   * - Pipeline model's altered copies
     - ``make model`` on 034a35e
     - the five copies of release 2.0 each stop at their error; pipeline 1,252,851 states in 244 s

The gate proof found one case that the first statement of the plan missed: a read edge that samples block_n low sets
no read flag, so its capture register does not load. Its word is not returned either, since the valid bit comes from
the same flag. The proof states the case, a cover shows it reached, and the RTL comment says it (a0a8f4c). Its window
starts after the first rising edge, since the gate at that edge depends on the power-up values of the enable and its
delayed copy.

Layout
------

The outline, floorplan, grid and regions are release 2.0's. Two trials ran the whole flow on the new RTL at eight
threads (about 11 minutes each), and the sign-off's timing, clock, power and layout checks ran on their databases.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t50
     - the RTL of 0c4e24a on release 2.1's flow
     - setup +0.742 ns at ss, hold +0.087 ns, 78.2 mW; the placer had left the bank gates 7 to 24 um from their pins
       and the index gate away from its macro, whose clock pins leaf buffers 300 and 410 um away then drove. The
       core_clk tree came out 0.35 ns deeper (3.65 ns mean register latency at the tree, against 3.30 ns), routing
       added 0.45 ns to it against 0.19 ns to axi_clk's, and the clock check failed: axi_clk 0.324 ns early against
       core_clk (limit 0.2 ns), axi_clk skew 0.557 ns, two copies 0.51 and 0.58 ns from their loads. One data net
       into the acquisition register broke the met3 antenna rule (786 against 400) through every repair round. Grid,
       placement, macros, routing, IR, LVS and DRC passed
   * - t51
     - each SRAM clock gate moved to its clock pin by ``flow/capture_place.tcl``; the axi_clk buffers stop about
       0.2 ns late at the tree
     - core_clk back at 3.27 ns at the tree; setup +0.383 ns at ss, hold +0.115 ns at ff, 78.0 mW; clock check 0
       misses: core_clk skew 0.331 ns, axi_clk 0.155 ns late, every SRAM within 0.141 ns of its registers, the copies
       -0.229 to +0.072 ns from their loads. One core_clk net into a leaf buffer broke the met3 antenna rule (1,203
       against 400): a diode stood beside the pin but joined the net only on met4, and the flow's repair found no room
       for another. Routed again alone on the routed database, it cleared in 5 s, which is now the flow's antenna step
       (``flow/route_antennas.tcl``)
   * - signoff-27
     - a clean ``make signoff`` of commit 8e1efbc: t51's flow with the antenna step ahead of the filler cells
     - the flow's database equals t51's up to the antenna step, which cleared t51's core_clk net in one round. Every
       group passed but the record, whose power and wire length moved (77.99 mW against 110.23; 2.579 m against
       2.527 m). Faults 7 of 7, hold buffers 312, cell list, layout check 0 misses, clock check 0 misses
   * - t52
     - signoff-27's synthesis with the SRAM clock gates locked through the tree
     - In signoff-27 the tree builder had moved the index's gate from its port 0 pin to the west margin, 470 um
       away, and put its inverters there; the gate's two clock pins stand at opposite corners of the macro. Locked
       at the pin, the gate kept its place but the inverters stayed at the margin, and the core_clk tree came out
       0.35 ns deeper (3.94 ns at the tree), as in t50, with the index's clock pins 0.4 ns later than the rest. Stopped
       after the tree and not kept

Sixteen of the seventeen gates stand at their pins in the routed layout, 10 to 15 um away. The index's gate stands at
the west margin, where the tree builder moved it, and its inverters drive the two clock pins over 440 and 470 um of
wire: 199 ps of slew at clk0 and 162 ps at clk1 at tt (314 ps at ss), within the SDC's 0.75 ns, against 136 ps or
less at the banks' pins. The index's clock pins still stand within 0.141 ns of the registers at its pins.

Sign-off of release 3.0
-----------------------

signoff-28 is a clean ``make signoff`` of the release commit 0a8f8a3 in a fresh clone, at eight threads, with
record-8's ``runs/signoff.csv``. It took 63.0 minutes and gave SIGNOFF PASS in one run:

.. code-block:: text

   PASS  power        5 of 5 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 595 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  faults       7 of 7 items passed, 117 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its databases have signoff-27's checksums, and every figure but the RTL simulation's run time equals record-8's. Every
project check passed: hold buffers (312 cells, 0.34%), cell list (0 barred among 38,509 instances), layout check 0
misses, clock check 0 misses, scan shift through all eight chains on the placed and routed netlists, four-state on the
synthesized and routed netlists, random start 24 of 24 on both and 0 of 24 on the fault netlist, and ``make formal``
(scheduler_bound 14 s, replay_reset 204 s, fifo_reset 399 s, config_copy 11 s, request_path 84 s, macro_clock 45 s,
and the bad inputs of config_copy, request_path and macro_clock, the last three in 4 to 6 s each, failing as they
must). Lock is not applicable in a clone, which has no locked limits beside it (``signoff lock`` on main gives LOCK
PASS), frozen and rebuilt because there is no ECO and no committed view, and levels because the block has one level.

record-8 is ``make record`` on signoff-27's build (21.5 min): SIGNOFF PASS, 29 passed, with the record not
applicable as it writes it. signoff-27, the clean run of commit 8e1efbc, had passed every group but the record, whose
power and wire length had moved (64.4 min, every own check and proof passing).

.. list-table:: Figures of signoff-28
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core, utilization
     - 1,604.16 by 2,303.84 um (3.696 mm2), core 1,581.94 by 2,282.08 um, 45.4% of 0.962 mm2 (cells 0.437 mm2)
   * - Setup WNS, func
     - ss +0.383 ns, tt +4.126 ns, ff +5.158 ns; TNS 0
   * - Setup WNS, shift
     - ss +4.673 ns, tt +8.507 ns, ff +10.060 ns
   * - Hold WNS
     - func: ff +0.115 ns, tt +0.193 ns, ss +0.402 ns; shift: ff +0.122 ns, tt +0.230 ns, ss +0.474 ns
   * - Removal and recovery
     - removal +0.115 ns at ff; recovery +4.898 ns at ss
   * - Slew
     - worst 0.524 ns at ss (limit 0.75), 0 pins over in either mode at any corner
   * - Clock pin slew
     - registers 116 ps at tt (limit 150); SRAM clock pins at most 136 ps at the banks and 199 ps at the index at tt,
       314 ps at the index at ss (the SDC's limit 0.75 ns)
   * - Clocks
     - core_clk skew 0.331 ns ss, 0.146 ns ff; axi_clk +0.156 ns against core_clk at ss (+0.025 ff); SRAM clock pins
       -0.141 to +0.025 ns against the registers at their pins; copies -0.229 to +0.072 ns against their loads
   * - IR drop
     - 0.471% (8.48 mV) on VDD, 0.406% (7.31 mV) on VSS, both beside the keep-out
   * - Hold buffers
     - 312 cells, 1,474 um2, 0.34% of the cell area
   * - Cells
     - 24,415 after synthesis (24,404 logic cells), 38,509 instances routed, 0 disallowed
   * - DRC and LVS
     - 0 markers over 236 KLayout rules, 0 router violations; LVS clean, 131,425 instances
   * - Power at tt on the workload
     - 77.99 mW: SRAMs 53.65 mW (45.00 fixed, 8.65 from the views), clock tree 8.38, sequential 9.90, combinational
       6.07, leakage 0.15 mW
   * - Bench
     - 16 of 16, gate simulation 22 of 22, replay rate 1.856 words a cycle, 0 drops
   * - Mutants and coverage
     - 28 of 30 and 19 of 20; lines 99.4%, branches 98.5%

Worst paths of signoff-27
~~~~~~~~~~~~~~~~~~~~~~~~~

The paths below were reported from signoff-27's database and parasitics with the project's SDC in OpenSTA, one class
at a time; signoff-28's database is the same. Slack is in ns. The gating checks are the setup and hold checks of each
clock gate's enable against the clock at the gate.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, ss, func
     - Hold, ff, func
     - Setup, ss, shift
     - Hold, ff, shift
   * - Whole design
     - +0.383, bank 0's port 0 tag at the capture to channel 1's resampler input, through the return chain
     - +0.115, acquisition pointer reset into a read pointer synchroniser (removal)
     - +4.673
     - +0.122, a scan hop in bank 0
   * - SRAM read in the half cycle (gated macro clock to gated capture clock)
     - +4.590, bank 0 dout0[21] to its capture register
     - +6.482
     - +23.340
     - +25.232
   * - Gating check at the SRAM clock gates
     - +8.647, bank 1's p1_enable to its port 1 gate
     - +0.350, bank 4's p0_enable_last to its port 0 gate
     - +46.147
     - +0.350
   * - Gating check at the capture gates
     - +9.242, bank 0's p0_read_macro to its port 0 capture gate
     - +0.485, bank 7's p0_read_macro to its capture gate
     - +46.742
     - +0.485
   * - SRAM pins from the request registers
     - +8.788, bank 0's p1_addr[2]
     - +0.192, bank 0's p0_wdata[3] to din0[3]
     - +46.288
     - +0.192
   * - axi_clk to core_clk (configuration copies)
     - +3.600
     - +0.213, the zoom copy's step[5]
     -
     -
   * - Acquisition input (5.2 ns budget)
     - +5.106
     - +0.204
     -
     -

The gates' enables come from registers beside the macros, so the gating checks keep nearly a cycle of setup; their
hold is that of two neighbouring registers on one leaf. The half-cycle read path keeps 4.59 ns at ss on the typical
view with its derate, as in release 2.1 (4.50 ns).

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

release-10 is ``make release`` on signoff-28's build, in the clone at the release commit (35.3 min). The release bars
gave SIGNOFF PASS, 30 passed, with the faults group at 9 of 9 (the scan chain and copies' clock faults included) and
the record at 36 of 36, and the hand-off check passed: six Liberty models (func and shift at each corner) within
-25.9 to +3.1 ps of the block, against -50 to +5 ps allowed, with 0 misses, and the abstract with 0 misses.

.. code-block:: text

   PASS  faults       9 of 9 items passed, 878 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels
   check_timing_model: pune_hre_ss_100C_1v60.lib: 438 port checks compared, 22 untimed in both, model against block
     from -25.9 ps (axi_wstrb[2] hold) to +1.1 ps (axi_wdata[26] hold), allowed -50 to +5 ps, 0 misses
   check_abstract: 0 misses

The largest difference moved from -10.1 ps (release 2.1, scan_out[4]) to -25.9 ps at axi_wstrb[2]'s hold at ss, on
the pessimistic side of the model and within the check's bound; it was not traced further.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran in clean clones with an empty HOME: ci-15 on the release commit 0a8f8a3 passed in 22.2 min while
signoff-28 ran beside it, and ci-16 on commit beacf24 (the release commit with documents and records only) passed in
19.7 min with the release run finishing beside it. Both proved the placed netlist EQUIVALENT to the RTL.
