Release 3.1
===========

Release 3.1 gives the block the means of a metal-only fix: spare cell groups among the logic and a revision field
that a metal change can set. It also puts a gate at each clock pin of the index macro, so that every SRAM clock pin
meets the 150 ps clock pin rule at tt. The RTL is frozen at commit a310229, and the outline is release 2.0's
(1,604.16 by 2,303.84 um).

RTL and proofs
--------------

- ID bits 15:8 read REV from ``hre_revision``, eight tie cells instantiated in the register file. Synthesis keeps
  them (dont_touch, and it stops unless it finds eight), the floorplan keeps them from the tie repair, and the layout
  places each beside the read mux gate that it drives.
- The index macro's clk0 and clk1 each have a gate, ``u_p0_clock_gate`` and ``u_p1_clock_gate``, both on port 0's
  enable.
- The bench checks ID field by field and names REV when it differs. A copy whose ID reads REV 0x01 fails ``test=axi``
  and ``test=case +case=basic``.
- The gate proof holds both index clock pins to port 0's access edges and the edge after each. The new fault task
  ``make formal-clocks-fault-index`` (the port 1 gate on ``request_enable`` alone) fails at ``a_index_clk1`` in step
  3 (13 s).
- The request-path miter now takes in the index, comparing port 0's pins at each rise of clk0 and port 1's at each
  rise of clk1's own gated clock. ``make formal-request-fault-index`` (port 1 selected) fails at ``a_index_pins`` in
  step 3. csb1 and addr1 are tied in both forms, so the port 1 comparison can only catch a change to those ties.
- The FIFO reset and configuration copy proofs read the tie cells' function from the kit's Liberty view at run time.

.. list-table:: ``make formal`` on release 3.1's RTL (4 threads, 9 min 26 s)
   :header-rows: 1

   * - Proof
     - Result
   * - scheduler_bound, replay_reset, fifo_reset, config_copy, request_path, macro_clock
     - pass (fifo_reset 440 s, the longest)
   * - Fault tasks: copies, request, request index, clocks port, clocks close-out, mutant 99, clocks index
     - each fails on its assertion, in 3 to 36 s

The close-out case
------------------

The review of release 3.0 asked for a bench case in which port 1 of every bank reads the row that port 0 wrote at the
edge before, since mutant 99 (bank 5 without its close-out edge) survived the bench. No traffic at the block's ports
makes that read. Port 0 writes only words that the packer has claimed, a read of a record being overwritten is lost
while its offset lies below the claimed count plus two, and a record that is not being overwritten is not written
after its look-up. A probe bound into every bank slice saw no such read in any of the bench's 11 runs; the shortest
gap from a write to a port-1 read of the same row was 108 edges (``test=axi``).

A bench of the bank slices (``tests/bank_close_out_tb.sv``) drives the grants directly and makes that read six times
on every bank. It passes on the frozen RTL and fails on mutant 99's copy, where bank 5 returns 0 of 6 words right
(``make mutant-copies``, 15.9 min, every copy as expected). The block's bench on the RTL and both netlists does not
make the read, so that part of the request is not met: mutant 99 stays a survivor of the sign-off's draw, caught by
the gate proof and by the slice bench. The draw of run f31 caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, with coverage at 99.4% of lines and 98.5% of branches (``runs/mutants.rst``).
Layout
------

The outline, the macro places of the banks and the grid are release 2.0's. Three things change in the floorplan and
the flow.

- **Index.** The index's top edge stands its halo and one row below the core's north edge (7.82 um), so that the top
  row runs clear of its halo. The tap step cuts the rows over a macro up to the core's edge where only a few are
  left, even clear of the halo, so the tap script makes the top row whole again over the index and taps it every
  27.6 um. The clk1 gate stands in that row at its pin, and the clk0 gate below the macro at its pin. The index's two
  gates are of drive 2 and held from repair.
