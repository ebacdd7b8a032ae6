Pune-HRE design review
======================

The plan was read against the requirements by reviewers who had no part in it, and each fault below was shown with a
concrete case before the plan was changed. The first table holds the review of the architecture plan. The second holds
a later review of the plan, whose cases led to the record and reset rules of the current specification. The protocol
models add two more, a further table holds the review of the floorplan, another the review of release 1.1's
request and return buses, grid and outline, another the review of release 2.0's narrower spine, another the review
of release 3.0's gated macro clocks, another that of release 3.1's spare cells, revision field and index clocks,
and the last that of release 3.2's index clearing, core reset and clock step. The last column names the test or run that covers each finding, and
the run records say where it stands.

Architecture plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - axi_clk was made inside from core_clk with a phase that followed the release of core_rst_n. An AXI input
       launched on the other phase of the outside master arrived 0.4 ns late, while timing reported 12 ns of slack.
     - high
     - axi_clk is a port, divided outside with rising edges aligned, and a generated clock of core_clk in the SDC.
       Both trees are built to one insertion delay.
     - Sign-off timing in func with the AXI budgets; bench run ``axi`` with an access on the first axi_clk edge after
       reset.
   * - R2
     - With a window of four, a read held back at the write pointer let a younger read go first, and the pair reached
       the resampler seven and eight cycles after their grants.
     - high
     - Window of two, a skipped read claims port 1 of its bank in the next cycle, five-cycle in-order pipeline,
       resampler input register that always accepts.
     - RTL assertion on grant to input register within six cycles; pipeline model checks the lag bound.
   * - R3
     - The grant was registered in the scheduler and again at the bank, which made the pipeline seven cycles.
     - medium
     - The request registers at each bank are the grant registers. Cycle 0 carries arbitration and the wire.
     - Placed timing at ss on scheduler to request register paths, in the first placement's run record.
   * - R4
     - Capture and port-1 request registers in the spine put 29 of 32 dout bits over their 27.6 fF limit, and the
       port-1 side pins faced a 17 um margin.
     - high
     - Capture registers in the channel beside each dout row, channels of at least 70 um, outer margins of at least
       30 um.
     - Sign-off electrical (macro output capacitance) on the routed design; placement picture.
   * - R5
     - The north band was too short for the index macro with a channel on both edges, and its cells reached 68%
       density while the die read 45%.
     - high
     - Index macro uses port 0 only, against the north edge. North band of at least 490 um, scheduler and replay
       logic in the spine's north half, no region planned above 60%.
     - Region densities and global-route overflow of the first placement, in its run record.
   * - R6
     - One column a cycle at the raster port capped two streams at step 1 to 1.0 word a cycle.
     - medium
     - The 1.6 words a cycle are measured with both streams decimating at steps of 2 or more and ras_ready high at
       least 80% of the time.
     - Bench run ``workload``: FIGURE replay_rate, FIGURE acq_drops, FIFO peak, raster backpressure.
   * - R7
     - Zoom-in started with the previous window's samples in the delay line, so the first columns at step 1/16 were
       wrong, and the last columns lacked their later samples.
     - medium
     - A zoom-in window reads TAPS/2 - 1 words before its first position and TAPS/2 after its last.
     - Directed case ``zoom_in`` at steps down to 1/16, first and last columns checked against the model.
   * - R8
     - With the FIFO head writing A, one stream reading A and the other stream on A's bank, the write was parked and
       the read returned the word from one lap earlier.
     - medium
     - A read is never granted on a word that the writer has claimed (see the record rules below, which replace the
       first fix, a committed write pointer).
     - Message model (data rule); bench run ``overwrite`` with streams on the writer's record under bank conflicts.
   * - R9
     - acq_rst_n cleared the core side FIFO pointer asynchronously, which could advance the ring without a write or
       load a stale entry.
     - medium
     - Only core_rst_n clears the FIFO pointers, through a synchroniser on each side. acq_rst_n stops pushes and the
       FIFO drains.
     - Bench run ``resets``: acq_rst_n alone mid-traffic at each core-cycle offset, no word lost twice or corrupted.
   * - R10
     - An asynchronous clear close to the macro clock edge could latch a write with a partly cleared address and
       overwrite another segment's word or index entry.
     - medium
     - Request registers have no reset, chip selects are cleared synchronously.
     - Bench run ``resets``: core_rst_n alone during writes, no word outside the open segment and no closed entry
       changes.
   * - R11
     - The park buffer could never hold more than one write, so three of its four entries were unreachable.
     - medium
     - One entry, taken from the pipeline model's bound, asserted in the RTL.
     - Pipeline model's park bound; RTL assertion on park occupancy.
   * - R12
     - A one-cycle core event could fall between two axi_clk edges and never reach the status register.
     - medium
     - Events are held in the core domain until the register file has taken them.
     - Bench run ``axi``: each event raised on both core phases and read back.

