Pune-HRE interface
==================

This is what the block shows at its ports and registers. Behaviour behind them is specified in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 80 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - acq_clk
     - in
     - 1
     -
     - Acquisition clock, 76.8 MHz, asynchronous to core_clk
   * - acq_rst_n
     - in
     - 1
     - async
     - Acquisition reset, active low
   * - acq_valid
     - in
     - 1
     - acq_clk
     - acq_data and acq_trig hold a word
   * - acq_data
     - in
     - 32
     - acq_clk
     - Four signed 8-bit samples, channel c in bits 8c+7:8c
   * - acq_trig
     - in
     - 1
     - acq_clk
     - Trigger strobe of the word
   * - ras_valid
     - out
     - 1
     - core_clk
     - A column is offered
   * - ras_ready
     - in
     - 1
     - core_clk
     - The display takes the column
   * - ras_data
     - out
     - 64
     - core_clk
     - Column: channel c minimum in bits 16c+7:16c, maximum in bits 16c+15:16c+8, signed
   * - ras_window
     - out
     - 1
     - core_clk
     - 0 for the main window, 1 for zoom
   * - ras_first
     - out
     - 1
     - core_clk
     - First column of a window
   * - ras_last
     - out
     - 1
     - core_clk
     - Last column of a window
   * - axi_clk
     - in
     - 1
     -
     - AXI clock, core_clk divided by 2, rising edges aligned with core_clk
   * - axi_awaddr, axi_awvalid, axi_awready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - Write address channel
   * - axi_wdata, axi_wstrb, axi_wvalid, axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - Write data channel
   * - axi_bresp, axi_bvalid, axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - Write response channel
   * - axi_araddr, axi_arvalid, axi_arready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - Read address channel
   * - axi_rdata, axi_rresp, axi_rvalid, axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - Read data channel
   * - irq
     - out
     - 1
     - axi_clk
     - Interrupt, high while an enabled event is set
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs

Acquisition port
----------------

A word is taken at each acq_clk edge with acq_valid high, while the synchronised acq_rst_n and core_rst_n are both
inactive.
acq_trig counts only with acq_valid. There is no ready signal. Words that find the FIFO full are dropped and counted in
DROPS. The FIFO drains one word per core cycle, so at the rated clocks no word is dropped.

Raster port
-----------

A column is transferred on a core_clk edge with ras_valid and ras_ready both high. ras_valid, ras_data, ras_window,
ras_first and ras_last hold while ras_valid is high and ras_ready is low. ras_valid is low from the third core_clk edge
after core_rst_n falls until the first column after the reset, because the assertion of the reset is synchronised.

.. list-table:: ras_data
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - channel 0 minimum
   * - 15:8
     - channel 0 maximum
   * - 23:16
     - channel 1 minimum
   * - 31:24
     - channel 1 maximum
   * - 39:32
     - channel 2 minimum
   * - 47:40
     - channel 2 maximum
   * - 55:48
     - channel 3 minimum
   * - 63:56
     - channel 3 maximum

Columns of one window leave in ascending order. Columns of the two windows interleave, and when both streams have a
column ready the formatter sends the stream that did not send the last column, main after reset. A window always sends exactly its column count, even when
its record is lost.

A START write reaches the core as one command for every stream whose bit is set. A stream that takes it issues its
first read 16 core cycles later, a time set by the controller's multiplication of the column count by the step, when
the index port grants its look-up within four cycles of the request. Index writes of the packer (clearing and closing)
are served ahead of look-ups, and main's look-up ahead of zoom's, so this holds whenever the packer writes no more
than three index words in those cycles. Both streams therefore take exactly the same time from START to their first
read, whatever their settings. For one START write to both streams with equal settings, no writes and ras_ready high,
and a step of 0 or of 0x010 or more, the first columns of the two windows are ready in the same cycle, and the port
carries first the column of the stream that did not send the port's last column (main after reset), and then one
column of each window in turn to the end. In interpolation (a step from 0x001 to 0x00F) the streams take turns on the
shared filter, so the port carries first the column of the stream whose column the filter did not evaluate last (main
after reset), and then one column of each window in turn. Where these conditions do not hold, the order between the
two windows is free, and only the order within each window is specified.