- **Spare groups.** The groups are inserted ahead of detailed placement, over the cells that synthesis made (named in
  the floorplan step, ahead of the tie repair), each at a centre that ``flow/spare_places.py`` picks until every such
  cell is within 190 um of one. The first insertion, right after global placement, saw the strips' registers before
  legalisation took them into their regions and the capture registers before they moved to their pins, and left bank
  4's capture registers 545 um from a group; counting a region's members at their region fixed that.
- **Clock routing.** Clock nets may take met1 and met2 where met3 and met4 are full, and the axi_clk delay chain aims
  0.12 ns late at the tree with its last buffer sized to the aim.

Trials
~~~~~~

Each trial was judged by the sign-off's timing group and the clock check on its own extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Cause and fix
   * - t60
     - spares after global placement, index lowered
     - electrical fails at ss: 7 pins over 0.75 ns, worst 1.079 ns; core_clk skew 0.649 ns, axi_clk +0.248 ns
     - Global routing took bank 6's port 1 capture trunk 1,813 um round the index (357 um in release 3.0): the
       channel under the index lost a routing cell of met3, and clock nets route on met3 and met4 alone. The axi_clk
       chain stopped 0.256 ns late in steps of 0.16 ns.
   * - t61
     - south strip one routing cell shorter, so the banks move down and the channel keeps its height (trial only)
     - core_clk skew 0.544 ns, axi_clk +0.311 ns
     - Not kept: the detour moved elsewhere, and the plan takes the height from the channel under the index.
   * - t62
     - clock nets on met1 to met4 (4 threads, old chain aim)
     - core_clk skew 0.473 ns; axi_clk skew 0.543 ns, +0.227 ns; one copy -0.510 ns
     - The longest clock net fell from 1,920 to 1,077 um; the chain's aim still old.
   * - t63
     - chain aim 0.12 ns with the last buffer sized, SRAM gates of drive 2, clocks on met3 and met4
     - core_clk skew 0.529 ns; bank 1's clock pins +0.269 ns against its registers; 17 of 18 gates back at drive 1
     - A core_clk trunk routed 1,920 um between its two pins, round bank 0 by the west margin and the south strip,
       where the spine's met4 was full. The repair had sized the gates back down.
   * - t64
     - clocks on met1 to met4, every SRAM gate held at drive 2
     - stopped in detailed routing after 460 passes with five violations at bank 4's spine-side corner
     - Held at drive 2 at the channel mouths, the bank gates left a knot that routing did not clear; only the index's
       gates are held at drive 2 since.
   * - t65
     - clocks on met1 to met4, index gates at drive 2, chain aim 0.12 ns
     - clock check 0 misses (core_clk skew 0.368 ns, axi_clk +0.173 ns); electrical fails on one net (1.78 ns at ss)
     - Detailed routing took a net of the spine 3,534 um round by the east margin (681 um between its pins), and put
       three diodes on it there. The routed database's step now routes such detours again (seven nets) and gives the
       repair's diodes to antenna nets that two rounds of routing leave; it became release 3.1's layout.
   * - t66
     - t65 at 4 threads
     - identical figures to t65
     - The layout does not depend on the thread count here.
Checks and their bad inputs
---------------------------

