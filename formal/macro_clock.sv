// CLOCK GATE CELL
// Functional view of sdlclkp. The latch is open while CLK is low, and the gated clock is CLK ANDed with it.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg latch;

    always_latch begin
        if (!CLK) begin
            latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & latch;

endmodule

// BANK MACRO
// Each port registers its chip select and write enable at the rising edge of its clock, and a read drives dout after
// the falling edge, as the macro's own model does. The word read is free, and dout holds it until the next read.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    wire [31:0] word0 = $anyseq;
    wire [31:0] word1 = $anyseq;
    reg         read0;
    reg         read1;
    reg  [31:0] data0;
    reg  [31:0] data1;

    always @(posedge clk0) begin
        read0 <= !csb0 && web0;
    end

    always @(posedge clk1) begin
        read1 <= !csb1;
    end

    always @(negedge clk0) begin
        if (read0) begin
            data0 <= word0;
        end
    end

    always @(negedge clk1) begin
        if (read1) begin
            data1 <= word1;
        end
    end

    assign dout0 = data0;
    assign dout1 = data1;

endmodule

// INDEX MACRO
// Only the pins are checked, so the model keeps them and returns zero.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);

    assign dout0 = 32'd0;
    assign dout1 = 32'd0;

endmodule

// Eight banks and the index macro with free inputs, checked at the macro clock pins and the bank capture registers
module macro_clock (
    input          test_mode,
    input          scan_en,

    // BANKS
    input  [7:0]   block_n,
    input  [71:0]  main_row,
    input  [15:0]  main_seq,
    input  [71:0]  zoom_row,
    input  [15:0]  zoom_seq,
    input  [31:0]  p0_grant,
    input  [15:0]  p1_grant,
    input  [7:0]   park_load,
    input  [23:0]  new_bank,
    input  [71:0]  new_row,
    input  [255:0] new_data,

    // INDEX
    input          index_block_n,
    input          index_req,
    input          index_we,
    input  [7:0]   index_addr,
    input  [31:0]  index_wdata
);

    // CLOCK
    // One step is half a core period
    reg core_clk;

    always @($global_clock) begin
        core_clk <= !core_clk;
    end

    // BANKS
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            hre_bank_ram #(
                .BANK (bank)
            ) u_bank (
                .clk          (core_clk),
                .test_mode    (test_mode),
                .test_enable  (scan_en),
                .block_n      (block_n[bank]),
                .main_row     (main_row[9*bank +: 9]),
                .main_seq     (main_seq[2*bank +: 2]),
                .zoom_row     (zoom_row[9*bank +: 9]),
                .zoom_seq     (zoom_seq[2*bank +: 2]),
                .p0_grant     (p0_grant[4*bank +: 4]),
                .p1_grant     (p1_grant[2*bank +: 2]),
                .park_load    (park_load[bank]),
                .new_bank     (new_bank[3*bank +: 3]),
                .new_row      (new_row[9*bank +: 9]),
                .new_data     (new_data[32*bank +: 32]),
                .p0_ret_valid (),
                .p0_ret_tag   (),
                .p0_ret_data  (),
                .p1_ret_valid (),
                .p1_ret_tag   (),
                .p1_ret_data  ()
            );
        end
    endgenerate

    // INDEX
    hre_index_ram u_index (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .block_n     (index_block_n),
        .req         (index_req),
        .we          (index_we),
        .addr        (index_addr),
        .wdata       (index_wdata),
        .rdata       ()
    );

    // FUNCTIONAL MODE
    always @* begin
        m_test_mode: assume (!test_mode);
        m_scan_en: assume (!scan_en);
    end

    // TAPS
    // The script connects these after flattening, bank 7 first
    wire [7:0]   bank_clk0,    bank_csb0,  bank_web0;
    wire [7:0]   bank_clk1,    bank_csb1;
    wire [255:0] bank_dout0,   bank_dout1;
    wire [7:0]   capture_clk0, capture_clk1;
    wire [255:0] capture0,     capture1;
    wire         index_clk0,   index_clk1, index_csb0;

    // SETUP VALUES
    // A register or a macro port takes the values of the step before its clock rises, so every rising step is
    // judged on the values held in the step before it.
    reg         core_clk_last = 1'b1;
    reg [7:0]   clk0_last,         clk1_last;
    reg [7:0]   capture_clk0_last, capture_clk1_last;
    reg         index_clk0_last,   index_clk1_last;
    reg [7:0]   csb0_setup,        web0_setup,  csb1_setup, block_setup;
    reg [255:0] dout0_setup,       dout1_setup;
    reg         index_csb0_setup;

    always @($global_clock) begin
        core_clk_last <= core_clk;
        clk0_last <= bank_clk0;
        clk1_last <= bank_clk1;
        capture_clk0_last <= capture_clk0;
        capture_clk1_last <= capture_clk1;
        index_clk0_last <= index_clk0;
        index_clk1_last <= index_clk1;
        csb0_setup <= bank_csb0;
        web0_setup <= bank_web0;
        csb1_setup <= bank_csb1;
        block_setup <= block_n;
        dout0_setup <= bank_dout0;
        dout1_setup <= bank_dout1;
        index_csb0_setup <= index_csb0;
    end

    wire       core_rise = core_clk & !core_clk_last;
    wire [7:0] clk0_rise = bank_clk0 & ~clk0_last;
    wire [7:0] clk1_rise = bank_clk1 & ~clk1_last;
    wire [7:0] capture_clk0_rise = capture_clk0 & ~capture_clk0_last;
    wire [7:0] capture_clk1_rise = capture_clk1 & ~capture_clk1_last;
    wire       index_clk0_rise = index_clk0 & !index_clk0_last;
    wire       index_clk1_rise = index_clk1 & !index_clk1_last;

    // LAST EDGE
    // A read edge is a rising edge of the port clock with the chip select low and, on port 0, the write enable high.
    reg       edge_seen = 1'b0;
    reg [7:0] selected0_before, selected1_before;
    reg [7:0] read0_before,     read1_before;
    reg [7:0] block_before;
    reg       index_selected_before;

    always @($global_clock) begin
        if (core_rise) begin
            edge_seen <= 1'b1;
            selected0_before <= ~csb0_setup;
            selected1_before <= ~csb1_setup;
            read0_before <= clk0_rise & ~csb0_setup & web0_setup;
            read1_before <= clk1_rise & ~csb1_setup;
            block_before <= block_setup;
            index_selected_before <= !index_csb0_setup;
        end
    end

    // CHECK WINDOW
    // Checked from the step after the first rising edge. The clock at that edge follows the power-up values of the
    // request register and its copy, and there is no earlier edge for the close-out rule to refer to.
    wire checking = edge_seen;

    // PORT CLOCKS
    // Each port clock rises at every edge that samples its chip select low and at the edge after it, and at no
    // other step. Both index clock pins follow port 0's chip select, since each has its own gate on port 0's enable
    // and port 1 is never selected.
    wire [7:0] clk0_expected = {8{core_rise}} & (~csb0_setup | selected0_before);
    wire [7:0] clk1_expected = {8{core_rise}} & (~csb1_setup | selected1_before);
    wire       index_expected = core_rise & (!index_csb0_setup | index_selected_before);

    always @* begin
        if (checking) begin
            a_clk0: assert (clk0_rise == clk0_expected);
            a_clk1: assert (clk1_rise == clk1_expected);
            a_index_clk0: assert (index_clk0_rise == index_expected);
            a_index_clk1: assert (index_clk1_rise == index_expected);
        end
    end

    // CAPTURE REGISTERS
    // Each capture register loads at the edge after every read edge of its port, and at no other step, and takes the
    // word that the macro drove after that read. A read edge that samples block_n low is left out, because the read
    // flag of the tag pipeline is then cleared and the read is returned as not valid. The value checks see a load
    // even where the clock tap would miss it, since dout changes after a dropped read and the register must not.
    reg  [255:0] capture0_last, capture1_last;
    wire [7:0]   capture0_expected = {8{core_rise}} & read0_before & block_before;
    wire [7:0]   capture1_expected = {8{core_rise}} & read1_before & block_before;
    wire [7:0]   capture0_word,  capture1_word;
    wire [7:0]   capture0_held,  capture1_held;

    always @($global_clock) begin
        capture0_last <= capture0;
        capture1_last <= capture1;
    end

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_word
            assign capture0_word[word] = !capture0_expected[word]
                                         || capture0[32*word +: 32] == dout0_setup[32*word +: 32];
            assign capture1_word[word] = !capture1_expected[word]
                                         || capture1[32*word +: 32] == dout1_setup[32*word +: 32];
            assign capture0_held[word] = capture0_expected[word]
                                         || capture0[32*word +: 32] == capture0_last[32*word +: 32];
            assign capture1_held[word] = capture1_expected[word]
                                         || capture1[32*word +: 32] == capture1_last[32*word +: 32];
        end
    endgenerate

    always @* begin
        if (checking) begin
            a_capture_clk0: assert (capture_clk0_rise == capture0_expected);
            a_capture_clk1: assert (capture_clk1_rise == capture1_expected);
            a_capture0: assert (&capture0_word);
            a_capture1: assert (&capture1_word);
            a_hold0: assert (&capture0_held);
            a_hold1: assert (&capture1_held);
        end
    end

    // WITNESSES
    // Every port and both index clock pins take a close-out edge, every capture register loads a new word, and every
    // port drops a read at block_n while its macro drives a word that the capture register does not hold.
    reg [7:0] closeout0_seen = 8'd0;
    reg [7:0] closeout1_seen = 8'd0;
    reg       index_closeout0_seen = 1'b0;
    reg       index_closeout1_seen = 1'b0;
    reg [7:0] new_word0_seen = 8'd0;
    reg [7:0] new_word1_seen = 8'd0;
    reg [7:0] dropped0_seen = 8'd0;
    reg [7:0] dropped1_seen = 8'd0;
    wire [7:0] new_word0,    new_word1;
    wire [7:0] other_word0,  other_word1;

    generate
        for (word = 0; word < 8; word = word + 1) begin : g_new_word
            assign new_word0[word] = capture0[32*word +: 32] != capture0_last[32*word +: 32];
            assign new_word1[word] = capture1[32*word +: 32] != capture1_last[32*word +: 32];
            assign other_word0[word] = capture0[32*word +: 32] != dout0_setup[32*word +: 32];
            assign other_word1[word] = capture1[32*word +: 32] != dout1_setup[32*word +: 32];
        end
    endgenerate

    always @($global_clock) begin
        if (checking) begin
            closeout0_seen <= closeout0_seen | (clk0_rise & csb0_setup);
            closeout1_seen <= closeout1_seen | (clk1_rise & csb1_setup);
            index_closeout0_seen <= index_closeout0_seen | (index_clk0_rise & index_csb0_setup);
            index_closeout1_seen <= index_closeout1_seen | (index_clk1_rise & index_csb0_setup);
            new_word0_seen <= new_word0_seen | (capture_clk0_rise & new_word0);
            new_word1_seen <= new_word1_seen | (capture_clk1_rise & new_word1);
            dropped0_seen <= dropped0_seen | ({8{core_rise}} & read0_before & ~block_before & other_word0);
            dropped1_seen <= dropped1_seen | ({8{core_rise}} & read1_before & ~block_before & other_word1);
        end
    end

    always @* begin
        c_closeout: cover (&closeout0_seen && &closeout1_seen && index_closeout0_seen && index_closeout1_seen);
        c_new_word: cover (&new_word0_seen && &new_word1_seen);
        c_dropped: cover (&dropped0_seen && &dropped1_seen);
    end

endmodule
