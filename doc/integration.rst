Pune-HRE integration notes
==========================

Pune-HRE is one hardened block, ``pune_hre``, of 1,604.16 by 2,303.84 um (3.696 mm2) in sky130 with nine SRAM macros
inside. Its core is 1,581.94 by 2,282.08 um. These notes give chip integration what it needs to place, power, clock
and time the block. Ports and registers are specified in the Pune-HRE interface description, and clocking and resets
in the design plan.

Every figure below comes from signoff-31, the clean ``make signoff`` of release 3.2 (commit 7612a6e, SIGNOFF PASS, 30
passed), and from record-11 on the same layout, unless the row names another run.
The figures of the earlier releases are in their own commits: release 3.1 (commit 78cd8a6, signoff-29) drew 79.2 mW,
release 3.0 (commit 0a8f8a3, signoff-28) 78.0 mW
and release 2.1 (commit dafdc39) 110.2 mW on the same outline, and the outlines of 3.830 mm2
(releases 1.1 to 1.3) and 4.666 mm2 (release 1.0) are described there.

Views
-----

``make handoff`` builds every view from the routed database into ``build/handoff/``. It reads the flow's results of
the current variant and the parasitics that ``make signoff`` extracted for each corner, and stops if either is
missing. ``make handoff-check`` builds the views anew and then runs the checks below. With four jobs the whole check
took 4 min 10 s in release 2.1's handoff-41, on a loaded machine (2 min 14 s alone); release-10 ran it after the
release bars.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout with the SRAM layouts merged, port shapes on the drawing datatype
     - ``gds/pune_hre.gds``
     - the flow's final GDS
   * - LEF abstract
     - ``lef/pune_hre.lef``
     - the router's abstract of the final database, with our obstructions and supply pins
   * - Liberty timing model for func, one a corner (library ``pune_hre_CORNER``)
     - ``lib/pune_hre_CORNER.lib``
     - the routed database, the corner's SPEF and the func SDC of that corner, one corner in each session
   * - Liberty timing model for shift, one a corner (library ``pune_hre_shift_CORNER``)
     - ``lib/pune_hre_shift_CORNER.lib``
     - as the func model, from the shift SDC of that corner
   * - Clock insertion delay, one a corner
     - ``latency/pune_hre_CORNER.txt``
     - the func timing session of that corner
   * - Gate-level netlist, without and with supply pins
     - ``netlist/pune_hre.v``, ``netlist/pune_hre.pg.v``
     - the final database; cells without a signal pin (taps, decaps, fill) are left out of both
   * - Parasitics, one a corner
     - ``spef/pune_hre_CORNER.spef``
     - the sign-off's extraction (max, nominal and min RC rules for ss, tt and ff)
   * - Constraints by mode and corner
     - ``sdc/pune_hre_MODE_CORNER.sdc``
     - the block's SDC read with the mode set and the tree built, then written out
   * - Cell-list script and the don't-use list that it built
     - ``cells/cell_list.py``, ``cells/dont_use.txt``
     - the project's own script and its output

The corners are ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C (``ss_100C_1v60``, ``tt_025C_1v80``,
``ff_n40C_1v95``). The SDC files stand alone: every value is resolved and nothing is sourced. Each port budget
refers to the register nearest the mean clock arrival of its clock (``-reference_pin``), which the sign-off picks
again at each corner, so the three files of a mode differ only in those three register names. None of the views is
committed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Registers
     - Source
   * - core_clk
     - 12.5 ns
     - 50 ns
     - 6,293
     - port
   * - axi_clk
     - 25 ns
     - 50 ns
     - 343
     - port, core_clk divided by two outside the block, rising edges aligned
   * - acq_clk
     - 13.02 ns
     - 50 ns
     - 595
     - port, asynchronous to the others

The block times axi_clk as a generated clock of core_clk on its own port, so paths between the register file and the
core are synchronous. The parent must deliver both clocks to the ports with their rising edges aligned, and balance
its own trees against the insertion delays below, which run from each clock port to the block's registers (SRAM
clock pins and clock gates left out).

