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

// SRAM MACRO
// Only the pins are compared, so the model keeps them and returns zero.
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

    assign dout0 = 32'd0;
    assign dout1 = 32'd0;

endmodule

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

// Request path of release 1.3, in which the scheduler holds the parked write and drives it to every bank
module request_path_1_3 (
    input         clk,
    input         reset_n,
    input         block_n,
    input         test_mode,

    input         wr_valid,
    input  [11:0] wr_addr,
    input  [31:0] wr_data,
    input         main_rd0_valid,
    input  [11:0] main_rd0_addr,
    input  [1:0]  main_rd0_seq,
    input         main_rd0_lost,
    input         main_rd1_valid,
    input  [11:0] main_rd1_addr,
    input  [1:0]  main_rd1_seq,
    input         main_rd1_lost,
    input         zoom_rd0_valid,
    input  [11:0] zoom_rd0_addr,
    input  [1:0]  zoom_rd0_seq,
    input         zoom_rd0_lost,
    input         zoom_rd1_valid,
    input  [11:0] zoom_rd1_addr,
    input  [1:0]  zoom_rd1_seq,
    input         zoom_rd1_lost
);

    wire [8:0]  main_row;
    wire [1:0]  main_seq;
    wire [8:0]  zoom_row;
    wire [1:0]  zoom_seq;
    wire [31:0] p0_grant;
    wire [15:0] p1_grant;
    wire [8:0]  park_row;
    wire [31:0] park_data;
    wire [8:0]  new_row;
    wire [31:0] new_data;

    hre_scheduler_release_1_3 u_scheduler (
        .clk            (clk),
        .reset_n        (reset_n),
        .block_n        (block_n),
        .wr_valid       (wr_valid),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .main_rd0_valid (main_rd0_valid),
        .main_rd0_addr  (main_rd0_addr),
        .main_rd0_seq   (main_rd0_seq),
        .main_rd0_lost  (main_rd0_lost),
        .main_rd1_valid (main_rd1_valid),
        .main_rd1_addr  (main_rd1_addr),
        .main_rd1_seq   (main_rd1_seq),
        .main_rd1_lost  (main_rd1_lost),
        .main_gnt0      (),
        .main_gnt1      (),
        .zoom_rd0_valid (zoom_rd0_valid),
        .zoom_rd0_addr  (zoom_rd0_addr),
        .zoom_rd0_seq   (zoom_rd0_seq),
        .zoom_rd0_lost  (zoom_rd0_lost),
        .zoom_rd1_valid (zoom_rd1_valid),
        .zoom_rd1_addr  (zoom_rd1_addr),
        .zoom_rd1_seq   (zoom_rd1_seq),
        .zoom_rd1_lost  (zoom_rd1_lost),
        .zoom_gnt0      (),
        .zoom_gnt1      (),
        .main_row       (main_row),
        .main_seq       (main_seq),
        .zoom_row       (zoom_row),
        .zoom_seq       (zoom_seq),
        .p0_grant       (p0_grant),
        .p1_grant       (p1_grant),
        .park_row       (park_row),
        .park_data      (park_data),
        .new_row        (new_row),
        .new_data       (new_data),
        .lost_grant     (),
        .lost_seqs      (),
        .grant_valid    (),
        .grant_seqs     ()
    );

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            hre_bank_ram_release_1_3 u_bank (
                .clk          (clk),
                .test_mode    (test_mode),
                .block_n      (block_n),
                .main_row     (main_row),
                .main_seq     (main_seq),
                .zoom_row     (zoom_row),
                .zoom_seq     (zoom_seq),
                .p0_grant     (p0_grant[4*bank +: 4]),
                .p1_grant     (p1_grant[2*bank +: 2]),
                .park_row     (park_row),
                .park_data    (park_data),
                .new_row      (new_row),
                .new_data     (new_data),
                .p0_ret_valid (),
                .p0_ret_tag   (),
                .p0_ret_data  (),
                .p1_ret_valid (),
                .p1_ret_tag   (),
                .p1_ret_data  ()
            );
        end
    endgenerate

endmodule

