Pune-HRE design plan
====================

Pune-HRE keeps the acquisition history of a four-channel oscilloscope and replays it to the display. The front end
delivers one 32-bit word per acquisition clock cycle, four signed 8-bit samples with a trigger strobe beside them. We
write every word into a ring of 4,096 words that is interleaved across eight 512x32 SRAM banks and cut into 1 to 128
segments. Two replay streams (main window and zoom) read a closed segment at any offset from its trigger, and a
resampler for each channel turns the samples into display columns. A column carries the minimum and the maximum of each
of the four channels and leaves on a 64-bit valid/ready port. An AXI4-Lite slave holds the configuration and status.

The block is one flat level, ``pune_hre``, in sky130 on the approved subset of sky130_fd_sc_hd, with nine SRAM macros
from sky130_sram_macros. Ports and registers are specified in the Pune-HRE interface description, and this plan specifies everything
behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Acquisition input
     - ``hre_acq_input``
     - acq_clk
     - Input register for the word and the trigger, push into the FIFO
   * - Crossing FIFO
     - ``hre_cdc_fifo``
     - acq_clk, core_clk
     - 16 entries of 33 bits, Gray pointers synchronised in two stages, drop counter
   * - Write packer
     - ``hre_write_packer``
     - core_clk
     - Pops the FIFO, assigns ring addresses, runs the segment sequence, writes and clears the index
   * - Index port
     - ``hre_index_port``
     - core_clk
     - Shares port 0 of the index macro between the packer, both replay look-ups and the AXI window
   * - Bank scheduler
     - ``hre_scheduler``
     - core_clk
     - Grants the parked write, the new write and both streams' reads to bank ports, parks a displaced write
   * - Bank slice (eight)
     - ``hre_bank_ram``
     - core_clk
     - Port selection from the request buses, request registers, the macro and the capture registers of one bank
   * - Return stage (ten)
     - ``hre_return_stage``
     - core_clk
     - Merges the words of two bank ports that face one strip into the two stream buses of its column's chain
   * - Read return path
     - ``hre_return_path``
     - core_clk
     - Join of the two column chains and the lost reads, reorder buffer per stream
   * - Replay controller (two)
     - ``hre_replay``
     - core_clk
     - Index look-up, read addresses with edge clamping and the lost-word rule, credits
   * - Resampler control
     - ``hre_resample_control``
     - core_clk
     - Column positions, phases and min/max boundaries for both streams, shared by the four channels
   * - Resampler (four)
     - ``hre_resampler``
     - core_clk
     - One channel: elastic buffers, delay lines, min/max registers, one FIR shared by both streams
   * - Coefficient table
     - ``hre_coef_rom``
     - core_clk
     - 16 phases by TAPS coefficients, generated with the reference model
   * - Raster formatter
     - ``hre_raster``
     - core_clk
     - Column buffers, window interleave, skid buffer on the output port
   * - Register file
     - ``hre_regfile``
     - axi_clk
     - AXI4-Lite slave, configuration, status, events and interrupt, index window

Wrappers stand around every macro and special cell: ``hre_bank_ram`` and ``hre_index_ram`` around the SRAMs,
``hre_clock_gate`` around sky130_fd_sc_hd__sdlclkp, ``hre_sync`` for data synchronisers, and ``hre_reset_sync`` for
reset synchronisers.

Synthesis optimises the logic across the units' borders and then groups every cell into a unit. The netlist is
flat, and each cell's name begins with its unit's instance path (``u_bank3.*``, ``u_columns.channel[2].u_resampler.*``),
so that placement regions can hold whole units.

TAPS is the one sizing parameter. It is even, from 6 to 10, and is chosen after the first synthesis to bring the
block nearest 38,000 cells. At TAPS 10, the largest, synthesis gives about 24,000 cells, which is the planned size;
the locked cell ceiling of 48,000 is twice that.

Data flow
---------

A word enters the acquisition input register on acq_clk, goes through the crossing FIFO, and leaves it on core_clk
into the write packer. The packer gives it the next ring address of the open segment and offers it to the bank
scheduler as the new write. The scheduler writes it through port 0 of its bank, or parks it for one cycle.

A replay starts when software writes the stream's start bit. The replay controller reads the segment's index entry,
then issues one read a cycle in position order, as far as its credits allow. The scheduler grants reads to free bank
ports, the bank slices return the words, and the return path puts each stream's words back in order. The resampler
control turns the words into columns, the four resamplers compute them, and the raster formatter sends them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0
     - Port 1
   * - u_bank0 to u_bank7
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - writes, and reads when both streams want the bank
     - reads
   * - u_index
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - packer writes, replay look-ups, AXI reads
     - tied inactive

Ring address bits 2:0 select the bank and bits 11:3 the row, so consecutive words lie in different banks. The index
holds two words per segment, at addresses 2k and 2k+1 for segment k.

Every macro input is driven by a request register without reset. Chip selects are cleared synchronously. Read data
changes after the falling edge of the macro clock and is captured by a register beside the dout pins at the next rising
edge. A read and a write to one bank address are never granted in the same cycle (see the lost-word rule). The index
port performs one access a cycle, so accesses to it never collide.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

From release 3.0 each port clock of each macro comes from its own clock gate (``hre_clock_gate``), placed at the
macro's clock pin. Nothing changes at the ports, in the scheduling, or in the cycle of any register that the interface
description names.

- **Enable.** The gate of a bank's port 0 is enabled by ``p0_enable``, the request register that drives csb0, ORed
  with ``p0_enable_last``, a copy of ``p0_enable`` delayed by one edge; port 1 likewise with ``p1_enable``, and the
  index's port 0 with ``request_enable`` and ``request_enable_last``. A read granted in cycle 0 loads the request
  register at edge 1. The gate's latch is open while the clock is low, so it takes the enable in the low phase before
  edge 2, and the macro writes or starts its read at edge 2. The read data still changes after the falling edge of
  that pulse.
- **Close-out edge.** The copy delayed by one edge keeps the gate open for the edge after each access, at which the
  macro samples its chip select high. The macro therefore never stops with a selected port latched: its array is
  idle between accesses, as the kit's views assume, and the simulation models, which flag a port-1 read beside a
  port-0 write from the flags that each port latched at its last edge, see the same edges around every access as
  before. Without it, port 0 of a bank would stop with its write flag set after a write, and a port-1 read of the same
  row in the next cycle would return an unknown word.
- **Index clocks.** The index's port 1 chip select is tied inactive, but its clock pin still needs a clock, since the
  view times its chip select and address pins against it; a tied clock pin would leave them unclocked. The two clock
  pins stand at opposite corners of the macro (clk0 on its south edge at the east corner, clk1 on its north edge at
  the west corner), so from release 3.1 each has its own gate, ``u_p0_clock_gate`` and ``u_p1_clock_gate``, both
  enabled by port 0's ``request_enable`` ORed with ``request_enable_last``. Each gate stands at its pin, as the banks'
  gates do. In release 3.0 one gate drove both pins, and its wires of 440 and 470 um gave 199 ps of slew at clk0 at tt.
