Pune-HRE integration notes
==========================

Pune-HRE is one hardened block, ``pune_hre``, of 1,633.60 by 2,344.64 um in sky130 with nine SRAM macros inside. These
notes give chip integration what it needs to place, power, clock and time the block. Ports and registers are
specified in the Pune-HRE interface description, and clocking and resets in the design plan.

Every figure below comes from ``make handoff`` and ``make handoff-check`` on the routed layout and the extracted
parasitics of run signoff-15 (release 1.2, commit 83112df), built and checked in run release-3, unless the row names
another run. Release 1.2 keeps release 1.1's outline and pins; its layout differs by the routed repair only. Release
1.0's figures (4.666 mm2, signoff-9 and release-1) are in its own commit 0e8ca31.

Views
-----

``make handoff`` builds every view from the routed database into ``build/handoff/`` in about a minute (about 50 s with
four jobs). It reads the flow's results of the current variant and the parasitics that ``make
signoff`` extracted for each corner, and stops if either is missing. ``make handoff-check`` builds the views anew and
then runs the checks below (1 min 45 s in all).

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
   * - Liberty timing model, one a corner (func mode)
     - ``lib/pune_hre_CORNER.lib``
     - the routed database, the corner's SPEF and the func SDC of that corner, one corner in each session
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
     - 6,006
     - port
   * - axi_clk
     - 25 ns
     - 50 ns
     - 184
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
     - 3.374 / 3.730
     - 1.857 / 2.053
     - 1.243 / 1.374
   * - axi_clk
     - 3.264 / 3.608
     - 1.760 / 1.945
     - 1.165 / 1.288
   * - acq_clk
     - 1.861 / 2.057
     - 1.014 / 1.121
     - 0.677 / 0.748

core_clk's registers spread from 3.157 ns (early) to 4.110 ns (late) at ss.
min and max clock tree paths at each clock port.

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
     - core registers, the FIFO's pointers and drop count, the register file; SRAM contents and written index
       entries are kept
     - AXI ready signals can rise two axi_clk edges after the register file leaves reset at the third axi_clk edge;
       acquisition words are taken from the fourth acq_clk edge; recording needs RUN
   * - acq_rst_n
     - 4 acq_clk cycles
     - the acquisition input register; words already in the FIFO drain
     - acquisition words are taken again once the release has passed its two synchroniser stages

Either reset may be applied alone, and both together. While core_rst_n is active, from the third edge of each clock
after its fall, AXI ready signals, ras_valid and irq are low and acquisition words are ignored. Inside the block each
reset port must reach the first stage of its synchronisers within 12.5 ns, counted without clock latency. A Liberty
arc cannot carry that bound, so the models give the reset ports plain setup arcs to those stages, and the parent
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
1 and all three clocks run at 20 MHz. test_mode passes every clock gate, bypasses the reset synchronisers and holds
every SRAM chip select inactive. The shift SDC gives the shift budgets. A Liberty model is written for func only.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Span (um from the die's lower left corner)
   * - acq_* (36)
     - west, met3
     - y 14.6 to 158.8, beside the south strip and bank 0
   * - ras_* (69)
     - east, met3
     - y 1,960.8 to 2,039.0, between bank row 3 and the keep-out
   * - axi_*, irq, scan_*, test_mode, core_clk, axi_clk, core_rst_n (128)
     - south, met2
     - x 715.1 to 920.2, at the spine

Every group moved with release 1.1's outline, and the acquisition pins moved from the north band to the south strip.
The port budgets are unchanged.

Power
-----

The supply nets are VDD and VSS, for the cells' VPWR and VGND and the SRAMs' vccd1 and vssd1. The grid is met1
rails, met4 straps upright and met5 straps across (1.6 um at a 27.2 um pitch, offset 13.6 um from the south edge),
and the met5 straps cross the SRAMs. The met4 straps stand in pairs (VDD and VSS, 1.6 um wide and 1.6 um apart) in the
west and east margins and at the spine's two edges only, sized from the block's share of the drop (design plan,
section Power grid), so the parent finds no met4 supply over the banks' channels. The met5 straps run to the west and east
edges, and the upper ones stop at the keep-out. These met5 straps are the supply pins of the abstract (VDD 244 shapes,
VSS 245), and the parent's met5 grid joins the block there. Over the block met5 holds nothing else, and the abstract
leaves it open outside the keep-out, so a parent route on met5 must keep its spacing to the straps.

The sign-off's drop analysis feeds each rail only at the ends of the met5 straps on the west and east edges (159
points on VDD, 160 on VSS, listed in ``signoff/pune_hre.sources.toml``), where the parent's grid joins. Each SRAM
draws its Liberty power plus 5 mW. The static drop of the block is then 0.304% (5.47 mV) on VSS and 0.283% (5.09 mV)
on VDD (signoff-15), worst beside the keep-out, where the met5 straps are fed from the west end only.
Of the 3% drop that the specification allows to each rail, the block takes a share of 0.5% and the parent keeps
2.5%.

Keep-out
--------

The 300 um square at the north-east corner (x 1,333.60 to 1,633.60 um, y 2,044.64 to 2,344.64 um) is reserved for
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
     - Result (release-3)
   * - Timing model, each corner
     - Worst setup and hold slack at each input and clock-to-output slack at each output, of the model in a wrapper
       against the routed netlist with the corner's SPEF in OpenSTA, under the same port constraints
     - model slack at most 5 ps above and 50 ps below the block's
     - 438 port checks a corner; ss -30.0 to +1.0 ps, tt -15.2 to +3.7 ps, ff -8.9 to +0.6 ps
   * - Abstract
     - Size, each signal pin's direction, layer, shape and edge, the supply pins' met5 shapes, and the obstructions
       against the routed DEF
     - exact; an opening in the obstructions may lie at most 1 um from a pin
     - 0 misses; 36 pins on the west edge and 69 on the east edge on met3, 128 on the south edge on met2

For the comparison the reference pins are taken off the port budgets, since the model has no inner pins, and the
reset ports get a zero input delay against every clock. The 12.5 ns reset bound is left out of both sessions. The
tolerance comes from the differences between the router's timer, which writes the models, and OpenSTA on the same
parasitics: at most 2.2 ps at the inputs, where the tables are read at their first index, and 4.1 ps at the
outputs on signoff-5. The model may be pessimistic by up to one hold uncertainty. It is most pessimistic on the hold
of axi_wstrb[1] to [3], by 30 ps at ss.

Open items
----------

- The trim fuse bank lies within the block's outline. How it is placed in the keep-out, and whether its wiring may
  cross the square's edge, is to be agreed with chip integration.
- The Liberty models are written for func only. The shift mode is timed with the shift SDC on the netlist and SPEF.
- The block is not signed off: its die of 3.830 mm2 misses the goal of 3.7 mm2, and its utilization of 38.2% the
  target of 45% (README). The outline is closed as a listed miss in release 1.2.