// Request path of release 2.0, in which each bank keeps its own copy of a write parked on it
module request_path_2_0 (
    input         clk,
    input         reset_n,
    input         block_n,
    input         test_mode,
    input         scan_en,

    input         wr_valid,
    input  [11:0] wr_addr,
    input  [31:0] wr_data,
    input         main_rd0_valid,
    input  [11:0] main_rd0_addr,
    input  [1:0]  main_rd0_seq,
    input         main_rd0_lost,
    input         main_rd1_valid,
    input  [11:0] main_rd1_addr,
    input  [1:0]  main_rd1_seq,
    input         main_rd1_lost,
    input         zoom_rd0_valid,
    input  [11:0] zoom_rd0_addr,
    input  [1:0]  zoom_rd0_seq,
    input         zoom_rd0_lost,
    input         zoom_rd1_valid,
    input  [11:0] zoom_rd1_addr,
    input  [1:0]  zoom_rd1_seq,
    input         zoom_rd1_lost,

    output [31:0] p0_grant
);

    wire [8:0]  main_row;
    wire [1:0]  main_seq;
    wire [8:0]  zoom_row;
    wire [1:0]  zoom_seq;
    wire [15:0] p1_grant;
    wire        park_load;
    wire [2:0]  new_bank;
    wire [8:0]  new_row;
    wire [31:0] new_data;

    hre_scheduler u_scheduler (
        .clk            (clk),
        .reset_n        (reset_n),
        .block_n        (block_n),
        .wr_valid       (wr_valid),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .main_rd0_valid (main_rd0_valid),
        .main_rd0_addr  (main_rd0_addr),
        .main_rd0_seq   (main_rd0_seq),
        .main_rd0_lost  (main_rd0_lost),
        .main_rd1_valid (main_rd1_valid),
        .main_rd1_addr  (main_rd1_addr),
        .main_rd1_seq   (main_rd1_seq),
        .main_rd1_lost  (main_rd1_lost),
        .main_gnt0      (),
        .main_gnt1      (),
        .zoom_rd0_valid (zoom_rd0_valid),
        .zoom_rd0_addr  (zoom_rd0_addr),
        .zoom_rd0_seq   (zoom_rd0_seq),
        .zoom_rd0_lost  (zoom_rd0_lost),
        .zoom_rd1_valid (zoom_rd1_valid),
        .zoom_rd1_addr  (zoom_rd1_addr),
        .zoom_rd1_seq   (zoom_rd1_seq),
        .zoom_rd1_lost  (zoom_rd1_lost),
        .zoom_gnt0      (),
        .zoom_gnt1      (),
        .main_row       (main_row),
        .main_seq       (main_seq),
        .zoom_row       (zoom_row),
        .zoom_seq       (zoom_seq),
        .p0_grant       (p0_grant),
        .p1_grant       (p1_grant),
        .park_load      (park_load),
        .new_bank       (new_bank),
        .new_row        (new_row),
        .new_data       (new_data),
        .lost_grant     (),
        .lost_seqs      (),
        .grant_valid    (),
        .grant_seqs     ()
    );

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            hre_bank_ram #(
                .BANK (bank)
            ) u_bank (
                .clk          (clk),
                .test_mode    (test_mode),
                .test_enable  (scan_en),
                .block_n      (block_n),
                .main_row     (main_row),
                .main_seq     (main_seq),
                .zoom_row     (zoom_row),
                .zoom_seq     (zoom_seq),
                .p0_grant     (p0_grant[4*bank +: 4]),
                .p1_grant     (p1_grant[2*bank +: 2]),
                .park_load    (park_load),
                .new_bank     (new_bank),
                .new_row      (new_row),
                .new_data     (new_data),
                .p0_ret_valid (),
                .p0_ret_tag   (),
                .p0_ret_data  (),
                .p1_ret_valid (),
                .p1_ret_tag   (),
                .p1_ret_data  ()
            );
        end
    endgenerate

endmodule