Later review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - One segment, acquisition running, a main window of 4,000 words starting 96 words ahead of the writer. The writer
       overtakes the stream after 480 words, and under the committed write pointer rule the rest of the window comes
       from the new lap, with no flag.
     - high
     - The claimed count and the lost rule. A read of a record that the writer has reopened is lost once its word is
       claimed. Lost reads return zeros, the window completes, and the LOST event is set. A read never returns a word
       of a newer lap.
     - Bench run ``overwrite``; message model (data rule).
   * - R14
     - Four segments of 1,024 words, the next trigger 10,000 words after segment 0 closed. A packer running round the
       whole ring overwrites segment 0, and a replay reading sequentially from a trigger at 1124 fetches address 924 of
       segment 0 for offset -200.
     - high
     - The packer circles inside the open segment until it closes, and replay addresses wrap inside the segment.
       Segment lengths are powers of two from 32 to 4,096, so always multiples of eight.
     - Directed case ``segments`` (a segment with no trigger for several laps, records wrapping inside their segment);
       bench run ``records``.
   * - R15
     - TAPS 8, acquisition stopped after the last word of the newest segment. The last zoom column needs four words
       after the record and waits at the write pointer for ever, or in an older segment filters samples of the next
       segment.
     - high
     - Reads are clamped to the record's captured range, and the edge sample is repeated, so every window completes.
     - Directed cases ``segments`` and ``zoom_in`` (windows past both ends of records); bench run ``records``.
   * - R16
     - acq_rst_n falls just before an acq_clk edge during a push. The asynchronous clear drops the push enable inside
       the setup window of the write pointer, which can load partly and shift every later ring address.
     - medium
     - The assertion of acq_rst_n is synchronised too, and it acts on the input register and the push as a
       synchronous reset.
     - Bench run ``resets`` (acq_rst_n in each cycle phase mid-traffic).
   * - R17
     - core_rst_n falls just before a core edge during a bank write. The address register has no reset and samples
       changing inputs while the chip select still samples active, so the macro writes another row.
     - medium
     - core_rst_n is synchronised on both edges. Its second stage blocks new bank and index requests, and the third
       clears the core one cycle later, so the macro sees an inactive chip select first. The minimum reset length
       includes this stage.
     - Bench run ``resets`` (core_rst_n during writes, history and index compared).
   * - R18
     - Both windows end in one bank with a write parked on it. Zoom's second word is granted ahead of its first, and
       counted by the plan it reaches the resampler seven cycles after its grant.
     - medium
     - A word that arrives in order bypasses the reorder buffer and loads the resampler's input register at edge 4,
       so a delayed older word arrives at edge 5 and the younger one at edge 6.
     - RTL assertion on grant to input register within six cycles, timed from the scheduler's grant; pipeline model;
       bench run ``records`` with bank conflicts.

Protocol models
---------------

The two Murphi models found two further faults in the rules of the plan before the scheduler's RTL was final.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Two segments of two words. A stream's look-up is granted while the other segment is open, and its first read
       of offset 0 is checked against the packer's registered state in the cycle in which its own segment closes and
       reopens. The read and the reopened segment's first write are granted together.
     - high
     - Reads at offsets 0 and 1 are lost at once in the cycle in which their segment reopens.
     - Message model; bench run ``races`` (start times swept across the reopening).
   * - R20
     - Both streams on one bank with a parked write and a segment start. Zoom's oldest read is skipped, crosses the
       lost limit on its second check and returns a zero, while its younger read, granted ahead, returns a real word
       behind it.
     - medium
     - A skipped read keeps the verdict of its first offer.
     - Pipeline model; bench run ``races``.

Floorplan
---------