.. list-table:: Insertion delay, mean over the clock's registers (early / late, ns)
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - core_clk
     - 3.349 / 3.701
     - 1.827 / 2.019
     - 1.205 / 1.332
   * - axi_clk
     - 3.497 / 3.865
     - 1.876 / 2.074
     - 1.229 / 1.358
   * - acq_clk
     - 1.765 / 1.951
     - 0.958 / 1.059
     - 0.635 / 0.702

At ss core_clk's registers spread from 3.237 ns (early) to 3.926 ns (late), axi_clk's from 3.393 to 3.957 ns.

The axi_clk registers are the register file and the five configuration copies beside the users in the spine and the
band (design plan, section Clocks). Their tree starts with seven clock buffers at the port, which bring its mean
insertion to within 0.17 ns of core_clk's, and the copies' leaves are balanced against the core_clk arrival at the
registers that they feed. Paths between the two clocks are therefore short local paths whose hold rests on the two
ports being aligned. At ff the worst hold slack is 0.213 ns from a copy to the zoom controller (axi_clk to core_clk)
and 0.225 ns inside the register file (core_clk to axi_clk); at ss the worst setup slack between them is 3.600 ns.
Integration must keep these rules at the boundary:

- axi_clk is core_clk divided by two at the parent's divider, and the parent's SDC defines it there as a generated
  clock of core_clk, with the block's axi_clk port on that clock.
- Both ports receive their rising edges at the same time. An offset between the ports adds to one of the two hold
  figures above, so it must stay well under 0.15 ns at the fast corner, uncertainty included.
- The parent balances its own registers on each clock against the insertion delay of that clock above, and does not
  delay one port against the other to match the 0.17 ns between the two trees, since the block has already matched
  them at the copies.

SRAM clocks
-----------

From release 3.0 each SRAM port clock comes from a clock gate at the macro, which passes only the edges at which the
port's chip select is low and the edge after each (design plan, Gated macro clocks). From release 3.1 each of the
index's two clock pins has its own gate, both on port 0's enable. The gates are inside the block and need nothing from
the parent. The tree holds each macro's clock pins within 0.2 ns of the registers at its pins. Mean insertion delay from
the core_clk port, on the sign-off's extraction of record-11 (ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pins, ss
     - Registers at its pins, ss
     - Clock pins, ff
     - Registers at its pins, ff
   * - u_bank0
     - 4.056
     - 3.942
     - 1.460
     - 1.440
   * - u_bank1
     - 3.994
     - 3.997
     - 1.463
     - 1.451
   * - u_bank2
     - 3.934
     - 3.961
     - 1.448
     - 1.463
   * - u_bank3
     - 4.034
     - 3.984
     - 1.477
     - 1.454
   * - u_bank4
     - 4.094
     - 4.035
     - 1.483
     - 1.483
   * - u_bank5
     - 4.216
     - 4.027
     - 1.558
     - 1.476
   * - u_bank6
     - 4.119
     - 4.072
     - 1.493
     - 1.482
   * - u_bank7
     - 4.092
     - 4.018
     - 1.481
     - 1.465
   * - u_index
     - 4.151
     - 4.132
     - 1.504
     - 1.513

Every gate stands at its clock pin, the index's clk1 gate in the top row over the index. The port-1 gates of banks 1
and 3 take their clock from one level higher in the tree than the others (release 3.2). Every SRAM clock pin reads
79 to 129 ps of slew at tt and 137 to 211 ps at ss. At ss 10 of the 18 are over the tree's 0.2 ns aim.

Spare cells and metal-only changes
----------------------------------

From release 3.1 the block keeps groups of spare cells and a revision field, so that a later release can be a change
of the metal layers alone on the routed layout. Such a change keeps every layer up to li1 and may change
mcon, met1 to met5 and their vias. The block's pins, outline, grid and keep-out stay as they are.

- **Spare groups.** Each group holds two scan flops (sdfxtp_1 and sdfrtp_1), two inv_2, two nand2_1, two nor2_1, one
  each of and2_1, or2_1, xor2_1, mux2_1, a21oi_1, o21ai_1 and buf_4, and a conb_1 whose low output ties every input
  of the group. Every output is open. The instances are named ``spare_NN_ROLE`` (``spare_00_flop0`` to
  ``spare_31_tie``), and each group's tie net is ``spare_NN_low``. 32 groups of 512 cells take 4,284 um2, 0.95%
  of the standard-cell area.