The layout check reports the spare groups, their area and share of the standard-cell area, and, for every cell that
synthesis made, the distance from its centre to the centre of the nearest group (Euclidean, a group's centre being
the mean of its cells' centres), and fails over 200 um. Buffers and inverters that the repair and the tree add are
left out of that rule and their worst distance is printed beside it. Both checks count the spare flops apart, list
them by name and pass them only with every spare input on a spare tie's low output and every spare output open. The
scan rules cover the functional flops: every one is a scan flop on a chain, and no spare flop is on one. The clock
check holds every SRAM clock pin to 150 ps at tt and reports the slow corner against the tree's 0.2 ns aim.

Each bad input below was run by hand on the trial's placed layout or netlist, and each is a fault of the sign-off's
table.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Failing line
   * - ``spare_group_removed``
     - the group whose loss leaves a logic cell farthest away, found from the DEF
     - ``FAIL spare distance: worst 476.2 um from u_bank7.u_p1_clock_gate.u_cell ... 33 groups (limit 200 um)``
   * - ``spare_flop_driven``
     - ``spare_00_flop0`` D on a logic net
     - ``FAIL spare ties: ... spare_00_flop0 D reads u_acq_input._002_ from u_acq_input._004_ X``
   * - ``flop_off_chain``
     - a functional flop's SCD on its own Q, its chain closed round it
     - ``FAIL scan coverage: 7247 of 7248 functional scan flops on a chain; off ['u_acq_input.valid$_SDFF_PP0_']``
   * - ``netlist_spare_flop_driven`` (release bars)
     - the same spare flop edit in the placed netlist
     - ``scan_shift: FAIL spare ties: ... spare_00_flop0 D reads u_acq_input._002_ ...``
   * - ``netlist_flop_off_chain`` (release bars)
     - the same chain edit in the placed netlist
     - ``scan_shift: FAIL chain coverage: 7247 of 7248 functional scan flops on a chain; off u_acq_input.valid$_SDFF_PP0_``

In the netlist with a flop off its chain, chain 0 still shifts correctly with 594 flops, so only the coverage rule
catches it. The clock check on release 3.0's routed layout (signoff-28's build) fails as it must, at the index:

.. code-block:: text

   FAIL slew u_index.u_macro/clk0 typical: 198.9 ps (rise 198.9, fall 102.9, limit 150 ps)
   FAIL slew u_index.u_macro/clk1 typical: 161.6 ps (rise 150.2, fall 161.6, limit 150 ps)
        slew u_index.u_macro/clk0 slow: 314.2 ps (rise 314.2, fall 173.1), over the tree's 200 ps aim

Its 16 bank pins read 80.9 to 136.1 ps at tt there, and 10 of them were over the 0.2 ns aim at ss.

Hand-off model
--------------

We traced the largest difference of release 3.0's hand-off check, -25.9 ps at the hold of axi_wstrb[2] at ss. The
model's hold table is read at its first point (no slew on the clock or the data port), so no interpolation is
involved, and clock latency and the library hold time differ by under 1 ps. The difference lies in the data path at
the write mux of the strobe, ``u_regfile._1058_`` (a22o_1), whose A1 and B1 inputs take the strobe and its
complement. The router's timer, which writes the models, took those two inputs as switching together and gave the
early arc 26.6 ps less delay (25.2 ps after the early derate). The sign-off and OpenSTA time each arc alone. The model
session now turns that setting off before writing, and the setting stands in the router's settings under ``tools/``.
On signoff-28's layout the pin's difference is +0.3 ps at ss, and all six models are within -9.0 to +3.1 ps with 0
misses.

.. list-table::
   :header-rows: 1

   * - Model
     - Worst before (ps)
     - axi_wstrb[2] hold, before / after (ps)
     - Range after (ps)
   * - func and shift, ss
     - -25.9
     - -25.9 / +0.3
     - -9.0 to +1.3
   * - func and shift, tt
     - -15.2
     - -15.2 / -0.2
     - -4.3 to +3.1
   * - func and shift, ff
     - -9.1
     - -9.1 / -0.2
     - -2.6 to +2.1