The cycle in which a word is read from its bank, and so the cycle in which a column leaves, is free within the bounds
of the read pipeline (design plan, Bank scheduling and the read pipeline). When a stream's oldest read finds both ports
of its bank taken, the scheduler may grant the stream's second read in that cycle or grant the stream nothing. Either
choice delays a word by one cycle at most and changes no data. The bounds hold in both cases: a read passed by its
second read is granted in the next cycle, an oldest read that is not granted waits at most one cycle for main and two
for zoom, and every granted read reaches the resampler's input register within six cycles.

AXI4-Lite port
--------------

The slave has one write and one read in progress at most. A write is accepted when AWVALID and WVALID are both high.
AWREADY and WREADY rise together for one cycle in the cycle after both are seen, and BVALID follows one cycle later. A read is accepted with ARREADY for
one cycle. RVALID follows one cycle later for a register, and for the index window once the index port has answered. That takes
about four cycles when the port is free, and longer while the packer clears or closes segments or a replay looks up
its entry. All ready signals are low while the register file is in reset.

Addresses are byte addresses, and the two low bits are ignored. WSTRB selects the bytes that a write changes. The
response is OKAY, or SLVERR for a write to a read-only or unmapped address and for a read of an unmapped address
(which returns 0). A write with SLVERR changes nothing.

A write takes effect at the edge that completes its AWREADY and WREADY handshake. A read returns the register as it
stood before the edge that completes its ARREADY handshake, so a read whose handshake falls on that edge returns the
value before the write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4852_00xx
     - 7:0 TAPS, 15:8 REV, 31:16 0x4852
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 RUN, 1 SINGLE
   * - 0x008
     - START
     - WO
     - 0
     - 0 start main, 1 start zoom (write 1, reads as 0)
   * - 0x00C
     - STATUS
     - RO
     - 0x2 until the clearing after the reset ends, then 0
     - 0 RECORDING (set once the clearing has ended), 1 CLEARING, 2 MAIN_BUSY, 3 ZOOM_BUSY (from a START that the
       stream takes until its last column has left the raster port), 14:8 open segment (free while RECORDING is 0),
       31:16 segments closed since the start, wrapping at 65,536
   * - 0x010
     - EVENTS
     - RW1C
     - 0
     - 0 SEG_CLOSED, 1 SEQ_DONE, 2 MAIN_DONE, 3 ZOOM_DONE, 4 MAIN_LOST, 5 ZOOM_LOST, 6 ACQ_DROP
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as EVENTS
   * - 0x018
     - SEG_CONFIG
     - RW
     - 0
     - 2:0 SEG_LOG2, 27:16 POST
   * - 0x020
     - MAIN_SEGMENT
     - RW
     - 0
     - 6:0 segment
   * - 0x024
     - MAIN_OFFSET
     - RW
     - 0
     - 15:0 signed offset from the trigger, in words
   * - 0x028
     - MAIN_COLUMNS
     - RW
     - 0
     - 11:0 column count
   * - 0x02C
     - MAIN_STEP
     - RW
     - 0
     - 11:0 step, 8.4 unsigned fixed point
   * - 0x030 to 0x03C
     - ZOOM_SEGMENT, ZOOM_OFFSET, ZOOM_COLUMNS, ZOOM_STEP
     - RW
     - 0
     - as for main
   * - 0x040
     - FIFO_PEAK
     - RO, write clears
     - 0
     - 4:0 peak FIFO occupancy as the core side counts it (synchronised write pointer less read pointer) since the
       last clear
   * - 0x044
     - DROPS
     - RO
     - 0
     - 7:0 words dropped at a full FIFO, saturating at 255
   * - 0x048
     - RAS_STALLS
     - RO, write clears
     - 0
     - 31:0 core cycles with ras_valid high and ras_ready low, saturating
   * - 0x04C
     - WORD_COUNT
     - RO
     - 0
     - 31:0 words recorded since the start (the next time stamp), wrapping at 2^32
   * - 0x800 to 0xBFC
     - INDEX
     - RO
     - word 0 cleared after the reset, word 1 kept
     - index word (offset - 0x800) / 4