- **Capture registers.** The capture registers at each bank load only at the edge after a read edge of their port,
  through a clock gate enabled by the read flag of the tag pipeline (``p0_read_macro``, ``p1_read_macro``), which is a
  register loaded at the read edge. Between reads they hold the last word read, which nothing uses, since the return
  valid bit qualifies them. The index's capture register loads at every edge as before (32 registers; the power
  figures in ``runs/release_3_0.rst`` give its share).
- **Resets.** block_n is the middle stage of the core reset synchroniser, which has no clear. It falls at the second
  edge after core_rst_n falls, the request registers load 0 at the third, and the gates close after the close-out
  edge, the fourth. At power-up the enables and the gated clocks are unknown for the first edges; the four-state run,
  the random-start runs and the gate proof start from there.
- **Shift mode.** Every gate passes the clock through its test enable (scan_en), test_mode holds every chip select
  inactive, and the new registers are scan flops on the core chains like the rest.
- **Timing.** The gate puts one cell between the tree and each macro clock pin. Its enable comes from registers
  beside the macro, so its gating check has nearly a full cycle. The half-cycle read path now runs from a gated macro
  clock to a gated capture clock. The tree holds each macro's clock pins within 0.2 ns of the registers at its pins
  (Clocks).

**Power, an estimate on the typical view.** The kit's typical view charges one energy to each rising edge of a port
clock, 13.8 pJ whether or not the port is selected, which is 2.2 mW a port at 80 MHz; the sign-off adds 5 mW to each
macro whatever its activity. With every port clock running, the nine macros drew 38.6 mW from the view and 45 mW from
the fixed figure at tt on the workload (release 2.1, 110.2 mW in all). A bank port carries an access in about 13 to 22%
of cycles, mostly isolated, since consecutive words fall in consecutive banks, so with the close-out edge about a third
of the port edges pass, and the index's ports far fewer. That takes the view's share from about 39 mW to about 12 mW
and the block to about 83 mW, against a target of at most 85 mW. The capture gates add to the margin. In silicon an
unselected edge costs less than a selected one, so the view overstates what gating saves. ``runs/release_3_0.rst``
gives the breakdown by kind and unit, the measured share of edges that each gate passes, and the figures of the
gated layout.

Ring and segments
-----------------

The segment count is 2 to the power SEG_LOG2 (1 to 128), and each segment holds 4096 >> SEG_LOG2 words (4,096 down to
32, always a multiple of eight). Segment k occupies ring addresses k x length to (k + 1) x length - 1. The
configuration in SEG_CONFIG is copied at each start and stays in force until the next start. This copy is the active
configuration, which replay uses as well. A core reset sets it to SEG_LOG2 0 and POST 0.

Recording starts when RUN is written from 0 to 1. The packer first clears word 0 of all 128 index entries, one a
cycle, and discards the words that it pops meanwhile. It then opens segment 0. Words popped while RUN is 0 are
discarded too. A clearing always runs to its end. If RUN has been written 0 during it, no segment opens, and a new
start restarts it from entry 0. The packer runs the same clearing, without copying SEG_CONFIG, when the core leaves
reset (Resets).

An open segment is written from its offset 0 upwards. The write offset wraps inside the segment, so the packer circles
within it until the segment closes and every earlier segment survives. The first word whose trigger bit is set, once
the segment is open, is the trigger word. Triggers on later words of the segment are ignored. After the trigger word
the packer writes POST more words, and the segment closes with the last of them (at once if POST is 0). With POST 0 a
trigger on the first word of a segment is followed by one more word, so that closes, each with two index writes, are
at least two cycles apart. POST values of
the segment length or more act as the length minus one.

On closing, the packer writes the two words of the segment's index entry, word 0 first. The full bit is set when the
segment has taken at least its length in words since it opened, including a segment that closes on its last offset
after exactly one lap. It then opens the next segment
(k + 1, modulo the count). In single mode (CTRL.SINGLE, read when the last segment of the count closes) recording stops after that segment has
closed. Otherwise it continues, and a reopened segment is overwritten from its offset 0. RUN stays 1 when single
mode stops, so a new recording needs RUN written 0 and then 1.

When RUN is written 0 while recording, the open segment is abandoned. If it has taken any word, the packer clears word
0 of its entry, since part of an older record there may already be overwritten. Word 1 of an entry is never cleared.

.. list-table:: Index entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 11:0
     - Ring address of the trigger word
   * - 0
     - 23:12
     - Ring address of the last word
   * - 0
     - 24
     - Full: the segment was filled at least once before closing
   * - 0
     - 31
     - Valid
   * - 1
     - 31:0
     - Time stamp: the number of words recorded since the start, before the trigger word

A record spans positions relative to its trigger word (position 0). The last word is position
hi = (last - trigger) mod length. The first is lo = hi - length + 1 for a full segment and lo = -(trigger offset) for
one that was not full, because that segment was written from its offset 0. A position p lies at ring address
base + ((trigger offset + p) mod length).

Every word recorded advances the time stamp counter, wrapping at 2^32, which is cleared at each start. Words discarded
while the index is cleared or while RUN is 0 are not counted.

Replay
------

Each stream is configured with a segment, a signed offset S from the trigger, a column count N and a step in samples
per column with four fraction bits (1/16 to 255 15/16). The registers are copied when the stream starts, so writes
during a replay take effect at the next start. A start while the stream is busy is ignored. A segment number beyond
the active count is taken modulo the count. A column count of 0 acts as 1, and a step of 0 acts as one sample per column (0x010).

At the start the controller reads word 0 of the segment's index entry through the index port. It then computes the
read positions of the window in order, clamps each to the record's range [lo, hi], and reads the clamped position's
ring address. Clamping repeats the edge sample, so a window that reaches past either end of the record completes.

With a step of 1 or more (decimation), column c covers positions S + floor(c x step) to S + floor((c + 1) x step) - 1,
and the window reads positions S to S + floor(N x step) - 1 once each. The column is the minimum and the maximum of
each channel over its samples.

With a step below 1 (interpolation), column c lies at position S + c x step. Its integer part i and its phase
(the four fraction bits) select TAPS samples, at positions i - (TAPS/2 - 1) to i + TAPS/2, and one row of the
coefficient table. The window reads positions S - (TAPS/2 - 1) to S + floor((N - 1) x step) + TAPS/2 once each, so
that the first and last columns have their whole filter history. Minimum and maximum of the column are both the filter
output.

Records being overwritten
~~~~~~~~~~~~~~~~~~~~~~~~~

In continuous mode the packer may reopen the segment that a stream replays. The write packer keeps a claimed count,
the number of words given an address since the open segment was opened (a word is counted when it leaves the FIFO,
before it is written or parked). The claimed count saturates at the segment length.

A stream's record is being overwritten when its segment was open at the look-up or has been opened since. A read of
such a record is lost when the segment has closed again since, when recording has stopped since, when the claimed
count has reached the segment length,
or when the word's segment offset is below the claimed count plus two. The check is made one cycle before the grant,
and the margin of two covers the words that can leave the FIFO in that time. A segment that reopens in the grant cycle
itself is caught by taking reads at offsets 0 and 1 as lost in that cycle. A read that a younger one has passed keeps
its verdict until its own grant in the next cycle. A change of the segment size by a new start during a window makes
every later read lost. Once a read of a window is lost, every later read of that window is lost too.

A lost read uses no bank port and returns a zero word through the same pipeline. The window therefore completes with
all its columns, those from the first lost word on are computed from zeros, and the stream's LOST event is set. A read
is never answered with a word of a newer lap.