// Miter of both request paths under one set of inputs, with the block's reset synchroniser
module request_path (
    input         core_rst_n,
    input         test_mode,
    input         scan_en,

    input         wr_valid,
    input  [11:0] wr_addr,
    input  [31:0] wr_data,
    input         main_rd0_valid,
    input  [11:0] main_rd0_addr,
    input  [1:0]  main_rd0_seq,
    input         main_rd0_lost,
    input         main_rd1_valid,
    input  [11:0] main_rd1_addr,
    input  [1:0]  main_rd1_seq,
    input         main_rd1_lost,
    input         zoom_rd0_valid,
    input  [11:0] zoom_rd0_addr,
    input  [1:0]  zoom_rd0_seq,
    input         zoom_rd0_lost,
    input         zoom_rd1_valid,
    input  [11:0] zoom_rd1_addr,
    input  [1:0]  zoom_rd1_seq,
    input         zoom_rd1_lost,

    // INDEX
    input         index_req,
    input         index_we,
    input  [7:0]  index_addr,
    input  [31:0] index_wdata
);

    // CLOCK
    // One step is half a core period
    reg core_clk;

    always @($global_clock) begin
        core_clk <= !core_clk;
    end

    // RESET
    wire core_block_n;
    wire core_reset_n;

    hre_reset_sync #(.STAGES(3)) u_core_reset (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .reset_n_in (core_rst_n),
        .early_n    (core_block_n),
        .reset_n    (core_reset_n)
    );

    // FORMS
    wire [31:0] grant_2_0;

    request_path_1_3 u_1_3 (
        .clk       (core_clk),
        .reset_n   (core_reset_n),
        .block_n   (core_block_n),
        .test_mode (test_mode),
        .*
    );

    request_path_2_0 u_2_0 (
        .clk       (core_clk),
        .reset_n   (core_reset_n),
        .block_n   (core_block_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_grant  (grant_2_0),
        .*
    );

    // INDEX FORMS
    hre_index_ram_release_1_3 u_index_1_3 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .block_n   (core_block_n),
        .req       (index_req),
        .we        (index_we),
        .addr      (index_addr),
        .wdata     (index_wdata),
        .rdata     ()
    );

    hre_index_ram u_index_3_1 (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .block_n     (core_block_n),
        .req         (index_req),
        .we          (index_we),
        .addr        (index_addr),
        .wdata       (index_wdata),
        .rdata       ()
    );

    // TAPS
    // The script connects these to both forms after flattening, bank 7 first. Each bank has 47 port 0 pins (csb0,
    // web0, wmask0, addr0, din0, from the top bit down), 10 port 1 pins (csb1, addr1) and 53 request register bits,
    // and each release 2.0 bank has 41 bits of parked write.
    wire [375:0] port0_1_3,     port0_2_0;
    wire [79:0]  port1_1_3,     port1_2_0;
    wire [7:0]   clk0_2_0,      clk1_2_0;        // gated port clocks of the current banks
    wire [423:0] requests_1_3,  requests_2_0;
    wire [14:0]  scheduler_1_3, scheduler_2_0;   // park_valid, park_addr, main_skipped, zoom_skipped
    wire [31:0]  park_word;                      // release 1.3 scheduler
    wire [327:0] bank_park;                      // park_row and park_data
    wire         park_valid;                     // release 2.0 scheduler
    wire [11:0]  park_addr;
    wire [7:0]   write_csb0;                     // release 2.0 macro pins for the covers
    wire [7:0]   write_web0;
    wire [255:0] write_din0;

    // Index taps, with 46 port 0 pins (csb0, web0, wmask0, addr0, din0), 9 port 1 pins (csb1, addr1) and 42 request
    // register bits (request_enable, request_we, request_addr, request_wdata)
    wire [45:0]  index_port0_1_3,    index_port0_3_1;
    wire [8:0]   index_port1_1_3,    index_port1_3_1;
    wire         index_clk0_3_1,     index_clk1_3_1;    // gated port clocks of the current index
    wire [41:0]  index_requests_1_3, index_requests_3_1;

    // CHECK WINDOW
    // The request registers have no reset. They are compared from the first rising edge that samples
    // core_reset_n low, since that edge loads them in both forms from a scheduler with no parked write and no
    // skipped read.
    reg cleared = 1'b0;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            cleared <= 1'b1;
        end
    end