REV is the revision of the layout's metal. It reads 0x00 in release 3.1, and only a change of the metal layers sets
it, so software can tell a metal revision of the block apart from the one it was written for. Unused bits read as 0. A write to a "write clears" register clears it, whatever the data and the strobes. Writes to ID, STATUS,
DROPS, WORD_COUNT, INDEX and unmapped offsets answer SLVERR. DROPS is cleared only by core_rst_n.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

An event bit is set by its event and cleared by writing 1 to it. When an event arrives in the cycle in which software
clears its bit, the bit stays set. irq is high while any bit of EVENTS AND IRQ_ENABLE is set, and is driven from an
axi_clk register.

.. list-table::
   :header-rows: 1

   * - Event
     - Set when
   * - SEG_CLOSED
     - a segment's index entry has been written
   * - SEQ_DONE
     - recording stopped after the last segment in single mode
   * - MAIN_DONE, ZOOM_DONE
     - the stream's last column has left the raster port
   * - MAIN_LOST, ZOOM_LOST
     - a read of the stream's window was lost (record overwritten or entry not valid)
   * - ACQ_DROP
     - the drop count has increased

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A stream read and the writer on one address
     - Never granted together. A read of a word that the writer has claimed is lost and returns zero, and every later
       read of the window too (see Records being overwritten in the design plan). A read never returns a word of a
       newer lap.
   * - Reads and writes on one bank
     - Decided by the scheduler's fixed order. Order changes only timing, never data.
   * - Index port 0
     - One access a cycle, in this order: packer writes (closing and clearing), main look-up, zoom look-up, AXI read.
       A look-up or AXI read returns the entry as left by every write granted before it.
   * - Start of a replay while the index entry is being written
     - The look-up is served after the packer's writes, so it sees the new entry when word 0 has been written.
   * - AXI read and write of one register in the same cycle
     - A read whose ARREADY handshake falls on the edge that completes the write's AWREADY and WREADY handshake
       returns the value before the write.
   * - Event and software clear of its bit in one cycle
     - The bit stays set.
   * - Stream configuration written during a replay
     - Takes effect at the stream's next start. A start while the stream is busy (from a START that it takes until
       its last column has left the raster port) is ignored.
   * - SEG_CONFIG written while recording
     - Takes effect at the next start (RUN from 0 to 1). Replay uses the active configuration.
   * - RUN written 0 while recording
     - Recording stops at once, and the open segment is abandoned without closing. If it has taken any word, word 0 of
       its entry is cleared (read as not valid), since part of an older record there may be overwritten. Word 1 is
       kept.
   * - RUN written 0 during the clearing
     - The clearing runs to its end and no segment opens. The next start (RUN from 0 to 1) clears the index again.
   * - RUN written 1 while recording
     - No effect.
   * - Both windows with a column ready
     - The formatter sends the stream that did not send the last column, main after reset.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports while active
     - Kept
     - Lost
   * - core_rst_n
     - from the third edge of each clock after the fall, AXI ready signals, ras_valid and irq low and acquisition words
       ignored
     - the words in the history banks, word 1 of each index entry
     - configuration (the active configuration becomes SEG_LOG2 0 and POST 0), events, counters, open segment,
       parked write, replays, FIFO contents, and word 0 of every index entry, which the packer clears one a core
       cycle from the fourth core_clk edge after the release, about 130 cycles in all, while CLEARING reads 1
   * - acq_rst_n
     - acquisition words ignored
     - everything else
     - the words at the acq_clk edges from the second after acq_rst_n falls to the second after it rises

Minimum lengths and release timing are given in the design plan, section Resets.