A stream also sees a lost record when the segment's entry is not valid (never closed since the start or since a
core reset). Every read of
such a window is lost.

Bank scheduling and the read pipeline
-------------------------------------

Each cycle the scheduler sees the parked write, the new write at the packer's output, and the window of each stream:
its two oldest reads that are not yet granted. Each stream gets at most one grant a cycle. Port 1 of a bank serves reads
only, port 0 serves both.

The grants of a cycle are decided in this order:

1. The parked write takes port 0 of its bank.
2. A stream whose oldest read was skipped in the previous cycle takes port 1 of that read's bank.
3. The oldest read of each other stream, main before zoom, takes port 1 of its bank if free, else port 0 if free.
4. A stream whose oldest read found both ports taken may have its second read granted, port 1 first, then port 0,
   main before zoom. The oldest read is then marked skipped.
5. The new write takes port 0 of its bank if free. Otherwise it is parked.

A lost read is granted at once, when it is the oldest, and uses no port. A second read is never granted before a lost
oldest read.

Rule 2 always finds port 1 free, since two skipped reads can never wait on one bank: a read is skipped only when the
other stream holds port 1 of that bank. A skipped read is therefore granted in the next cycle, and no read lags a
younger one of its stream by more than one cycle. The parked write always drains in the cycle after it was parked, so
the park buffer holds one write and the packer pops a word every cycle in which the FIFO has one. Both bounds are
checked by the pipeline model and asserted in the RTL.