- **Places.** The groups stand among the logic, in the south strip, the channels, the spine and the north band,
  placed by query over the cells that synthesis made. Every one of those cells lies within 183.6 um of a group's
  centre (the layout check's limit is 200 um). The buffers of the repair and the tree are not counted; the farthest of
  them is 304 um from a group.
- **Revision field.** ID bits 15:8 (REV) read 0x00 in releases 3.1 and 3.2. Each bit is the low output of its own tie cell,
  ``u_regfile.u_revision.g_bit[K].u_tie`` (K = 0 to 7), beside the register file's read mux. A metal change sets a bit
  by moving the bit's wire from the cell's low output to its high output, which touches only mcon and met1, so that
  software can tell the metal revision apart.
- **Timing and power.** The spares draw only leakage. Their flops have a tied clock, so they are on no tree, and
  they are on no scan chain; a flop brought into use joins the nearest leaf and a chain in the same change.
- **Index macro.** The index stands 7.82 um below the core's north edge (its halo and one row), at
  28.98 to 508.76 by 1,887.64 to 2,285.14 um, so that a tapped row runs along its north edge, where the gate of its
  clk1 stands. Each of its two clock pins has its own gate.

Resets
------

Both resets are asynchronous and active low, and both their assertion and their release are synchronised inside
the block (design plan, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - First access after release
   * - core_rst_n
     - 8 core_clk cycles (4 axi_clk cycles)
     - core registers, the FIFO's pointers and drop count, the register file, and word 0 of every index entry, one a
       core cycle from the fourth core_clk edge after the release; the history words and word 1 of every entry are
       kept
     - AXI ready signals can first rise at the fourth axi_clk edge, the one after the register file leaves reset at
       the third; acquisition words are taken from the third acq_clk edge; recording needs RUN
   * - acq_rst_n
     - 4 acq_clk cycles
     - the acquisition input register; words already in the FIFO drain
     - the words at the acq_clk edges from the second after acq_rst_n falls to the second after it rises are lost

Either reset may be applied alone, and both together. While core_rst_n is active, from the third edge of each clock
after its fall, AXI ready signals, ras_valid and irq are low and acquisition words are ignored. Inside the block each
reset port must reach the first stage of its synchronisers within 12.5 ns, counted without clock latency. A Liberty
arc cannot carry that bound, so the func models give the reset ports plain setup arcs to those stages, and the parent
keeps its reset nets within the bound.

Port budgets
------------

Budgets count from the mean register arrival of the port's clock inside the block. Every input is assumed driven by
sky130_fd_sc_hd__buf_4, and every output loaded with 20 fF. Minimum delays are 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func (max)
     - shift (max)
   * - acq_valid, acq_data, acq_trig
     - acq_clk
     - input 5.2 ns
     - input 20 ns
   * - ras_ready; ras_valid, ras_data, ras_window, ras_first, ras_last
     - core_clk
     - input 5.6 ns; output 5.6 ns
     - 20 ns
   * - AXI inputs and outputs, irq
     - axi_clk
     - 12.5 ns
     - 20 ns
   * - scan_in[0], scan_out[0]
     - acq_clk
     - 40% of the period
     - 20 ns
   * - scan_in[1], scan_out[1]
     - axi_clk
     - 40% of the period
     - 20 ns
   * - scan_in[2] to [7], scan_out[2] to [7], scan_en, test_mode
     - core_clk
     - 40% of the period
     - 20 ns
   * - core_rst_n, acq_rst_n
     - core_clk, acq_clk
     - asynchronous, see Resets
     - 20 ns

The Liberty models hold the block's 5% OCV derate in their setup and hold arcs. Their clock-to-output arcs are
nominal, and the parent's own 5% cell derate applies to them as to any cell. Clock uncertainty is not in the models.

Scan and test
-------------

The block has eight scan chains, stitched by location: chain 0 in the acquisition domain, chain 1 in the register
file and chains 2 to 7 in the core domain. In functional use scan_en and test_mode are held at 0. In shift both are
1 and all three clocks run at 20 MHz. scan_en opens every clock gate, the SRAM clock gates too, and test_mode
bypasses the reset synchronisers and holds every SRAM chip select inactive. The shift SDC gives the shift budgets.

Each corner has a shift model beside the func model. Both are written with scan_en and test_mode held by the case
analysis of their mode's SDC (0 in func, 1 in shift), so neither model has arcs on these two ports, and the parent
must hold them at the same values when it times with a model. The scan_in and scan_out arcs of the shift models
equal those of the func models. The shift models differ at the clock pins and the reset ports only. With
test_mode at 1 the resets bypass their synchronisers and reach the registers' reset pins, so core_rst_n has setup
and hold arcs to all three clocks and acq_rst_n has them to acq_clk, where func has setup arcs to the first
synchroniser stages only. The func model must therefore not stand in for shift. Timed under the shift SDC at tt, it
was 4,684.8 ps optimistic on the setup of core_rst_n and had no hold arc on either reset (on release 2.0's layout).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Span (um from the die's lower left corner)
   * - acq_* (36)
     - west, met3
     - y 14.6 to 152.0, beside the south strip and bank 0
   * - ras_* (69)
     - east, met3
     - y 1,932.9 to 1,998.2, between bank row 3 and the keep-out
   * - axi_*, irq, scan_*, test_mode, core_clk, axi_clk, core_rst_n (128)
     - south, met2
     - x 715.1 to 892.6, at the spine

The spans are those of the pins' origins in the routed DEF. Every group moved with release 2.0's outline, and the
port budgets are unchanged.

Power
-----

The supply nets are VDD and VSS, for the cells' VPWR and VGND and the SRAMs' vccd1 and vssd1. The grid is met1 rails,
met4 straps upright and met5 straps across (1.6 um at a 27.2 um pitch, offset 13.6 um from the south edge), and the met5
straps cross the SRAMs. The met4 straps stand in pairs (VDD and VSS, 1.6 um wide and 1.6 um apart) in the west and east
margins and at the spine's two edges only, sized from the block's share of the drop (design plan, section Power grid),
so the parent finds no met4 supply over the banks' channels. The met5 straps run to the west and east edges, and the
upper ones stop at the keep-out. These met5 straps are the supply pins of the abstract (VDD 239 shapes, VSS 241), and
the parent's met5 grid joins the block there. Over the block met5 holds nothing else, and the abstract leaves it open
outside the keep-out, so a parent route on met5 must keep its spacing to the straps.

The sign-off's drop analysis feeds each rail only at the ends of the met5 straps on the west and east edges (156
points on VDD, 157 on VSS, listed in ``signoff/pune_hre.sources.toml``), where the parent's grid joins. Each SRAM
draws its Liberty power plus 5 mW. The static drop of the block is then 0.684% (12.3 mV) on VDD and 0.536% (9.66 mV)
on VSS, both worst in the south strip under bank 0 (459.8, 40.8 um and 416.1, 43.5 um), whose cells draw about ten
times the power of those under bank 1 and whose rails are fed only from the west margin's and the spine's straps. The
block draws 79.78 mW at tt from the testbench's workload (110.2 mW before release 3.0), of which 53.65 mW in the SRAMs,
45 mW of it the fixed 5 mW a macro; the SRAMs' figures rest on their typical views and are estimates.
The plan gives the block a share of 0.5% of the 3% drop that the specification allows to each rail, and the parent
2.5%. Release 3.2 exceeds that share on both rails, so until the grid is mended the parent must hold its own drop
to 2.3% on VDD and 2.4% on VSS at the block's feed points.

Keep-out
--------

The 300 um square at the north-east corner (x 1,304.16 to 1,604.16 um, y 2,003.84 to 2,303.84 um) is reserved for
the trim fuse bank. Inside the block it is a placement blockage and a routing blockage on li1 and met1 to met5, and
the grid stops at its edge. The abstract blocks li1 and met1 to met4 over the whole die but for a notch one spacing
wide around each signal pin, and met5 over the square.

SRAM timing views
-----------------

The SRAMs have a typical view only (TT 1.8 V 25 C), which every corner uses with a derate of 10%. Figures on paths
through the SRAMs are therefore estimates.

Checks of the views
-------------------

``make handoff-check`` runs two checks. Each fails on a miss and on any input that it cannot find or read, and each
was seen to fail on an edited copy of its view.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Tolerance
     - Result (release-10)
   * - Timing model, each mode and corner
     - Worst setup and hold slack at each input and clock-to-output slack at each output, of the model in a wrapper
       against the routed netlist with the corner's SPEF in OpenSTA, under the port constraints of the model's mode
     - model slack at most 5 ps above and 50 ps below the block's
     - 0 misses in six models, figures below
   * - Abstract
     - Size, each signal pin's direction, layer, shape and edge, the supply pins' met5 shapes, and the obstructions
       against the routed DEF
     - exact; an opening in the obstructions may lie at most 1 um from a pin
     - 0 misses; 36 pins on the west edge and 69 on the east edge on met3, 128 on the south edge on met2

The views were not rebuilt for release 3.2, so the figures here are those of earlier layouts. On release 3.1's
layout (release-11), with the model session's joint inputs turned off, the func models lie within -8.1 to +1.1 ps of
the block and pass, and each shift model misses at the setup of acq_rst_n, optimistic by 13.7 ps at ss, 11.9 at tt
and 8.3 at ff against the check's +5 ps, cause not traced. On trial t68's layout, on the way to release 3.2, the ss
shift model passed with 0 misses (-7.9 to +2.2 ps). The table below is release 3.0's.

The timing model check gave these differences, as model slack less block slack (release-10). The ports named are
those of the worst difference.

.. list-table::
   :header-rows: 1

   * - Model
     - Port checks
     - Most pessimistic (ps)
     - Most optimistic (ps)
   * - func, ss
     - 438
     - -25.9, axi_wstrb[2] hold
     - +1.1, axi_wdata[26] hold
   * - func, tt
     - 438
     - -15.2, axi_wstrb[2] hold
     - +0.8, axi_wdata[1] setup
   * - func, ff
     - 438
     - -9.1, axi_wstrb[2] hold
     - +1.1, acq_valid setup
   * - shift, ss
     - 440
     - -25.9, axi_wstrb[2] hold
     - +1.1, axi_wdata[26] hold
   * - shift, tt
     - 440
     - -15.2, axi_wstrb[2] hold
     - +3.1, acq_rst_n setup
   * - shift, ff
     - 440
     - -9.1, axi_wstrb[2] hold
     - +2.1, acq_rst_n setup

Port checks without a timed path in both the block and the model are not counted: scan_en and test_mode, which are
held, eight AXI address and write data bits, and in func the hold of the two reset ports. Shift has 440 checks
because its resets also have hold arcs.

For the comparison the reference pins are taken off the port budgets, since the model has no inner pins. In func the
reset ports get a zero input delay against every clock, and the 12.5 ns reset bound is left out of both sessions. In
shift the reset ports have budgets of their own. The tolerance comes from the differences between the router's
timer, which writes the models, and OpenSTA on the same parasitics: at most 2.2 ps at the inputs, where the tables
are read at their first index, and 4.1 ps at the outputs on signoff-5. The model may be pessimistic by up to one hold
uncertainty. The shift models are held to the same tolerance, because they are written by the same timer from the
same database and parasitics. On release 2.0's layout (handoff-24) their largest optimistic difference was 4.1 ps on
the setup of core_rst_n at tt, above the 2.2 ps seen at the inputs on signoff-5 but within the 5 ps allowed. A copy of
the tt shift model whose setup arc on scan_in[2] was lowered by 20 ps failed the check with one miss of +20.5 ps (on
release 2.0's layout).

Open items
----------

The block is signed off. The sign-off gave SIGNOFF PASS in one clean run with every project check passing on
release 2.0's layout (signoff-24), on release 2.1's (signoff-26) and on release 3.0's (signoff-28), at 3.696 mm2 and
44.8% to 45.4% utilization.
What stays open lies with integration.

- The trim fuse bank lies within the block's outline. How it is placed in the keep-out, and whether its wiring may
  cross the square's edge, is to be agreed with chip integration.