.. code-block:: text

   block  (OpenSTA): 1 0.00226 0.06874 0.35045 1.28634 ^ u_regfile._1058_/X (sky130_fd_sc_hd__a22o_1)
                                      -0.19806 3.68122   library hold time
   model, before:   hold fall values("2.37069,2.36658,...
   model, after:    hold fall values("2.34456,2.34045,...

Spare cells on the layout
-------------------------

On t65's routed layout (record-9) the layout check reads:

.. code-block:: text

   PASS spare groups: 33 groups, 528 cells, each group 16 cells by role and master
   INFO spare area: 4418.0 um2 in 33 groups, 0.99% of the 446195 um2 of standard cells (taps, fillers and decaps left out)
   PASS spare distance: worst 186.0 um from u_regfile.main_step\[5\]$_DFFE_PP0P_ at (723.4, 692.2) to spare group 11,
        Euclidean from cell centre to group centre (the mean of its members' centres), over the 23771 logic cells of
        the synthesized netlist (limit 200 um)
   INFO spare distance over every standard cell: worst 318.3 um from load_slew78148 at (1586.5, 1657.8) to spare group 19
   PASS revision ties: 8 of 8 tie cells u_regfile.u_revision.g_bit[K].u_tie (functional, not spares), each LO drives logic
   PASS scan coverage: 7248 of 7248 functional scan flops on a chain

The groups stand three west and two east of the spine in the south strip, two on each side in each channel, six along
the spine and ten in the north band, two of them in the strip above bank 6 and one in the top row over the index
beside the clk1 gate. The buffers of the repair and
the tree in the margins beside the banks are up to 318 um from a group; the rule leaves them out, since a logic fix
does not rewire them.

SRAM clock pins
---------------

Slew at the SRAM clock pins on record-9's extraction (ps). Every pin meets 150 ps at tt. At ss, 14 of the 18 pins are
over the tree's 0.2 ns aim by up to 19 ps, the index's two and bank 5's clk1 (each behind a gate of drive 2) are
within it. Held at drive 2 at the channel mouths, the banks' gates left a routing knot that did not clear (t64), so
they stay at the drive that the repair gives them.

.. list-table::
   :header-rows: 1

   * - Pin
     - tt
     - ss
   * - u_bank0 clk0 / clk1
     - 133.0 / 123.2
     - 219.1 / 200.2
   * - u_bank1 clk0 / clk1
     - 118.1 / 123.1
     - 193.0 / 200.2
   * - u_bank2 clk0 / clk1
     - 133.4 / 125.0
     - 219.1 / 204.0
   * - u_bank3 clk0 / clk1
     - 120.1 / 124.6
     - 196.3 / 203.1
   * - u_bank4 clk0 / clk1
     - 118.8 / 124.6
     - 193.9 / 201.9
   * - u_bank5 clk0 / clk1
     - 119.7 / 79.4
     - 195.6 / 137.3
   * - u_bank6 clk0 / clk1
     - 122.3 / 124.6
     - 199.9 / 203.3
   * - u_bank7 clk0 / clk1
     - 119.6 / 124.4
     - 195.5 / 201.7
   * - u_index clk0 / clk1
     - 79.7 / 83.7
     - 137.5 / 142.1

Sign-off
--------

signoff-29 is a clean ``make signoff`` of the release commit 78cd8a6 in a fresh clone, at 8 threads. It took 66.8 min
and gave **SIGNOFF PASS pune_hre: 30 passed** in one run, the record among them. Its routed DEF is byte for byte t65's.
Every own check and proof passed in the same run: hold buffers (287, 0.31%), cell list, layout check and clock check
(0 misses each), scan shift through all eight chains on the placed and routed netlists, four-state on both netlists,
random start 24 of 24 on both and the fault netlist failing, and ``make formal`` with every fault task failing on its
assertion.

.. code-block:: text

   SIGNOFF PASS pune_hre: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS hold buffers: 287 cells, 1385.1 um2 of 446195.4 um2 cell area, 0.31% (limit 8%)
   check_layout: 0 misses
   check_clocks: 0 misses
   random start: 24 of 24 seeds pass on 6_final.v
   formal: macro_clock task index fails on the bad input, as it must

record-9 is ``make record`` on t65's build: SIGNOFF PASS, 29 passed, faults 10 of 10, with 34 figures written to
``runs/signoff.csv``. The clock check and the layout check passed on its extraction with 0 misses. The figures below
are record-9's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff-28)
     - Release 3.1 (record-9)
   * - Setup WNS, func ss / tt / ff
     - +0.383 / +4.126 / +5.158 ns
     - +0.490 / +4.045 / +5.171 ns
   * - Setup WNS, shift ss / tt / ff
     - +4.673 / +8.507 / +10.060 ns
     - +3.815 / +8.227 / +9.988 ns
   * - Hold WNS, func ff / tt / ss
     - +0.115 / +0.193 / +0.402 ns
     - +0.122 / +0.235 / +0.515 ns
   * - Hold WNS, shift ff / tt / ss
     - +0.122 / +0.230 / +0.474 ns
     - +0.122 / +0.235 / +0.515 ns
   * - Removal at ff / recovery at ss
     - +0.115 / +4.898 ns
     - +0.136 / +6.198 ns
   * - core_clk skew at ss / ff
     - 0.331 / 0.146 ns
     - 0.368 / 0.102 ns
   * - axi_clk against core_clk at ss
     - +0.156 ns
     - +0.175 ns
   * - SRAM clock pins against their registers
     - -0.141 to +0.025 ns
     - -0.119 to +0.056 ns
   * - Copies against their loads
     - -0.229 to +0.072 ns
     - -0.214 to +0.050 ns
   * - Register clock pin slew at tt
     - 116 ps
     - 115 ps
   * - SRAM clock pin slew at tt / ss
     - up to 199 / 314 ps (index)
     - up to 133 / 219 ps
   * - Worst slew anywhere (ss)
     - 0.524 ns
     - 0.545 ns
   * - Static IR drop, VDD / VSS
     - 0.471% / 0.406%
     - 0.488% / 0.412%
   * - Power at tt on the workload
     - 77.99 mW
     - 79.22 mW
   * - Hold buffers
     - 312 (0.34%)
     - 287 (0.31%)
   * - Cells after synthesis / routed instances
     - 24,415 / 38,509
     - 24,217 / 39,761
   * - Utilization
     - 45.4%
     - 46.4%

The power rises 1.23 mW. The spares draw only leakage, and the difference is mostly the tree and the wires of the
new layout; it was not split by unit for this record.

Release bars and hand-off views
-------------------------------

release-11 is ``make release`` on signoff-29's build (30.1 min). The release bars gave **SIGNOFF PASS, 30 passed**,
with faults 14 of 14 (the four planted only at a release among them) and the record 36 of 36. The hand-off views were
rebuilt. The abstract check and the three func models passed, and the three shift models each missed at one check,
so ``make release`` ended with an error. The miss stands in ``signoff/pending``; its cause was not traced.

.. code-block:: text

   pune_hre_ss_100C_1v60.lib: 438 port checks compared, model against block from -8.1 ps (axi_rresp[0]
       clock-to-output max) to +1.1 ps (axi_wdata[11] setup), 0 misses
   pune_hre_shift_ss_100C_1v60.lib: 440 port checks compared, model against block from -8.1 ps to +13.7 ps
       (acq_rst_n setup), 1 misses
   FAIL setup acq_rst_n: block slack 25.3805 ns, model 25.3942 ns (+13.7 ps)
   pune_hre_shift_tt_025C_1v80.lib: ... to +11.9 ps (acq_rst_n setup), 1 misses
   pune_hre_shift_ff_n40C_1v95.lib: ... to +8.3 ps (acq_rst_n setup), 1 misses
   check_abstract: 0 misses

CI
--

ci-18 is the CI dry run of commit 17ab5bf (documents and records after the release commit) in a clean clone with an
empty HOME. It passed in 18.3 min at low priority beside signoff-29 and its release run, with the placed netlist
EQUIVALENT to the RTL and the scan shift check passing with the 66 spare flops counted apart. ci-17 (efd3daa) had
passed in 23.9 min beside trial t64's routing.