An oldest read that is blocked and not skipped waits too. Main's is granted in the next cycle, because a block on main
needs zoom's skipped read, and zoom cannot be skipped in two cycles running. Zoom's can be blocked twice in a row,
when the parked write and the next new write both stand on its bank while main holds port 1 there (a segment that
closes at an offset that is a multiple of eight, followed by the next segment's base in bank 0), and it is then
granted in the third cycle. Rule 4 is a freedom: a scheduler that never granted a second read would meet the same
bounds, one cycle later for the blocked stream's next word. The SBY proof ``formal/scheduler_bound.sby`` shows these
bounds on the scheduler alone, with its inputs free apart from what the replay controllers and the packer guarantee.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check these rules before and beside the RTL (``make model``, outside CI). The message model steps
the packer, the index port, the scheduler, the banks with a lap number for each word, both replay controllers and the
resampler input once a cycle, on two banks and a ring of two segments of two words (and of one segment of four).
A message that a unit does not expect is an error. It checks that a read and a write of one address are never granted
together, that a read that is not lost returns the word of its own lap, and that every window completes. The pipeline
model holds the window tables, skip flags, the scheduler's park state with each bank's copy of a parked write,
request buses, request, macro and capture stages, return chain, reorder buffer and input register of two banks, and
checks port ownership, order, the lag bound, the six-cycle bound, the park depth and deadlock.

Both found a fault in the first form of these rules, and the rules above include the fixes:

- A segment that reopens in the cycle of a read's grant was not yet seen by the registered lost check, so the read of
  offset 0 and the reopened segment's first write were granted together. Reads at offsets 0 and 1 are therefore lost
  at once in that cycle.
- A skipped read that turned lost on its second check returned a zero while its younger read, already granted,
  returned a real word behind it. A skipped read therefore keeps the verdict of its first offer.

In the pipeline model the scheduler puts each stream's granted read on the stream's bus and raises grant bits at the
port it chose. A lost read goes to the lost-read line instead and raises no grant bit. Port 0 has one bit for each of
main, zoom, the parked write and the new write, port 1 one for each stream. A bank port builds its request register
from the buses through its own grant bits alone. The model stops with an error when:

- a stream is granted twice in one cycle,
- a port has two grant bits, or a grant bit for an empty bus,
- a port takes a request other than the read or write that the scheduler granted it (bank, stream and tag),
- a bank writes a copy of a parked write that it was not loaded with, or another bank's parked write,
- a parked write is not written in the cycle after it was parked, or a park grant writes another write than the
  parked one.

Two invariants hold the per-bank park to the scheduler's state: a bank's copy is loaded only at the parked write's
bank, and the scheduler's valid bit implies that bank's copy. The model stands for a write by its bank and whether it
is a segment's first word, not by its row and data, and leaves out block_n, core_rst_n in mid-traffic and the copy's
clock gate. The reset rule rests on the RTL and the bench's reset runs instead, and the equality of every macro pin
with the central park of release 1.3 on ``formal/request_path.sby``.

On the return side each bank ANDs its two capture registers with their stream hit and ORs them into the word from the
bank before it, in bank order. Two words of one stream in one cycle are an error, counted at the chain ends and the
lost-read line together, since the OR would merge them.

The message model holds a parked write where the RTL holds it. The scheduler keeps the valid bit and the ring
address, and each bank keeps its own copy with the word's lap number. A parked write takes two messages. The park
strobe names the new write's bank, which loads its copy from the new-write bus, and in the next cycle the park grant
makes that bank write its copy through port 0. Every bank writes before any bank loads, as the request register and
the copy sample at one edge, so two writes parked in a row on bank 0 (a segment that closes at an even offset,
followed by the next segment's base) are both written. In the ring of one segment the copies' lap numbers age with
every other lap. The model stops with an error when:

- a bank is granted its parked write but holds no copy, or holds a write of another bank,
- a park load reaches a bank whose copy is still pending,
- a copy is not written in the cycle after it was parked,
- a park grant writes another address or word than the parked one.

Two invariants check the park depth at the banks: at most one bank holds a copy, and a bank holds one exactly when the
scheduler's valid bit is set. Where a copy is held is checked when it is written rather than in an invariant, so that
each error is reached by a fault of its own. A copy keeps the whole ring address where the RTL keeps the row, so that
a write of another bank shows.

The lap rule alone does not see what a copy holds at this size. In the ring of two segments a parked write always has
the lap of the new write beside it in its grant cycle, and in the ring of one segment no parked word is read back
before the lost margin covers it. The model therefore keeps the parked word's lap itself, beside the scheduler's
address, and compares the write under a park grant with both.

The copies hold the facts that the central park buffer held, and the state counts are those of the central park.
``make model`` runs both forms of the message model, the pipeline model and thirteen altered copies, and passes only
when the three models find no error and each copy stops at its own error. The models run on four threads and the
copies on one, because with four threads a copy that fails within a few states counts an error on every thread that
reaches one and prints only the first. The figures are from ``make model`` on rumur 2025.02.02. A failing copy stops
within 10 s, after 4 to 193,147 states, and the counts repeat from run to run.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Result
   * - messages
     - as written, two segments of two words
     - 163,369 states in 3 s, no error
   * - messages_one_segment
     - one segment of four words
     - 316,044 states in 5 s, no error
   * - messages_select_off
     - the park strobe names the bank after the new write's
     - bank writes a parked write it was not loaded with
   * - messages_park_bank_off
     - the park strobe and the park grant both name the bank after the parked write's
     - bank writes a parked write of another bank
   * - messages_load_first
     - a bank loads its copy before port 0 takes the copy it holds
     - park load to a bank whose parked write is still pending
   * - messages_grant_dropped
     - the scheduler clears its valid bit without the park grant
     - parked write not written in the cycle after it was parked
   * - messages_row_from_bus
     - port 0 takes its row from the new-write bus when the bus names its bank
     - write under a park grant is not the write that was parked
   * - messages_one_segment_word_from_bus
     - one segment of four words, port 0 takes its word from the new-write bus whenever the bus carries one
     - write under a park grant is not the write that was parked
   * - messages_select_ignored
     - every bank loads on the park strobe
     - invariant at most one bank holds a parked write
   * - messages_load_every_write
     - a bank loads its copy on every new write to it
     - invariant a bank holds a parked write exactly when the scheduler has one
   * - pipeline
     - as written
     - 1,252,851 states in 244 s, no error
   * - pipeline_select_off
     - the bank select names the bank after the new write's
     - invariant park register loaded only at the parked write's bank
   * - pipeline_load_late
     - a bank loads its park register in the cycle after the park strobe
     - invariant parked write held at its bank
   * - pipeline_valid_kept
     - the park grant leaves the scheduler's valid bit set
     - invariant at most one write parked
   * - pipeline_load_every_write
     - a bank loads its park register on every new write to it
     - invariant park register loaded only at the parked write's bank
   * - pipeline_grant_from_bus
     - port 0 takes the new-write bus under the park grant whenever the bus carries a write
     - write under a park grant is not the write that was parked

The pipeline model checks its invariants in every state, so a copy that loads or keeps the park state wrongly stops at
an invariant in the state after the fault. The bank select copy and the load on every write both load the park
register of a bank that holds no parked write, and the invariant on where a register is loaded is checked first, so
the two stop at the same message. The valid bit copy stops at the check that a set valid bit names a bank, since the park grant still clears
the bank. In the load a cycle late copy the park grant stands for the delayed strobe, as it follows the strobe by
exactly one cycle.

The message model leaves out backpressure, rule 4 (which it does not reach at its size), single mode, look-ups from the
AXI side, resets and the copies' clock gate. The pipeline model carries no addresses or data and issues reads freely in
any cycle, which covers every credit stall. Its two banks form one chain of two stages, not two columns of four, and it
ORs the tags but carries no data on the chain. The count of words merged on a chain is kept by the model alone. Setting
its ``CHAINS`` constant to 2 puts the two banks in separate chains of one stage each, as banks 0 and 1 stand in the west
and east columns.

The read pipeline is counted from the grant in cycle 0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - Request registers at the bank (address, chip select, stream and order tag)
   * - 2
     - The macro samples the request, read data appears after the falling edge
   * - 3
     - Capture register beside the dout row
   * - 4
     - Resampler input register through the gather, when the word is in order; otherwise the reorder buffer
   * - 5 or 6
     - Resampler input register from the reorder buffer, for a word granted ahead of an older read (edge 6 when the
       older read was granted one cycle later)

A word arrives in order when every older read of its stream has already reached the input register, or arrives in the
same cycle through the bypass. Only a word granted ahead of an older one waits in the reorder buffer, from edge 4 to
edge 6, when it reaches the input register. Every read therefore reaches the resampler's input register within six
cycles of its grant. The reorder buffer holds one word per stream. After an out-of-order pair the words that follow keep passing through
the buffer, one edge later, until the stream has a cycle without an arrival, and they stay within the same bound.

Request and return buses
~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler drives one set of buses past all eight bank slices, and each slice selects its own request:

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Read by
   * - Park strobe and the new write's bank
     - 4
     - port 0 of every bank
   * - New write (row and word)
     - 41
     - port 0 of every bank
   * - Main read granted in the cycle (row and order tag)
     - 11
     - both ports of every bank
   * - Zoom read granted in the cycle (row and order tag)
     - 11
     - both ports of every bank
   * - Grants of one bank (port 0: main, zoom, parked or new; port 1: main or zoom)
     - 6 for each bank, 48
     - that bank

These are 115 nets, against 152 when the scheduler held the parked write and drove it past every slice, and 206 when
every slice received all four candidate reads with their selects. A stream takes at most one grant a cycle, so the
scheduler puts the granted read, oldest or second, on the stream's bus. Writes are always whole words, so there is no
mask.

A displaced write is kept at its bank. When the scheduler parks the new write, it raises the park strobe, and the
slice that the bank select names loads the new write's row and word into its own copy through a clock gate. In the
next cycle the parked-write grant bit makes the slice's port 0 take that copy, which is the choice between the new
write and the parked one that the grant bits already make. The scheduler keeps only the parked write's valid bit and
its ring address, which it needs for the port-0 order and the same-address rule. A copy is read only under the grant
bit, which follows the valid bit that core_rst_n clears, so a reset in mid-traffic loses the parked write as the
specification says, and the copy itself needs no reset.

On the return side the words are combined along each bank column in the order of its pin rows. Port 0's data pins
lie on a bank's south edge and port 1's on its north edge, so each channel holds the port-1 capture registers of the
bank below it and the port-0 capture registers of the bank above it. A return stage (``hre_return_stage``) serves
each channel, the south strip and the band's bottom row of each column, and stands at the strip's mouth in the
spine. It ANDs the words of its two
ports with their stream bits and ORs them into the two stream buses (valid, order tag and word, 35 nets each) that
come from the stage below it. The west column (banks 0, 2, 4 and 6) and the east column (1, 3, 5 and 7) each form a
chain of five stages from the south. The return path ORs the two chain ends with the lost-read delay line, so 140
nets reach it instead of the 576 of sixteen ports. The OR is exact because at most one bank port carries a given
stream's word in a cycle. Each stream takes at most one grant a cycle and every read returns at edge 3 after its
grant, and the pipeline model checks it.

Cycle 0 holds the arbitration, the multiplexer of the granted read and the bus run from the scheduler to the
farthest slice. Cycle 3 holds the chain from the southernmost capture registers through the five stages of a
column, the join and the bypass into the resampler input registers in the north band. With the floorplan below, the
longest runs are about 1,300 um for the request buses (the scheduler in the middle of the spine to the far end of a
bank of row 0 or 3) and 2,500 to 2,900 um for a chain (bank 0's far port-0 capture register, along the south strip,
up the spine and across the band to a resampler). The figures below come from the ss Liberty at 1.60 V and 100 C,
with 0.5 ns per millimetre for a wire buffered by buf_8 and 0.73 ns with buf_4:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycle 0 (ns)
     - Cycle 3 (ns)
   * - Clock to output of the launching scan flop (sdfxtp_1, 10 fF)
     - 0.8
     - 0.8
   * - Arbitration and the granted-read multiplexer
     - 4.5
     - 0
   * - Wire, 1.3 and 2.7 mm with buf_4
     - 1.0
     - 2.0
   * - Port selection with its grant fan-out to 41 loads; four AND-OR stages (a221o_1, 0.8 ns each), the join
       (or3_1, 1.1 ns) and the bypass (mux2_1, 0.9 ns)
     - 1.7
     - 5.2
   * - Setup, uncertainty and 5% OCV
     - 1.2
     - 1.2
   * - Total against 12.5
     - 9.2
     - 9.2

The arbitration figure is an estimate that the placed timing of the netlist replaces. The capture register takes the
SRAM's word half a cycle after the falling edge: 6.25 ns less the dout delay (0.38 to 0.53 ns), the wire and the
register's setup leave about 4.7 ns at ss. That figure rests on the SRAM's only timing view, typical at 1.8 V and
25 C, and is therefore an estimate.

Credits
~~~~~~~

Behind each stream's input register stands an elastic buffer of eight words. A stream offers its oldest read only when the
words granted and not yet popped from the elastic buffer number fewer than eight, and its second read only when they
number fewer than seven, so that a skipped read always has its credit in the next cycle. Raster backpressure therefore stops reads and never writes.

Resampler
---------

Each of the four resamplers handles one channel (acquisition word bits 8c+7:8c for channel c) of both streams. It holds
for each stream the input register, the elastic buffer, a delay line of TAPS samples and the minimum and maximum
registers. One FIR datapath is shared by both streams, because both streams use one phase for all four channels of a
column and the resampler control decides which stream evaluates in a cycle.

The coefficient table holds 16 phases of TAPS signed 10-bit coefficients, scaled so that each phase sums to 256. Phase 0
is 256 on tap TAPS/2 - 1 and 0 elsewhere, so interpolation at whole positions returns the sample. The other phases are a
windowed-sinc design computed by the reference model's generator, which also writes ``rtl/hre_coef_rom.v``.

The filter output is y = saturate((sum of coefficient x sample + 128) >> 8), with an arithmetic shift and saturation to
-128 and 127. The datapath is pipelined so that no stage holds more than about six adder levels.

In decimation a word updates the stream's minimum and maximum registers and leaves the elastic buffer in the same
cycle, up to one word a cycle for each stream. The column is complete with its last word.

In interpolation a word is shifted into the delay line when no column still needs the line as it is. After the shift
the control evaluates every column whose window ends on that word, one a cycle. The two streams take turns on the FIR
when both have a column to evaluate, the stream that did not have the last evaluation first, main after reset.

A column is started only when the raster formatter's column buffer for its stream has room, counting the columns in the
FIR pipeline.

Raster formatter
----------------

Each stream has a column buffer of four columns. The formatter sends at most one column a cycle through a two-entry
skid buffer, so ras_valid and ras_data come straight from registers and ras_ready is registered once.

Within a window the columns leave in ascending order, the first with ras_first and the last with ras_last. Main and zoom
columns interleave. When both buffers hold a column, the formatter sends the stream that did not send the last
column, main after reset. The bit
order of ras_data is given in the interface description.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - core_clk
     - 12.5 ns
     - port
     - all core logic and every SRAM clock pin
   * - axi_clk
     - 25 ns
     - port, core_clk divided by 2 outside the block, rising edges aligned
     - the register file and the configuration copies
   * - acq_clk
     - 13.0208 ns
     - port, asynchronous
     - the acquisition input register and the FIFO's write side

axi_clk is defined as a generated clock of core_clk on its own port. Paths between the register file and the core are
timed as synchronous, and the two trees are built to the same insertion delay.

Both trees enter at the south end of the spine. The axi_clk tree has 184 sinks against core_clk's 6,006, so a chain
of clock buffers after the axi_clk port brings its mean register latency to core_clk's at the slow corner. The SRAM
clock pins hang on the register tree, each behind its own clock gate from release 3.0. The tree aims at 0.2 ns of
slew at the slow corner, since the sign-off allows 150 ps on clock pins at the typical one. The SRAM clock gates stand
at their pins, the index's two held at drive 2 and the banks' at the drive that repair gives them (from release 3.1),
and the clock check holds every SRAM clock pin, like every
register clock pin, to 150 ps at tt. The chain stops with axi_clk about 0.12 ns late at the tree, its last buffer
sized to the aim, for the latency that repair and routing add to the core tree. After global routing, each core_clk leaf more than 0.15 ns ahead of the
registers' mean gets a copy of its driver in front of its registers (``runs/clock_skew.rst``).

On the routed database, ahead of the filler cells, clock nets whose wire is over twice their half perimeter are
routed again, and ``flow/clock_branch.tcl`` times the registers on the kit's extraction. A clkbuf_16 goes in front of
the branch of core_clk's first split that leads the other at both ends of its latency range, and the gate of the
latest clock pin of each macro whose clock pins run more than 0.10 ns behind its registers takes its clock from the
net ahead of its leaf buffer, which a clkbuf_16 then drives. The step times once, before its moves. The routed channels and spine come out slower than the tree builder's
estimate, while the north band, where no macro blocks a layer, does not (release 3.2, ``runs/release_3_2.rst``).

The tree is built while the kit's slow-corner extraction rules set the wire estimates, which are the sign-off's
rules at ss. The 3.777 mm2 layout's clock wires came to 1.87 ohm and 0.193 fF a micron in its extraction, against the
0.157 ohm of the met3 value that the platform estimates clock wires with, and the tree builder had balanced the
crowded middle of the spine on the lighter figure. The trunks, the upper half of the tree's levels, get the tree
builder's non-default rule (default width, two to three times the spacing), which reserves the tracks beside them
(55 of 1,160 clock nets in trial t21); the global router drops it only on a net that cannot route with it. Clock
nets route on met3 and met4 where they can, and on met1 and met2 where those are full. On met3 and met4 alone, trunks
of release 3.1's first layouts went round whole banks where the spine's met4 and the channels' met3 were taken.
The replay controllers and the configuration copies have fixed regions before the tree is built. After the axi_clk
port buffers, each copy's clock pins are moved behind a clock buffer while they stand more than 0.1 ns ahead of the
core_clk arrival at the registers that the copy feeds, and a buffer that overshoots by more is taken back. We hold
the routed trees to these figures at both corners, on the sign-off's extraction of each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Skew of each clock over its registers
     - 0.5 ns
   * - Mean register latency of axi_clk against core_clk
     - within 0.2 ns
   * - Mean latency of each SRAM's clock pins against the registers at its pins
     - within 0.2 ns
   * - axi_clk at each configuration copy's registers against core_clk at each register that it feeds
     - within 0.5 ns

acq_clk is asynchronous to the others. The crossings are the FIFO's Gray pointers and its drop count (each a
two-stage synchroniser), the FIFO's storage (read under the synchronised write pointer) and the reset synchronisers.
Each crossing is bounded by a maximum delay of one core period with the hold check removed.

Events from the core domain are held until the register file has taken them, so a one-cycle event can never fall
between two axi_clk edges. Commands from the register file to the core are toggles, which the core compares with its
own copy.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

The register file keeps every configuration register and answers every AXI read from it. Its write decode also
drives a register write bus of 37 nets: the write (a write of one of words 0 to 15 that is accepted), the word number
(4), the byte strobes (4) and data bits 27 to 0. Copies of the fields that only an AXI write changes stand beside
their users and load from the bus on the same axi_clk edge, under the same strobes and with the same reset value as
the register file's own registers:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fields
     - Beside
   * - ``u_record_config``
     - CTRL (run, single), SEG_CONFIG (segment size, post-trigger count)
     - the write packer
   * - ``u_main_config``, ``u_zoom_config``
     - the stream's segment, offset, columns and step
     - the stream's replay controller
   * - ``u_columns_main_config``, ``u_columns_zoom_config``
     - the stream's columns and step
     - the resampler control

The copies are axi_clk registers, reset by the register file's synchroniser and stitched into scan chain 1. Each user
therefore sees the values that it saw from the register file, in the same cycles. The bus starts at the AXI input
ports and ends at a copy's clock gate or register, an ordinary axi_clk path with 12.5 ns after the input budget, and
needs no exception. A core_clk copy would be timed against the core edge in the middle of the axi_clk cycle or load a
cycle early, so none is used. START stays a toggle on its own wire, and EVENTS, IRQ_ENABLE and the counters' clear
commands stay in the register file. An RTL assertion compares every copy with the register file's register between
axi_clk edges, and ``formal/config_copy.sby`` proves that they are equal after every edge from the first reset on.

Neither the copies nor the per-bank park is visible at the ports. Release 2.0 leaves the interface description as it
was: every port, register, latency and order is unchanged, and so is the reference model, which models the ports
alone. ``formal/request_path.sby`` proves that every SRAM pin is driven as in release 1.3 after a reset; from release
3.0, with the macro clocks gated, it compares every pin but the clocks at each rise of its port's gated clock, and
``formal/macro_clock.sby`` proves when each gated clock rises.

Resets
------

Both reset ports are active low. Their assertion and their release are both synchronised, so that no register and no
macro pin changes close to a clock edge because of a reset.

core_rst_n passes a three-stage synchroniser in each domain. In the core domain the second stage blocks new bank and
index requests, so that every chip select is inactive at the next edge, and the third stage clears the core registers.
The FIFO's core side stops popping before its write side is cleared. In the acquisition domain the same reset clears
the FIFO's write pointer and drop count, and in the AXI domain the register file. The words in the history banks and word 1 of every index entry are kept. The open segment, a parked write, replays
in progress, the FIFO's contents and all configuration are lost, and word 0 of every index entry is cleared once the
core leaves reset. The open segment
may have overwritten part of an older record, and the active configuration that the entries were written under is
gone, so no entry could be replayed safely. The packer clears them as at a start, one a cycle, while
STATUS.CLEARING reads 1, and look-ups and AXI reads of the index wait behind those writes.

Every clock gate in front of registers with a reset is held open while that reset is asserted, since its enable is
ORed with the inverted synchronised reset. These registers are therefore cleared on clock edges as well as by the level
of their asynchronous clear, and none depends on a falling edge of the synchronised reset. A simulation that starts
with a synchroniser at 0 sees no such edge, and a register behind a closed gate, such as the FIFO's drop count, then
kept its start value.

acq_rst_n passes a two-stage synchroniser in the acquisition domain. While it is active the input register is cleared
and nothing is pushed. Words already in the FIFO drain, and the core carries on, so no segment advances for lack of
words. Only the words at the acq_clk edges from the second after acq_rst_n falls to the second after it rises are
lost.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - core_rst_n
     - 8 core_clk cycles (4 axi_clk cycles)
     - three stages in the core and acquisition domains and in the register file's, with one cycle of margin
   * - acq_rst_n
     - 4 acq_clk cycles
     - two synchroniser stages, the input register, and one cycle of margin

After core_rst_n rises, the register file leaves reset at the third axi_clk edge and its ready signals can first rise
at the next edge, the fourth, since they are registered. Acquisition words are accepted from the third acq_clk
edge. Recording still needs RUN to be written.

Modes and test
--------------

The modes are ``func`` and ``shift``. In shift, scan_en and test_mode are 1 and all three clocks run at 20 MHz. Every
clock gate passes the clock through its test enable, test_mode bypasses the reset synchronisers, and test_mode holds
every SRAM chip select inactive.

Every functional flip-flop is a scan flop. Each becomes its scan twin after synthesis, and eight chains are stitched
by location: chain 0 for the acquisition domain, chain 1 for the register file and chains 2 to 7 for the core
domain. The spare flops (Spare cells) hold no function, so they are on no chain and no clock tree. No chain ends on a
synchroniser's first stage. The scan ports stand in the RTL with their outputs tied low until stitching.

Registers that load under an enable are clock gated in every unit, through ``hre_clock_gate``.

Spare cells and the revision field
----------------------------------

From release 3.1 the block keeps spare cells and a revision field, so that a later fix can be made in the metal
layers alone. A metal-only change keeps every layer up to li1 as it is (wells, diffusion, taps, poly, implants, licon
and li1) and may change mcon, met1 to met5 and their vias. It can rewire the cells that are there, bring spare cells
into the logic and set revision bits. It cannot add, remove, move or resize a cell.

**Spare groups.** Each group holds the cells below, all from the approved list. Every instance is named
``spare_NN_ROLE``, where NN numbers the group from 00, and the group's tie net is ``spare_NN_low``.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
   * - flop0
     - sky130_fd_sc_hd__sdfxtp_1 (scan flop)
     - 1
   * - flop1
     - sky130_fd_sc_hd__sdfrtp_1 (scan flop with reset)
     - 1
   * - inv0, inv1
     - sky130_fd_sc_hd__inv_2
     - 2
   * - nand0, nand1
     - sky130_fd_sc_hd__nand2_1
     - 2
   * - nor0, nor1
     - sky130_fd_sc_hd__nor2_1
     - 2
   * - and0, or0, xor0
     - sky130_fd_sc_hd__and2_1, or2_1, xor2_1
     - 3
   * - mux0
     - sky130_fd_sc_hd__mux2_1
     - 1
   * - aoi0, oai0
     - sky130_fd_sc_hd__a21oi_1, o21ai_1
     - 2
   * - buf0
     - sky130_fd_sc_hd__buf_4
     - 1
   * - tie
     - sky130_fd_sc_hd__conb_1
     - 1

A group takes 133.9 um2. Every input of the group, the flops' CLK, D, SCD, SCE and RESET_B included, is tied to the
low output of its own tie cell, and every output, the tie's high output included, is left open. The gates, the tie
cells and the tie nets are dont_touch, so no repair resizes, removes or buffers them. The flops are not dont_touch,
since the tree builder stops on a dont_touch flop. Their clock is tied, so they are on no clock tree, and they are on
no scan chain.

**Places.** The groups are inserted by ``flow/spare_cells.tcl`` in the hook ahead of detailed placement, once global
placement, the repair and the moves to the SRAM pins have put the logic where it stays. ``flow/spare_places.py`` reads
the centres of the cells that synthesis made, a cell held to a region counted at the region, and picks group centres
until every such cell lies within 190 um of one. Each centre then moves onto a logic cell, and its group stands side
by side in the nearest row that holds it. The margin below the rule's 200 um is for legalisation, the repair and the
tree. On release 3.1's layout this gave 33 groups (4,418 um2, 0.99% of the cell area): three west and two east of the
spine in the south strip, two on each side in each channel, six along the spine and ten in the north band
(``runs/release_3_1.rst``). On release 3.2's it gives 32 groups (4,284 um2, 0.95%), the worst logic cell 183.6 um from
a group.

**Reach.** The layout check measures, for every cell that synthesis made, the distance from its centre to the centre
of the nearest group (the mean of the group's cell centres), and fails over 200 um. Buffers and inverters that the
repair and the tree add are left out of the rule, because a logic fix does not rewire them. Their worst distance is
reported apart. The tree stage (its buffers, the hold repair and their legalization) can still move a logic cell past
the reach after the groups stand: in trial t83 it moved a buffer of the east margin from 192.8 to 212.0 um. On the
routed database, after the second routed repair and ahead of the antenna rounds, ``flow/route_rules.tcl`` sets each
cell of the synthesized netlist that stands over 195 um from its nearest group on the line to that group, 190 um from
its centre, legalizes it and routes its nets again.

**Using a spare.** A fix cuts a spare input from its tie net at the input's mcon and met1 and wires it to the nets it
needs, and wires the cell's output to its loads. A spare flop used as a functional flop takes its clock from the
nearest leaf net of the tree and joins the chain that passes it through SCD and SCE, so that every functional flop
stays a scan flop on a chain. The repair's timing and the clock skew of such a flop are judged again on the changed
layout.

**Revision field.** ID bits 15:8 are REV (interface description, Registers). Each bit comes from its own tie cell in
``hre_revision``, instantiated in the register file as ``u_revision``, so that the read mux keeps a real input for
each bit. Synthesis and the flow keep the eight cells (``u_regfile.u_revision.g_bit[K].u_tie``) dont_touch, the flow's
tie repair leaves them alone, and each stands beside the read mux gate that it drives. Release 3.1 reads REV as 0x00.
A metal change sets a bit by moving the bit's wire from the cell's low output to its high output. Both outputs are li1
pins reached through mcon, so the change touches only mcon and met1.

Floorplan
---------

The specification asks for a rectangle of about 1.5:1 at 45% utilization of the area left by the macros, their halos
and the keep-out, which for this block is a die of at most 3.7 mm2. The banks form two columns of four round a
central spine, and the index stands at the north-west corner. The macros alone take 2.47 mm2. Up to release 1.3 the
outline was 3.830 mm2, since every layout at 3.7 mm2 overflowed global routing (``runs/floorplan_outline.rst``,
``runs/outline_release_1_2.rst``). Release 2.0 takes nets off the spine in the RTL and reaches 3.696 mm2 with the
sizes below (``runs/release_2_0.rst``).

.. list-table:: Regions, south to north
   :header-rows: 1

   * - Region
     - Height (um)
     - Holds
   * - South strip
     - 42.95
     - port-0 registers of bank row 0, the acquisition bus from the west edge, AXI and scan pin access
   * - Four bank rows and three channels
     - 4 x 416.54 plus 3 x 45.76
     - port-1 registers of the row below and port-0 registers of the row above
   * - North band
     - 435.69
     - index macro with its registers, port-1 registers of row 3, resamplers, resampler control and its
       configuration copies, coefficient table, return path, last return stages, raster formatter

.. list-table:: Columns, west to east
   :header-rows: 1

   * - Column
     - Width (um)
     - Holds
   * - West margin
     - 17.94
     - port-1 address wires round the west banks, west grid straps
   * - West bank column (banks 0, 2, 4, 6, mirrored)
     - 683.1
     -
   * - Spine
     - 183.54
     - return stages, port selection and parked-write copies at each strip's mouth, scheduler, replay controllers
       and their configuration copies (north half), index port, write packer, FIFO, register file, request buses,
       return chains and the register write bus
   * - East bank column (banks 1, 3, 5, 7)
     - 683.1
     -
   * - East margin
     - 14.26
     - port-1 address wires round the east banks, east grid straps

With the die edge of 10.88 um and the alignment of the macro edges to the routing grid, these give a core of
1,581.94 by 2,282.08 um (aspect 1.44) and a die of 1,604.16 by 2,303.84 um, 3.696 mm2. The free core is 0.962 mm2,
and the routed cells fill about 45% of it.

- The west column is mirrored, so that both columns' port-0 address edges face the spine. Of port 1's pins, dout1,
  addr1[1:0] and clk1 lie on the bank's north edge, addr1[6:2] and csb1 on its outer edge, and addr1[8:7] on its
  south edge 67 um from the outer edge, so seven nets a bank run from the register strip above the bank round its
  outer corner through the margin.
- Each bank port's request and capture registers are held to a strip along its data pin edge while cells are
  placed. Each dout net drives the register or buffer that is moved beside its pin, which keeps it under the SRAM's
  27.6 fF (a register's D pin and a short wire come to about 5 fF).
- The return stage of each strip and the port selection of the banks that face it (found as the bank's logic that
  feeds the port's request registers) are held to a region 60 um wide at the strip's mouth, on its column's side of
  the spine, reaching 30 um beyond the strip. The request buses and the chains then stay in the spine, and a
  channel's mouth carries only the selected requests and the captured words. The last stage of each column, which
  takes port 1 of row 3, stands in the band with the return path.
- The column path, its configuration copies and the return path are held to the north band east of the index. The
  replay controllers and their copies are held to the spine's north half, from the mouth of strip 2 to the band,
  clear of the mouths of strip 3, which fixes their places before the clock tree is built. The index's registers are
  held to the rows below the index and to a column 40 um wide beside its address edge. The other units follow their
  nets into the spine.
- Global placement aims at the 60% region density and weights nets by timing without inserting buffers. The repair
  after placement buffers from the final places.
- Each port's buffer joins the region of the logic that it serves, and repair buffers join the region they stand
  in before legalisation.
- The acquisition pins stand on the west edge of the south strip and 100 um up beside bank 0, the raster pins on
  the east edge from 75 um above the band's bottom to the keep-out, and the AXI and scan pins on the south edge at the
  spine.
- The index's top edge stands its halo and one row, 7.82 um in all, below the core's north edge, so that the top row
  runs clear of its halo along the north edge. The tap step cuts the rows over a macro up to the core's edge where
  only a few are left, so ``flow/tapcell.tcl`` makes the top row whole again over the index and taps it every 27.6 um.
  The gate of the index's clk1 stands in that row at its pin. The height comes from the strip below the index, whose
  rows for the index's registers fall from 18.19 to 10.37 um (release 3.1).
- The 300 um square at the north-east corner is a placement and routing blockage on every layer, and the grid stops
  at its edge. The rows beside it stop six sites (2.76 um) short of its west edge, so that no cell's pin stands
  within the spacing of its obstruction (release 3.2).
- The layout check holds every region to 60% cell density. In the north band the tree, the global-route repair and
  the routed repair add about six points after placement (trial t83: 54.2% placed, 60.05% routed). On the routed
  database ``flow/route_rules.tcl`` therefore gives band cells the next smaller drive of their family, the largest
  area saving first, where the output keeps 1 ns of setup slack and 0.45 ns of slew and the loads of the input nets
  keep their hold slack, until the band stands at 59.7%, and routes their nets again.
- The spine-side edge and the bottom and top edges of every bank lie 1.1 to 1.4 um past a line of the 6.9 um
  global-routing grid, so that their pins stand in the routing cell outside the macro.
- Signals route on met1 to met4. The grid is met1 rails with met4 and met5 straps, and met5 straps cross the macros.
  The parent feeds the block at the ends of the met5 straps on the west and east edges, and the drop analysis feeds
  it there alone.

Power grid
~~~~~~~~~~

The block keeps 0.5% of the 3% drop that the specification allows to each rail, 9 mV of the 1.8 V supply, and leaves
the rest to the parent. Each rail carries about 40 mA: 25 mA for the nine SRAMs at 5 mW each and about 15 mA for the
logic (26.7 mW at tt in release 1.0). The grid is sized from that current, not from the kit's stock pitch.

- met5 straps of 1.6 um run east-west across the die and over the macros at a pitch of 27.2 um for each net, about
  84 straps a net, and carry the current from the edges. A strap of 1,603 um has 28.6 ohm (0.0285 ohm a square). At
  0.5 mA a strap the drop in the middle of a uniformly loaded strap fed from both ends is 0.5 mA x 28.6 ohm / 8 =
  1.8 mV. The straps in the top 289 um end at the keep-out and are fed from the west only, which quadruples their
  drop to about 6 mV at their east end. met5 carries no signal, so it keeps the stock pitch.
- met4 straps bring the current down to the met1 rails, which run east-west with the rows. A rail (0.48 um,
  0.26 ohm/um) feeds 2.72 um of row height. At 20 nA/um2 of logic current, a third above the core's mean, it carries
  about 56 nA per um, and a span L between two straps drops 56 nA x 0.26 ohm x L2 / 8, which is 1 mV at
  L = 740 um. A rail fed from one end drops four times as much over the same length.
- One VDD and VSS pair of met4 straps stands in each margin and at each edge of the spine, and there are no others.
  The strip's and the channels' rails are then fed at most about 700 um apart, and the band's rails east of the spine
  run at most 415 um to the keep-out from one end (1.2 mV).
- The banks' data pins cover their south and north edges from 80 to 531 um, with no gap as wide as a strap pair
  and its vias, so no strap may cross a channel over a bank's pin row. The margin and spine pairs stand outside
  every pin row.
- Every met4 strap joins the met1 rails through a via stack at each rail. The stack and the strap take about seven
  met4 tracks and half of the met3 tracks beside them. The stock pitch of 27.14 um put about 13 straps across a
  180 um spine (about 90 of its 196 met4 tracks), and the sparse grid puts none inside it.
- The SRAMs take their supply from met5 straps through vias onto their met4 ring segments, as before.

The sign-off's drop analysis, fed at the met5 strap ends alone, measures the drop of the trial layouts, and the grid
is used for closure only once it is under the block's share.

Sizes from the net counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block met1 to met3 and 97.8% of met4, so every signal runs in the spine, the channels, the margins and
the band. North-south, met2 and met4 give 1.52 and 0.98 tracks per um after the global router's reserve (30% and
10%). Counted from the RTL at the cut just south of the scheduler, the spine carries:

.. list-table::
   :header-rows: 1

   * - Nets across the cut
     - Release 1.3
     - Release 2.0
   * - Request buses to bank rows 0 and 1 (new write 41, parked write, reads 22, grants 20)
     - 124 (parked write 41)
     - 87 (park strobe and bank select 4)
   * - Both return chains
     - 140
     - 140
   * - Configuration from the register file
     - about 120
     - 37 (the register write bus)
   * - AXI window to the index port
     - 40
     - 40
   * - Clocks, resets and scan chains
     - about 15
     - about 15
   * - Total
     - about 439
     - about 319

North of the scheduler release 1.3 carried about 473 with the index port's nets, and release 2.0 carries about 353.
The placed netlist counts more, since a unit's own nets cross where it stands astride the cut. ``make place-report``
counts every net with pins on both sides of each cut within the spine's width (``placed_spine.txt``): 580 south and
623 north of the scheduler in trial t25, with 135,895 um2 of cells in the spine, 39.9% of it (the replay controllers
41,900, FIFO 17,300, packer 14,000, register file 12,800, port selection and parked-write copies 14,300, and cells
without a unit's name, repair and port buffers among them, 23,700 um2).

The counts bound the spine from below, and the cells bound it too. At 150 um the spine held 55% of its area in cells,
and placement pushed them into the channels and margins or, at 60% density, the global route after the tree
overflowed by 10,607 to 17,307 tracks between bank row 1 and strip 2, where 1,408 to 1,420 nets met about 1,200 tracks
(``runs/release_2_0.rst``). The height gives the width instead. The channels go to their count of about 128 nets
at a mouth (45.76 um against 52.7), and the south strip, whose cells fill 16% of it, gives one routing cell of 6.9 um
(42.95 um against 49.85). The band keeps nearly its height (435.69 um against 448.9): at 428.79 um its cells came to
60.5% of it after routing (trial t21), over the 60% limit. The 41 um of height leave room for a spine of 180 um
(183.54 after alignment) at 3.696 mm2. The utilization of 45% then comes from the cells of release 2.0 and the tree
(0.432 mm2 routed in trial t25, 44.9% of 0.962 mm2).

Judging an outline
~~~~~~~~~~~~~~~~~~

An outline is judged after placement by two trial global routes of the placed database (``make place-report``): one
with the platform's uniform layer adjustment (the basis of the outline runs up to release 1.1), and one with the
flow's own settings, as its global routing step uses them after the clock tree (the hook's layer adjustments, its cell
padding, pin access and 30 congestion iterations). On the tree's database the second gives the flow's own figure
within 1% (2,439 against 2,426 at 3.830 mm2).

On the flow basis, the layouts that the detailed router took to no violation had 28 to 18,204 tracks of overflow
after placement (4.242 down to 3.777 mm2) and 1 to 8,111 after the tree. The placed figure overstates the routed
demand, since each clock is still one net to all its sinks; the tree's route read 0.04 to 0.58 of it. The largest
cleared figure, 18,204 at 3.777 mm2, is also the edge: that router ran 20 minutes, and the long nets that it sent round
the spine broke the slew limit until the routed repair was mended. A candidate therefore goes to detailed routing only
when its placed overflow on the flow basis is at most about 18,000 tracks and its placed setup WNS at ss is within
about 5% of the period (the 3.777 mm2 layout read -0.697 ns, 5.6%, and closed). Every layout that was not routed had
27,136 tracks or more on this basis.

RTL freeze
----------

The RTL was first frozen at commit 624a149, and release 1.0 froze it at commit b22945d after the reset fixes of the
clock gates and the assertions. Release 1.1 changes the request and return paths for the outline
(``runs/floorplan_topologies.rst`` gives the reason), and the layout is rebuilt through the whole flow rather than
by an ECO. The RTL of release 1.1 is frozen at commit 5ed8f2e. Release 2.0 changes the RTL again for the outline
(the parked write kept at its bank and the configuration copies, ``runs/outline_release_1_2.rst`` gives the reason),
rebuilds the layout through the whole flow, and freezes the RTL at commit 51b060c; a later change to it is made as an
ECO on the frozen layout. The outline of 3.696 mm2 is fixed with that freeze. Coverage runs in CI from the freeze on.
Release 3.0 gates the SRAM clocks (Memories, Gated macro clocks) and rebuilds the layout through the whole flow on
release 2.0's outline; its RTL is frozen at commit a0a8f4c. Release 3.1 adds the revision field and the second index
clock gate (Spare cells and the revision field, Gated macro clocks), rebuilds the layout through the whole flow on the
same outline with the spare cells, and freezes its RTL at commit a310229. Release 3.2 mends the index clearing and
what a core reset leaves in the index, in the write packer alone (Ring and segments, Resets). Its layout is rebuilt
through the whole flow on the same outline rather than changed in the metal layers, which keeps the spare groups free
for a later fix, and its RTL is frozen at commit a4a86bd.