`ifdef FUNCTIONAL
    // FUNCTIONAL MODE
    // The bad-input run keeps scan test out, so that its trace shows a parked write that reaches the wrong bank.
    always @* begin
        m_test_mode: assume (!test_mode);
        m_scan_en: assume (!scan_en);
    end
`endif

    // MACRO PINS
    // Release 1.3 clocks both ports at every edge, and the current banks clock a port only at its access edges and
    // the edge after each. Each port's pins are therefore compared only where the current form's port clock rises,
    // and with their values from the step before that rise, which are the values the macro samples.
    reg [375:0] port0_1_3_setup, port0_2_0_setup;
    reg [79:0]  port1_1_3_setup, port1_2_0_setup;
    reg [7:0]   clk0_last,       clk1_last;
    reg         cleared_setup = 1'b0;

    always @($global_clock) begin
        port0_1_3_setup <= port0_1_3;
        port0_2_0_setup <= port0_2_0;
        port1_1_3_setup <= port1_1_3;
        port1_2_0_setup <= port1_2_0;
        clk0_last <= clk0_2_0;
        clk1_last <= clk1_2_0;
        cleared_setup <= cleared;
    end

    wire [7:0] clk0_rise = clk0_2_0 & ~clk0_last;
    wire [7:0] clk1_rise = clk1_2_0 & ~clk1_last;
    wire [7:0] port0_same;
    wire [7:0] port1_same;

    genvar pin_bank;
    generate
        for (pin_bank = 0; pin_bank < 8; pin_bank = pin_bank + 1) begin : g_pins
            assign port0_same[pin_bank] = !clk0_rise[pin_bank]
                                          || port0_1_3_setup[47*pin_bank +: 47] == port0_2_0_setup[47*pin_bank +: 47];
            assign port1_same[pin_bank] = !clk1_rise[pin_bank]
                                          || port1_1_3_setup[10*pin_bank +: 10] == port1_2_0_setup[10*pin_bank +: 10];
        end
    endgenerate

    always @* begin
        if (cleared_setup) begin
            a_pins: assert (&port0_same && &port1_same);
        end
    end

    // INDEX PINS
    // Each index clock pin has its own gate, so port 1's pins are compared at the rises of port 1's clock.
    reg [45:0] index_port0_1_3_setup, index_port0_3_1_setup;
    reg [8:0]  index_port1_1_3_setup, index_port1_3_1_setup;
    reg        index_clk0_last,       index_clk1_last;

    always @($global_clock) begin
        index_port0_1_3_setup <= index_port0_1_3;
        index_port0_3_1_setup <= index_port0_3_1;
        index_port1_1_3_setup <= index_port1_1_3;
        index_port1_3_1_setup <= index_port1_3_1;
        index_clk0_last <= index_clk0_3_1;
        index_clk1_last <= index_clk1_3_1;
    end

    wire index_clk0_rise = index_clk0_3_1 & !index_clk0_last;
    wire index_clk1_rise = index_clk1_3_1 & !index_clk1_last;
    wire index_port0_same = !index_clk0_rise || index_port0_1_3_setup == index_port0_3_1_setup;
    wire index_port1_same = !index_clk1_rise || index_port1_1_3_setup == index_port1_3_1_setup;

    always @* begin
        if (cleared_setup) begin
            a_index_pins: assert (index_port0_same && index_port1_same);
        end
    end

`ifndef PINS_ONLY
    // INDUCTION INVARIANTS
    // The bank whose copy a parked write uses holds the row and data that release 1.3's scheduler holds.
    always @* begin
        if (cleared) begin
            a_requests: assert (requests_1_3 == requests_2_0);
            a_index_requests: assert (index_requests_1_3 == index_requests_3_1);
            a_scheduler: assert (scheduler_1_3 == scheduler_2_0);
        end
    end

    wire [7:0] park_same;

    genvar park_bank;
    generate
        for (park_bank = 0; park_bank < 8; park_bank = park_bank + 1) begin : g_park
            assign park_same[park_bank] = !(park_valid && park_addr[2:0] == park_bank)
                                          || bank_park[41*park_bank +: 41] == {park_addr[11:3], park_word};
        end
    endgenerate

    always @* begin
        if (cleared) begin
            a_bank_park: assert (&park_same);
        end
    end
`endif

    // PARKED WRITES
    // A parked write reaches each bank's macro in functional mode, and two writes park on different banks in
    // successive cycles, so the second is loaded while the first is drained. An index access after the reset is
    // compared at both index clock pins.
    reg [7:0] park_drained;
    reg       functional = 1'b1;
    reg       parked_before;
    reg [2:0] parked_bank;
    integer   bank;

    always @(posedge core_clk) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            park_drained[bank] <= grant_2_0[4*bank+2];
        end
        parked_before <= park_valid;
        parked_bank <= park_addr[2:0];
    end

    always @($global_clock) begin
        if (test_mode || scan_en) begin
            functional <= 1'b0;
        end
    end

    wire watching = cleared & functional & !test_mode & !scan_en;

    wire [7:0] parked_write;

    genvar cover_bank;
    generate
        for (cover_bank = 0; cover_bank < 8; cover_bank = cover_bank + 1) begin : g_write
            assign parked_write[cover_bank] = park_drained[cover_bank] & !write_csb0[cover_bank]
                                              & !write_web0[cover_bank] & (write_din0[32*cover_bank +: 32] != 32'd0);
        end
    endgenerate

    always @* begin
        if (watching) begin
            c_parked_write0: cover (parked_write[0]);
            c_parked_write1: cover (parked_write[1]);
            c_parked_write2: cover (parked_write[2]);
            c_parked_write3: cover (parked_write[3]);
            c_parked_write4: cover (parked_write[4]);
            c_parked_write5: cover (parked_write[5]);
            c_parked_write6: cover (parked_write[6]);
            c_parked_write7: cover (parked_write[7]);
            c_parked_twice: cover (parked_before && park_valid && parked_bank != park_addr[2:0]);
            c_index_access: cover (cleared_setup && core_reset_n && index_clk1_rise && !index_port0_3_1_setup[45]);
        end
    end

endmodule