A reviewer read the requirements and the floorplan section against the routed layout of signoff-5, after the grid
topologies had failed (``runs/floorplan_topologies.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The drop analysis fed each supply over all 269 met5 straps along their whole length, so met5 added no drop:
       0.047% (0.85 mV). The parent can join the block only where its straps reach the west and east edges, and the
       straps under the keep-out reach only the west edge.
     - high
     - The analysis feeds the supplies at the straps' ends on the west and east edges, the points that
       ``flow/power_sources.py`` reads from the routed grid; ``make signoff`` fails if the committed points differ
       from the layout's. The drop rose to 0.125% (2.24 mV) on the same layout.
     - Sign-off ir with ``signoff/pune_hre.sources.toml``.
   * - R22
     - The spine's track count left out the grid's met4 straps and via stacks: 2.30 tracks per um, not 2.72, so 800
       nets need about 350 um, not 294. The routed layout has 559 to 682 nets across the spine and 151 to 180 at each
       channel mouth, not 125.
     - medium
     - The derivation counts the grid and gives the routed counts, and states that the sizes come from the
       congestion runs.
     - ``runs/route_congestion.rst``.
   * - R23
     - The plan placed the FIFO by the acquisition pins and the formatter's output stage under the keep-out, but no
       script holds them there: the FIFO stood 850 um south of the pins and the output registers 950 um from the
       raster pins behind three or four buffers.
     - medium
     - The plan describes where the placer puts them. Regions on whole units failed in the congestion runs (137,041
       tracks of overflow), so none is added; the ports keep at least 3.5 ns of slack.
     - Sign-off port budgets (constrained, slack).
   * - R24
     - The index's request and capture registers stood in the spine, up to 2,128 um from the index, each capture behind
       four to six inverters; its capture slack of 3.14 ns rests on the typical SRAM view.
     - medium
     - The index's request and capture registers are held to a 20 um strip below its port-0 edge while cells are
       placed. All 75 of them then stood at its pins, and the axi_clk buffers were given a 0.1 ns allowance for the
       latency that repair and routing add, since the moved registers shifted core_clk's mean.
     - Run idx-2 (partial sign-off, own clock check); the final sign-off run.
   * - R25
     - Seven of port 1's nine address bits and csb1 leave a bank by the edge opposite the strip or by its outer side,
       up to 1,033 um from their registers, so a channel's count of 10 request nets for a port 1 was wrong.
     - medium
     - The plan gives port 1's pin edges; the SDC's 0.75 ns slew limit holds at those pins.
     - Sign-off electrical with ``[[timing.macro_pin]]``.
   * - R26
     - A bank is exactly 99 routing cells wide, so with the spine side aligned, its outer edge puts 48 port-1 pins in
       routing cells that are 80% macro; the index's east edge puts nine port-0 pins in one that is 73% macro.
     - low
     - The plan limits the alignment rule to the edges that hold it.
     - Global route overflow of the closing runs.
   * - R27
     - The outline table gave 0.352 mm2 and 18.4%, the text near 22%, and the keep-out as 90,000 um2 where 83,590 um2
       lie in the core.
     - low
     - The table takes the routed run's figures.
     - ``doc/plan.rst``, signoff-5.
   * - R28
     - The plan said no region goes above 60%, but 14 bins of 50 um do, up to 68.7%.
     - low
     - The plan states that the layout check holds the regions to 60% and gives the bins' figure.
     - Layout check.
   * - R29
     - The comment of the north band's bottom said it added a channel, which the code does not.
     - low
     - Comment corrected.
     - ``flow/plan.tcl``.

Request and return buses, grid and outline
------------------------------------------

Release 1.1 moves the request selection and the return gather along the bank columns, sizes the grid from the drop
budget and aims at the specified outline. A reviewer who had no part in it read the requirements and the revised
sections of the plan, with the macro and technology views and the ss Liberty, and recomputed its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - The plan put a met4 strap pair every 217 um over the bank columns. The banks' data pins cover the channel
       edges from 80 to 531 um with no gap wider than 12.5 um, and a pair with its vias takes about 12.9 um, so every
       channel had two pairs on din0 and dout pins (one at din0[24] and dout0[9] of bank 0).
     - high
     - met4 pairs stand only in the margins and at the spine's edges. Rails in the strip and channels are fed at most
       about 700 um apart (0.9 mV), and no strap crosses a pin row.
     - Sign-off DRC, LVS and drop analysis of the trial and closing layouts.
   * - R31
     - The spine count left out the index port's nets and the AXI window, and the edge pairs' tracks. At the cut
       south of the scheduler it needs about 439 tracks and north of it about 473, against about 425.
     - medium
     - The plan counts the spine by cut, and the outline was judged at global route. Every 3.7 mm2 run overflowed by
       23,000 tracks or more, so the outline grew to 3.830 mm2 with a 205 um spine, the least that had routed when it was
       fixed (3.777 mm2 routed later).
     - Runs o1a to o11 in ``runs/floorplan_outline.rst``.
   * - R32
     - With the selection beside the pins a channel carries the whole request bus (182 nets at the spine end of a
       bank), and the acquisition bus crossed channel 2, against about 134 tracks.
     - medium
     - Port selection and the return stages are held in the spine at each strip's mouth, so that a mouth carries
       only the selected requests and the captured words, and the acquisition pins moved to the south strip.
     - Runs o6 to o10 in ``runs/floorplan_outline.rst``.
   * - R33
     - The met5 straps in the top 289 um end at the keep-out and are fed from the west only, and the plan counted 42
       straps a net where the pitch gives 84. A mesh of the band gave 5.9 mV at the stock strap count.
     - medium
     - The plan gives 84 straps a net, the one-sided feed beside the keep-out and the 1.8 V base of the 9 mV share.
     - Sign-off drop analysis fed at the strap ends.
   * - R34
     - The band's free area is about 0.403 mm2, and the resamplers at half the block's cells would fill it to about
       63%.
     - medium
     - The plan keeps the column path and the return path in the band and the FIFO, the packer and the replay
       controllers in the spine, and the band grew to 448 um.
     - Layout check's region densities.
   * - R35
     - The stage timing used 0.4 ns for an AND-OR stage and 0.6 ns for clock to output. The ss Liberty gives 0.78 to
       0.86 ns for a221o_1, 1.07 ns for the join, 0.9 ns for the bypass and 0.81 ns for sdfxtp_1, and the longest chain
       run is 2.5 to 2.9 mm, so cycle 3 needs about 9.2 ns, not 5.6.
     - medium
     - The table takes the library's figures. Both cycles still close with about 3 ns.
     - Placed timing of the trial runs; sign-off setup at ss.
   * - R36
     - A word granted ahead of an older read reaches the input register at edge 6, not 5, and the half-cycle capture
       margin rests on the SRAM's typical view without saying so.
     - low
     - The table gives edge 6, and the plan states the capture margin as an estimate from the typical view.
     - Pipeline model (six-cycle bound); bench runs with bank conflicts.
   * - R37
     - The plan had port 1's address and chip select on the outer edge only. addr1[8:7] lie on the south edge and
       addr1[1:0] with clk1 on the north edge.
     - low
     - The plan lists port 1's pin edges and the seven nets a bank that run through the margin.
     - Sign-off electrical with ``[[timing.macro_pin]]``.

Release 2.0: a narrower spine
-----------------------------

Release 2.0 keeps a parked write at its bank and copies the configuration beside its users, so that fewer nets cross
the spine. A reviewer who had no part in the change read the requirements and the whole plan with the new section.
The per-bank park held: consecutive ring addresses fall on different banks, a bank's copy drains and refills on one
edge as the scheduler's register did, and it is used only under the scheduler's valid bit, which core_rst_n clears.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - Copies on core_clk, loaded by the write strobe, also load on the core edge in the middle of the axi_clk cycle,
       with data from AXI ports that arrive 12.5 ns into it (12.1 ns required before any decode or the 2.7 mm of
       wire). A registered bus would make a copy change one core cycle before the register file's.
     - high
     - The copies are axi_clk registers, reset from the register file's synchroniser, in scan chain 1, loaded on the
       register file's edge. The bus is an ordinary single-cycle axi_clk path.
     - Sign-off setup and hold in func and shift at every corner; the locked bench's replay checks after
       configuration writes.
   * - R39
     - The 300 replay-controller registers that came 0.25 to 0.44 ns late in a 190 um spine are packed closer, and
       axi_clk copies now feed core_clk registers a few tens of microns away, so the skew between the two trees there
       is a local hold figure.
     - high
     - The replay controllers and their copies stand in a fixed region before the tree, the tree is balanced on the
       sign-off's extraction rules, the trunks keep the tree builder's non-default rule, and the axi_clk leaves at the
       copies are delayed to the core_clk arrival at their loads.
     - The own clock check on the sign-off's extraction: core_clk skew (0.5 ns) and axi_clk at each copy against
       core_clk at its loads (0.5 ns); sign-off hold.
   * - R40
     - A field that the register file changes by itself (a self-clearing start, an arm bit cleared by the core) would
       read back one value while its user acts on another, and a mutant of the register file's own register would then
       change only the read-back.
     - medium
     - Only fields whose sole writer is an AXI write are copied. START, EVENTS and the counters' clear commands keep
       their wires.
     - RTL assertion that every copy equals the register file's register; ``formal/config_copy.sby`` with its failing
       copy; the mutant rerun.
   * - R41
     - With the park registers and about 120 copies the cells come to about 0.43 mm2, 46.3% of the free core at
       3.66 mm2, and the park strobe and bank select add 4 nets at the cut (327, not 323).
     - low
     - The outline is sized for 45% from the placed netlist's cell area, and hold buffers and tree cells are watched
       from the first trial.
     - The layout check's utilization and the sign-off's die area on every trial and on the release run.

Release 3.0: gated macro clocks
-------------------------------

Release 3.0 stops each SRAM port clock where the port makes no access. A reviewer who had no part in the change read
the requirements and the whole plan with the new section, with the RTL, the simulation models and the SRAM views for
the figures. The gate timing (the request register passes the gate's latch in the low phase before the access edge),
the capture gate, the held capture values behind the valid bits, the half-cycle read path (about 5 ns left), hold at
the macro pins, the clock pin slew at 6.9 fF, the gating check, shift mode and the power estimate held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the gate passing the access edges alone, port 0 of a bank stops after a write with the write flag latched
       high. The simulation model returns an unknown word on a port-1 read of the row that port 0 last latched while
       that flag is high, so a stream that follows the write pointer, reading word w on port 1 a cycle after port 0
       wrote it, sends unknown bits on the raster port until the bank's next port-0 access.
     - high
     - Each gate also passes the edge after every access (the close-out edge), at which the macro samples its chip
       select high, so no macro stops with a selected port latched and the models see the same edges around every
       access as before. The models stay as they are, since changing them would leave the real macro stopped in its
       active low phase, which its views do not cover.
     - The gate proof (``make formal``): each port clock rises at every access edge and the edge after it and at no
       other, and it fails on a gate without the close-out edge and on mutant 99 (bank 5's close-out edge dropped).
       The bench of the bank slices (``make mutant-copies``), which writes a row through port 0 and reads it through
       port 1 at the next edge, six times on every bank, and fails on mutant 99's copy. The block's bench cannot make
       that read, since no traffic at the block's ports reaches a row at the edge after its write
       (``runs/mutants.rst``, release 3.1), so the block's bench on the RTL and both netlists does not cover it.
   * - P2
     - The index macro's port 1 is never selected. Its clock pin tied low would leave the view's checks on csb1 and
       addr1 unclocked, and the timer's checks report unclocked pins and an unconstrained endpoint.
     - medium
     - clk1 of the index takes the gated clock of its port 0, and csb1 stays tied inactive. From release 3.1 clk1
       has a gate of its own on port 0's enable (S2).
     - The sign-off's constraint checks (sdc, constrained) and its timing at every corner.
   * - P3
     - The gates do not close at the first edge of a reset. block_n is the middle stage of the core reset
       synchroniser, which has no clear, so it falls at the second edge after core_rst_n falls, the request registers
       load 0 at the third, and at power-up the enables are unknown for the first edges.
     - low
     - The plan states the third edge and the close-out edge after it. The gate proof starts its window where the
       request-path miter does.
     - The gate proof; the four-state runs and the random-start runs on both netlists.

Release 3.1: spare cells, revision field and index clocks
---------------------------------------------------------

Release 3.1 adds spare cell groups and a revision field for metal-only fixes, and a gate at each index clock pin. A
reviewer who had no part in the change read the requirements and the whole plan with the new section, with the RTL,
the layout scripts, the project's checks and the kit's views for the figures. The group area (about 130 um2, 1% of
the cell area), the approved cells, dont_touch on the gates with the flops left free, equivalence with unread spare
registers, the tie cell's load, the metal-only rule (the tie cell's outputs are li1 pins reached through mcon), the ID
value, the gate proof with a second index gate on the same enable, shift mode, power-up and the power, drop and hold
budgets held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the spares inserted after global placement, the placed netlist holds about 60 spare flops. As scan flops
       with SCE tied they fail the layout check's scan enable and scan coverage rules and the scan shift check
       ("scan flops on no chain"), and as plain flops they fail the rule that every flop is a scan flop. Every
       landing would fail, and the planted scan faults could no longer be told from the spares.
     - medium
     - Every spare has the prefix ``spare_``. The layout check and the scan shift check count the spare flops apart,
       list them by name, and pass them only with every input tied and every output open. The rule becomes "every
       functional flop is a scan flop".
     - The layout check and the scan shift check on the placed and routed netlists with the spares. Each fails on a
       copy in which one spare flop's input is driven by logic, and on one in which a functional flop is off its
       chain (faults table).
   * - S2
     - The index stood flush with the core's north edge, so clk1 lay on that edge 29 um inside the macro's west edge.
       The margin west of it has no tapped row, and the nearest rows were about 410 um south or 455 um east. A gate
       placed at the pin is legalised that far away, and the gate into that wire gives about 290 ps at tt, over the
       150 ps clock pin rule.
     - medium
     - The index is lowered by its halo and a row, taken from the strip below it, and the top row is made whole and
       tapped along its north edge, where the clk1 gate stands.
     - The clock check, which holds every SRAM clock pin to 150 ps at tt and fails on release 3.0's routed layout
       (199 ps at the index's clk0).
   * - S3
     - The listed group places did not reach every cell within 200 um. Bank 0's capture registers stand in the south
       strip, 234 to 622 um from the nearest listed group, and one group on each side of a channel covers about 400 of
       the 546 um that the side holds.
     - low
     - Groups are placed by query of the placed logic until every logic cell is within reach: two on each side of
       the spine in the south strip and in each channel, about six along the spine and eight to ten in the north
       band.
     - The layout check, which reports each logic cell's distance to its nearest group, fails over 200 um, and fails
       on a copy with one group removed (faults table).

Release 3.2: index clearing, core reset and clock step
------------------------------------------------------

Release 3.2 lets a clearing run to its end when RUN falls, starts one when the core leaves reset, and adds a clock
step on the routed database. A reviewer who had no part in the change read the requirements, the plan and the
interface with the change, the packer and the clock step, and ran the packer and the core reset synchroniser alone in
the simulator. RUN 0 during a clearing with no new start, a restart with a new segment size, a start on the last
clearing write, the first cycle of the reset's clearing, look-ups and INDEX reads during a clearing, a window in
flight across a start, a core reset between the two words of a close, the order of the resets at the release and the
moved gates' setup and hold held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - Software cannot tell release 3.2 from 3.1: ID reads 0x4852_000A in both, since REV changes only with the metal
       layers, while STATUS after a core reset, INDEX word 0 across a core reset and RUN 0 during a clearing behave
       differently. A driver written for 3.1 that reads the index after a core reset to recover the last record gets
       word 0 at 0 and cannot learn why.
     - medium
     - None in this release, which adds no feature. A base-layer field beside REV is listed as open.
     - None; listed in the README.
   * - C2
     - The interface said that the packer clears word 0 "in the 128 core cycles after the release". The core
       registers leave reset at the third core_clk edge, the writes reach the macro at edges 5 to 132 and CLEARING
       falls at edge 133, so a check by core cycle 128 fails by about five cycles.
     - low
     - The interface and the integration notes give the clearing from the fourth core_clk edge after the release,
       one entry a cycle, about 130 cycles in all.
     - The reset tests, which accept CLEARING falling 128 to 170 cycles after its cause, not an exact edge.
   * - C3
     - The plan's Resets section said that the SRAM contents are kept and, in the next sentence, that word 0 of every
       index entry is cleared, though the index is an SRAM.
     - low
     - The plan and the integration notes say that the words in the history banks and word 1 of every index entry
       are kept.
     - None (wording).
   * - C4
     - The clock step decides every gate move in one pass, from timing taken before the moves and before the
       parent's driver is resized, and its extraction read bank 3 0.07 ns earlier than the sign-off's. Banks 1, 3
       and 5 share one leaf net, so one move shifts the others: in trial t75 bank 5 came to +0.257 ns. Its aim of
       0.10 ns holds on release 3.2's layout, where bank 5 read +0.097 ns to the step and +0.189 ns to the sign-off,
       and a rebuilt layout can miss the limit. The plan named the port-1 gate while the step moves the gate of each
       macro's latest clock pin.
     - low
     - The plan names the gate of the latest pin. The step is not yet made to time again after its moves; the clock
       check in the sign-off fails a layout that misses.
     - The clock check of ``make signoff`` (0 misses on release 3.2's layout).

