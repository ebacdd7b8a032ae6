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

// SRAM MACROS
// The proof compares what reaches the macros, so these models keep only the pins and return zero.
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

// One form of the write path from the acquisition port to the macros, wired as in pune_hre
module fifo_reset_form #(
    parameter MUTANT = 0
) (
    input         core_clk,
    input         core_rst_n,
    input         acq_clk,
    input         acq_rst_n,
    input         axi_clk,
    input         test_mode,
    input         scan_en,

    // ACQUISITION
    input         acq_valid,
    input  [31:0] acq_data,
    input         acq_trig,

    // AXI4-LITE
    input  [11:0] axi_awaddr,
    input         axi_awvalid,
    input  [31:0] axi_wdata,
    input  [3:0]  axi_wstrb,
    input         axi_wvalid,
    input         axi_bready,
    input  [11:0] axi_araddr,
    input         axi_arvalid,
    input         axi_rready,

    // OTHER UNITS
    input         main_busy,
    input         zoom_busy,
    input         ras_stall,
    input         ev_main_done,
    input         ev_zoom_done,
    input         ev_main_lost,
    input         ev_zoom_lost,
    input         axi_idx_gnt,
    input         axi_idx_valid,
    input  [31:0] idx_rdata,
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
    input         main_lookup_req,
    input  [7:0]  main_lookup_addr,
    input         zoom_lookup_req,
    input  [7:0]  zoom_lookup_addr,

    // OBSERVED
    output        core_block_n,
    output        core_reset_n,
    output        pop,
    output        head_valid,
    output [32:0] head_data,
    output [4:0]  fifo_level,
    output [7:0]  drop_count,
    output        wr_valid,
    output [11:0] wr_addr,
    output [31:0] wr_data,
    output        idx_req,
    output [7:0]  idx_addr,
    output [31:0] idx_wdata,
    output        recording,
    output        clearing,
    output [2:0]  act_seg_log2,
    output [6:0]  open_seg,
    output        open_pulse,
    output        close_pulse,
    output [12:0] claimed,
    output [15:0] closed_count,
    output [31:0] word_count,
    output        ev_seg_closed,
    output        ev_seq_done,
    output [41:0] axi_outputs,
    output [206:0] core_commands,
    output [15:0] read_grants,
    output        park_load,
    output [5:0]  lookup_grants
);

    // RESETS
    wire axi_reset_n;
    wire acq_ptr_reset_n;
    wire acq_in_reset_n;

    hre_reset_sync #(.STAGES(3)) u_core_reset (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .reset_n_in (core_rst_n),
        .early_n    (core_block_n),
        .reset_n    (core_reset_n)
    );

    hre_reset_sync #(.STAGES(3)) u_axi_reset (
        .clk        (axi_clk),
        .test_mode  (test_mode),
        .reset_n_in (core_rst_n),
        .early_n    (),
        .reset_n    (axi_reset_n)
    );

    hre_reset_sync #(.STAGES(3)) u_acq_ptr_reset (
        .clk        (acq_clk),
        .test_mode  (test_mode),
        .reset_n_in (core_rst_n),
        .early_n    (),
        .reset_n    (acq_ptr_reset_n)
    );

    hre_reset_sync #(.STAGES(2)) u_acq_reset (
        .clk        (acq_clk),
        .test_mode  (test_mode),
        .reset_n_in (acq_rst_n),
        .early_n    (),
        .reset_n    (acq_in_reset_n)
    );

    // ACQUISITION SIDE
    wire        push;
    wire [32:0] push_data;

    hre_acq_input u_acq_input (
        .clk       (acq_clk),
        .reset_n   (acq_in_reset_n),
        .acq_valid (acq_valid),
        .acq_data  (acq_data),
        .acq_trig  (acq_trig),
        .push      (push),
        .push_data (push_data)
    );

    hre_cdc_fifo u_fifo (
        .wr_clk      (acq_clk),
        .wr_reset_n  (acq_ptr_reset_n),
        .test_enable (scan_en),
        .push        (push),
        .push_data   (push_data),
        .rd_clk      (core_clk),
        .rd_reset_n  (core_reset_n),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .level       (fifo_level),
        .drop_count  (drop_count)
    );

    // CONFIGURATION COPIES
    // The register file drives the write bus, and the packer takes the record copy as in pune_hre.
    wire        cfg_write;
    wire [3:0]  cfg_word;
    wire [3:0]  cfg_strobe;
    wire [27:0] cfg_data;
    wire        cfg_run;
    wire        cfg_single;
    wire [2:0]  cfg_seg_log2;
    wire [11:0] cfg_post;
    wire [6:0]  main_segment;
    wire [15:0] main_offset;
    wire [11:0] main_columns;
    wire [11:0] main_step;
    wire [6:0]  zoom_segment;
    wire [15:0] zoom_offset;
    wire [11:0] zoom_columns;
    wire [11:0] zoom_step;
    wire [11:0] column_main_columns;
    wire [11:0] column_main_step;
    wire [11:0] column_zoom_columns;
    wire [11:0] column_zoom_step;

    hre_record_config u_record_config (
        .axi_clk     (axi_clk),
        .axi_reset_n (axi_reset_n),
        .test_enable (scan_en),
        .cfg_write   (cfg_write),
        .cfg_word    (cfg_word),
        .cfg_strobe  (cfg_strobe),
        .cfg_data    (cfg_data),
        .run         (cfg_run),
        .single      (cfg_single),
        .seg_log2    (cfg_seg_log2),
        .post        (cfg_post)
    );

    hre_stream_config #(
        .BASE     (8),
        .POSITION (1)
    ) u_main_config (
        .axi_clk     (axi_clk),
        .axi_reset_n (axi_reset_n),
        .test_enable (scan_en),
        .cfg_write   (cfg_write),
        .cfg_word    (cfg_word),
        .cfg_strobe  (cfg_strobe),
        .cfg_data    (cfg_data),
        .segment     (main_segment),
        .offset      (main_offset),
        .columns     (main_columns),
        .step        (main_step)
    );

    hre_stream_config #(
        .BASE     (12),
        .POSITION (1)
    ) u_zoom_config (
        .axi_clk     (axi_clk),
        .axi_reset_n (axi_reset_n),
        .test_enable (scan_en),
        .cfg_write   (cfg_write),
        .cfg_word    (cfg_word),
        .cfg_strobe  (cfg_strobe),
        .cfg_data    (cfg_data),
        .segment     (zoom_segment),
        .offset      (zoom_offset),
        .columns     (zoom_columns),
        .step        (zoom_step)
    );

    hre_stream_config #(
        .BASE     (8),
        .POSITION (0)
    ) u_columns_main_config (
        .axi_clk     (axi_clk),
        .axi_reset_n (axi_reset_n),
        .test_enable (scan_en),
        .cfg_write   (cfg_write),
        .cfg_word    (cfg_word),
        .cfg_strobe  (cfg_strobe),
        .cfg_data    (cfg_data),
        .segment     (),
        .offset      (),
        .columns     (column_main_columns),
        .step        (column_main_step)
    );

    hre_stream_config #(
        .BASE     (12),
        .POSITION (0)
    ) u_columns_zoom_config (
        .axi_clk     (axi_clk),
        .axi_reset_n (axi_reset_n),
        .test_enable (scan_en),
        .cfg_write   (cfg_write),
        .cfg_word    (cfg_word),
        .cfg_strobe  (cfg_strobe),
        .cfg_data    (cfg_data),
        .segment     (),
        .offset      (),
        .columns     (column_zoom_columns),
        .step        (column_zoom_step)
    );

    // WRITE PACKER
    // Both branches use one block name, so that the two forms have the same hierarchical names.
    generate
        if (MUTANT) begin : g_packer
            hre_write_packer_mutant u_packer (
                .clk           (core_clk),
                .reset_n       (core_reset_n),
                .block_n       (core_block_n),
                .test_enable   (scan_en),
                .head_valid    (head_valid),
                .head_data     (head_data),
                .pop           (pop),
                .cfg_run       (cfg_run),
                .cfg_single    (cfg_single),
                .cfg_seg_log2  (cfg_seg_log2),
                .cfg_post      (cfg_post),
                .wr_valid      (wr_valid),
                .wr_addr       (wr_addr),
                .wr_data       (wr_data),
                .idx_req       (idx_req),
                .idx_addr      (idx_addr),
                .idx_wdata     (idx_wdata),
                .recording     (recording),
                .clearing      (clearing),
                .act_seg_log2  (act_seg_log2),
                .open_seg      (open_seg),
                .open_pulse    (open_pulse),
                .close_pulse   (close_pulse),
                .claimed       (claimed),
                .closed_count  (closed_count),
                .word_count    (word_count),
                .ev_seg_closed (ev_seg_closed),
                .ev_seq_done   (ev_seq_done)
            );
        end else begin : g_packer
            hre_write_packer u_packer (
                .clk           (core_clk),
                .reset_n       (core_reset_n),
                .block_n       (core_block_n),
                .test_enable   (scan_en),
                .head_valid    (head_valid),
                .head_data     (head_data),
                .pop           (pop),
                .cfg_run       (cfg_run),
                .cfg_single    (cfg_single),
                .cfg_seg_log2  (cfg_seg_log2),
                .cfg_post      (cfg_post),
                .wr_valid      (wr_valid),
                .wr_addr       (wr_addr),
                .wr_data       (wr_data),
                .idx_req       (idx_req),
                .idx_addr      (idx_addr),
                .idx_wdata     (idx_wdata),
                .recording     (recording),
                .clearing      (clearing),
                .act_seg_log2  (act_seg_log2),
                .open_seg      (open_seg),
                .open_pulse    (open_pulse),
                .close_pulse   (close_pulse),
                .claimed       (claimed),
                .closed_count  (closed_count),
                .word_count    (word_count),
                .ev_seg_closed (ev_seg_closed),
                .ev_seq_done   (ev_seq_done)
            );
        end
    endgenerate

    // REGISTER FILE
    wire        axi_awready;
    wire        axi_wready;
    wire [1:0]  axi_bresp;
    wire        axi_bvalid;
    wire        axi_arready;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        axi_rvalid;
    wire        irq;
    wire        start_main;
    wire        start_zoom;
    wire        axi_idx_req;
    wire [7:0]  axi_idx_addr;

    hre_regfile #(.TAPS(10)) u_regfile (
        .axi_clk       (axi_clk),
        .axi_reset_n   (axi_reset_n),
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .test_enable   (scan_en),
        .axi_awaddr    (axi_awaddr),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_bresp     (axi_bresp),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_araddr    (axi_araddr),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .irq           (irq),
        .cfg_write     (cfg_write),
        .cfg_word      (cfg_word),
        .cfg_strobe    (cfg_strobe),
        .cfg_data      (cfg_data),
        .start_main    (start_main),
        .start_zoom    (start_zoom),
        .recording     (recording),
        .clearing      (clearing),
        .main_busy     (main_busy),
        .zoom_busy     (zoom_busy),
        .open_seg      (open_seg),
        .closed_count  (closed_count),
        .fifo_level    (fifo_level),
        .drop_count    (drop_count),
        .word_count    (word_count),
        .ras_stall     (ras_stall),
        .ev_seg_closed (ev_seg_closed),
        .ev_seq_done   (ev_seq_done),
        .ev_main_done  (ev_main_done),
        .ev_zoom_done  (ev_zoom_done),
        .ev_main_lost  (ev_main_lost),
        .ev_zoom_lost  (ev_zoom_lost),
        .idx_req       (axi_idx_req),
        .idx_addr      (axi_idx_addr),
        .idx_gnt       (axi_idx_gnt),
        .idx_valid     (axi_idx_valid),
        .idx_data      (idx_rdata)
    );

    assign axi_outputs = {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid,
                          irq};
    assign core_commands = {cfg_write, cfg_word, cfg_strobe, cfg_data, cfg_run, cfg_single, cfg_seg_log2, cfg_post,
                            main_segment, main_offset, main_columns, main_step, zoom_segment, zoom_offset, zoom_columns,
                            zoom_step, column_main_columns, column_main_step, column_zoom_columns, column_zoom_step,
                            start_main, start_zoom, axi_idx_req, axi_idx_addr};

    // BANK SCHEDULER AND BANKS
    // Read requests come from free inputs in place of the replay controllers
    wire        main_gnt0;
    wire        main_gnt1;
    wire        zoom_gnt0;
    wire        zoom_gnt1;
    wire [8:0]  main_row;
    wire [1:0]  main_seq;
    wire [8:0]  zoom_row;
    wire [1:0]  zoom_seq;
    wire [31:0] bank_p0_grant;
    wire [15:0] bank_p1_grant;
    wire [2:0]  new_bank;
    wire [8:0]  new_row;
    wire [31:0] new_data;
    wire [1:0]  lost_grant;
    wire [3:0]  lost_seqs;
    wire [1:0]  grant_valid;
    wire [3:0]  grant_seqs;

    hre_scheduler u_scheduler (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .block_n        (core_block_n),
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
        .main_gnt0      (main_gnt0),
        .main_gnt1      (main_gnt1),
        .zoom_rd0_valid (zoom_rd0_valid),
        .zoom_rd0_addr  (zoom_rd0_addr),
        .zoom_rd0_seq   (zoom_rd0_seq),
        .zoom_rd0_lost  (zoom_rd0_lost),
        .zoom_rd1_valid (zoom_rd1_valid),
        .zoom_rd1_addr  (zoom_rd1_addr),
        .zoom_rd1_seq   (zoom_rd1_seq),
        .zoom_rd1_lost  (zoom_rd1_lost),
        .zoom_gnt0      (zoom_gnt0),
        .zoom_gnt1      (zoom_gnt1),
        .main_row       (main_row),
        .main_seq       (main_seq),
        .zoom_row       (zoom_row),
        .zoom_seq       (zoom_seq),
        .p0_grant       (bank_p0_grant),
        .p1_grant       (bank_p1_grant),
        .park_load      (park_load),
        .new_bank       (new_bank),
        .new_row        (new_row),
        .new_data       (new_data),
        .lost_grant     (lost_grant),
        .lost_seqs      (lost_seqs),
        .grant_valid    (grant_valid),
        .grant_seqs     (grant_seqs)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            hre_bank_ram #(
                .BANK (bank)
            ) u_bank (
                .clk          (core_clk),
                .test_mode    (test_mode),
                .test_enable  (scan_en),
                .block_n      (core_block_n),
                .main_row     (main_row),
                .main_seq     (main_seq),
                .zoom_row     (zoom_row),
                .zoom_seq     (zoom_seq),
                .p0_grant     (bank_p0_grant[4*bank +: 4]),
                .p1_grant     (bank_p1_grant[2*bank +: 2]),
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

    assign read_grants = {main_gnt0, main_gnt1, zoom_gnt0, zoom_gnt1, lost_grant, lost_seqs, grant_valid, grant_seqs};

    // INDEX PORT AND MACRO
    wire        ram_req;
    wire        ram_we;
    wire [7:0]  ram_addr;
    wire [31:0] ram_wdata;
    wire [31:0] ram_rdata;
    wire        main_lookup_gnt;
    wire        zoom_lookup_gnt;
    wire        index_axi_gnt;
    wire        valid_main;
    wire        valid_zoom;
    wire        valid_axi;

    hre_index_port u_index_port (
        .clk        (core_clk),
        .reset_n    (core_reset_n),
        .pk_req     (idx_req),
        .pk_addr    (idx_addr),
        .pk_wdata   (idx_wdata),
        .main_req   (main_lookup_req),
        .main_addr  (main_lookup_addr),
        .main_gnt   (main_lookup_gnt),
        .zoom_req   (zoom_lookup_req),
        .zoom_addr  (zoom_lookup_addr),
        .zoom_gnt   (zoom_lookup_gnt),
        .axi_req    (axi_idx_req),
        .axi_addr   (axi_idx_addr),
        .axi_gnt    (index_axi_gnt),
        .ram_req    (ram_req),
        .ram_we     (ram_we),
        .ram_addr   (ram_addr),
        .ram_wdata  (ram_wdata),
        .ram_rdata  (ram_rdata),
        .valid_main (valid_main),
        .valid_zoom (valid_zoom),
        .valid_axi  (valid_axi),
        .rdata      ()
    );

    hre_index_ram u_index (
        .clk         (core_clk),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .block_n     (core_block_n),
        .req         (ram_req),
        .we          (ram_we),
        .addr        (ram_addr),
        .wdata       (ram_wdata),
        .rdata       (ram_rdata)
    );

    assign lookup_grants = {main_lookup_gnt, zoom_lookup_gnt, index_axi_gnt, valid_main, valid_zoom, valid_axi};

endmodule

// Miter of the frozen form and the mutant-31 form under one set of inputs
module fifo_reset_miter (
    input         core_clk,
    input         core_rst_n,
    input         acq_clk,
    input         acq_rst_n,
    input         axi_clk,
    input         test_mode,
    input         scan_en,

    // ACQUISITION
    input         acq_valid,
    input  [31:0] acq_data,
    input         acq_trig,

    // AXI4-LITE
    input  [11:0] axi_awaddr,
    input         axi_awvalid,
    input  [31:0] axi_wdata,
    input  [3:0]  axi_wstrb,
    input         axi_wvalid,
    input         axi_bready,
    input  [11:0] axi_araddr,
    input         axi_arvalid,
    input         axi_rready,

    // OTHER UNITS
    input         main_busy,
    input         zoom_busy,
    input         ras_stall,
    input         ev_main_done,
    input         ev_zoom_done,
    input         ev_main_lost,
    input         ev_zoom_lost,
    input         axi_idx_gnt,
    input         axi_idx_valid,
    input  [31:0] idx_rdata,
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
    input         main_lookup_req,
    input  [7:0]  main_lookup_addr,
    input         zoom_lookup_req,
    input  [7:0]  zoom_lookup_addr
);

    // FORMS
    wire         frozen_block_n,       mutant_block_n;
    wire         frozen_reset_n,       mutant_reset_n;
    wire         frozen_pop,           mutant_pop;
    wire         frozen_head_valid,    mutant_head_valid;
    wire [32:0]  frozen_head_data,     mutant_head_data;
    wire [4:0]   frozen_fifo_level,    mutant_fifo_level;
    wire [7:0]   frozen_drop_count,    mutant_drop_count;
    wire         frozen_wr_valid,      mutant_wr_valid;
    wire [11:0]  frozen_wr_addr,       mutant_wr_addr;
    wire [31:0]  frozen_wr_data,       mutant_wr_data;
    wire         frozen_idx_req,       mutant_idx_req;
    wire [7:0]   frozen_idx_addr,      mutant_idx_addr;
    wire [31:0]  frozen_idx_wdata,     mutant_idx_wdata;
    wire         frozen_recording,     mutant_recording;
    wire         frozen_clearing,      mutant_clearing;
    wire [2:0]   frozen_act_seg_log2,  mutant_act_seg_log2;
    wire [6:0]   frozen_open_seg,      mutant_open_seg;
    wire         frozen_open_pulse,    mutant_open_pulse;
    wire         frozen_close_pulse,   mutant_close_pulse;
    wire [12:0]  frozen_claimed,       mutant_claimed;
    wire [15:0]  frozen_closed_count,  mutant_closed_count;
    wire [31:0]  frozen_word_count,    mutant_word_count;
    wire         frozen_ev_seg_closed, mutant_ev_seg_closed;
    wire         frozen_ev_seq_done,   mutant_ev_seq_done;
    wire [41:0]  frozen_axi_outputs,   mutant_axi_outputs;
    wire [206:0] frozen_core_commands, mutant_core_commands;
    wire [15:0]  frozen_read_grants,   mutant_read_grants;
    wire         frozen_park_load,     mutant_park_load;
    wire [5:0]   frozen_lookup_grants, mutant_lookup_grants;

    fifo_reset_form #(.MUTANT(0)) frozen (
        .*,
        .core_block_n  (frozen_block_n),
        .core_reset_n  (frozen_reset_n),
        .pop           (frozen_pop),
        .head_valid    (frozen_head_valid),
        .head_data     (frozen_head_data),
        .fifo_level    (frozen_fifo_level),
        .drop_count    (frozen_drop_count),
        .wr_valid      (frozen_wr_valid),
        .wr_addr       (frozen_wr_addr),
        .wr_data       (frozen_wr_data),
        .idx_req       (frozen_idx_req),
        .idx_addr      (frozen_idx_addr),
        .idx_wdata     (frozen_idx_wdata),
        .recording     (frozen_recording),
        .clearing      (frozen_clearing),
        .act_seg_log2  (frozen_act_seg_log2),
        .open_seg      (frozen_open_seg),
        .open_pulse    (frozen_open_pulse),
        .close_pulse   (frozen_close_pulse),
        .claimed       (frozen_claimed),
        .closed_count  (frozen_closed_count),
        .word_count    (frozen_word_count),
        .ev_seg_closed (frozen_ev_seg_closed),
        .ev_seq_done   (frozen_ev_seq_done),
        .axi_outputs   (frozen_axi_outputs),
        .core_commands (frozen_core_commands),
        .read_grants   (frozen_read_grants),
        .park_load     (frozen_park_load),
        .lookup_grants (frozen_lookup_grants)
    );

    fifo_reset_form #(.MUTANT(1)) mutant (
        .*,
        .core_block_n  (mutant_block_n),
        .core_reset_n  (mutant_reset_n),
        .pop           (mutant_pop),
        .head_valid    (mutant_head_valid),
        .head_data     (mutant_head_data),
        .fifo_level    (mutant_fifo_level),
        .drop_count    (mutant_drop_count),
        .wr_valid      (mutant_wr_valid),
        .wr_addr       (mutant_wr_addr),
        .wr_data       (mutant_wr_data),
        .idx_req       (mutant_idx_req),
        .idx_addr      (mutant_idx_addr),
        .idx_wdata     (mutant_idx_wdata),
        .recording     (mutant_recording),
        .clearing      (mutant_clearing),
        .act_seg_log2  (mutant_act_seg_log2),
        .open_seg      (mutant_open_seg),
        .open_pulse    (mutant_open_pulse),
        .close_pulse   (mutant_close_pulse),
        .claimed       (mutant_claimed),
        .closed_count  (mutant_closed_count),
        .word_count    (mutant_word_count),
        .ev_seg_closed (mutant_ev_seg_closed),
        .ev_seq_done   (mutant_ev_seq_done),
        .axi_outputs   (mutant_axi_outputs),
        .core_commands (mutant_core_commands),
        .read_grants   (mutant_read_grants),
        .park_load     (mutant_park_load),
        .lookup_grants (mutant_lookup_grants)
    );

    // STATE TAPS
    // The script connects these to every register, gate latch and macro pin of each form after flattening.
    wire [10:0]   frozen_resets,         mutant_resets;
    wire [33:0]   frozen_acq_input,      mutant_acq_input;
    wire [45:0]   frozen_fifo_write,     mutant_fifo_write;
    wire [527:0]  frozen_fifo_storage,   mutant_fifo_storage;
    wire [48:0]   frozen_fifo_read,      mutant_fifo_read;
    wire          frozen_fifo_read_gate, mutant_fifo_read_gate;
    wire [193:0]  frozen_packer_state,   mutant_packer_state;
    wire [7:0]    frozen_packer_gates,   mutant_packer_gates;
    wire [63:0]   frozen_packer_data,    mutant_packer_data;
    wire [271:0]  frozen_regfile,        mutant_regfile;
    wire [12:0]   frozen_regfile_gates,  mutant_regfile_gates;
    wire [158:0]  frozen_copies,         mutant_copies;
    wire [12:0]   frozen_copy_gates,     mutant_copy_gates;
    wire          frozen_park_valid,     mutant_park_valid;
    wire [13:0]   frozen_scheduler,      mutant_scheduler;
    wire [327:0]  frozen_bank_park,      mutant_bank_park;
    wire [7:0]    frozen_bank_park_gates, mutant_bank_park_gates;
    wire [1127:0] frozen_banks,          mutant_banks;
    wire [33:0]   frozen_macro_gates,    mutant_macro_gates;
    wire [51:0]   frozen_index,          mutant_index;
    wire [31:0]   frozen_index_wdata,    mutant_index_wdata;
    wire [455:0]  frozen_bank_pins,      mutant_bank_pins;
    wire [21:0]   frozen_index_pins,     mutant_index_pins;
    wire          frozen_index_web,      mutant_index_web;
    wire [31:0]   frozen_index_din,      mutant_index_din;

    // WINDOWS
    // blocking is the cycle in which the second stage has blocked requests and the third has not cleared the core,
    // cleared the core cycle from that clearing edge to the next rising edge, and settled the cycle after it.
    wire blocking;
    reg  cleared = 1'b0;
    reg  settled = 1'b0;

    assign blocking = !frozen_block_n && frozen_reset_n;

    always @(posedge core_clk) begin
        cleared <= blocking;
        settled <= cleared;
    end

    // ENVIRONMENT
    always @* begin
        // Functional mode: test_mode and scan_en are 0 outside scan test
        m_functional_test_mode: assume (!test_mode);
        m_functional_scan_en: assume (!scan_en);
    end

    // POWER-UP
    // Both forms start in one arbitrary state, since the miter compares one chip with and without the mutation
    always @* begin
        if ($initstate) begin
            m_same_resets: assume (frozen_resets == mutant_resets);
            m_same_acq_input: assume (frozen_acq_input == mutant_acq_input);
            m_same_fifo_write: assume (frozen_fifo_write == mutant_fifo_write);
            m_same_fifo_storage: assume (frozen_fifo_storage == mutant_fifo_storage);
            m_same_fifo_read: assume (frozen_fifo_read == mutant_fifo_read);
            m_same_fifo_read_gate: assume (frozen_fifo_read_gate == mutant_fifo_read_gate);
            m_same_packer_state: assume (frozen_packer_state == mutant_packer_state);
            m_same_packer_gates: assume (frozen_packer_gates == mutant_packer_gates);
            m_same_packer_data: assume (frozen_packer_data == mutant_packer_data);
            m_same_regfile: assume (frozen_regfile == mutant_regfile);
            m_same_regfile_gates: assume (frozen_regfile_gates == mutant_regfile_gates);
            m_same_copies: assume (frozen_copies == mutant_copies);
            m_same_copy_gates: assume (frozen_copy_gates == mutant_copy_gates);
            m_same_park_valid: assume (frozen_park_valid == mutant_park_valid);
            m_same_scheduler: assume (frozen_scheduler == mutant_scheduler);
            m_same_bank_park: assume (frozen_bank_park == mutant_bank_park);
            m_same_bank_park_gates: assume (frozen_bank_park_gates == mutant_bank_park_gates);
            m_same_banks: assume (frozen_banks == mutant_banks);
            m_same_macro_gates: assume (frozen_macro_gates == mutant_macro_gates);
            m_same_index: assume (frozen_index == mutant_index);
            m_same_index_wdata: assume (frozen_index_wdata == mutant_index_wdata);
        end
    end

    // OUTPUTS
    always @* begin
        a_block_n: assert (frozen_block_n == mutant_block_n);
        a_reset_n: assert (frozen_reset_n == mutant_reset_n);
        a_head_valid: assert (frozen_head_valid == mutant_head_valid);
        a_head_data: assert (frozen_head_data == mutant_head_data);
        a_fifo_level: assert (frozen_fifo_level == mutant_fifo_level);
        a_drop_count: assert (frozen_drop_count == mutant_drop_count);
        a_wr_valid: assert (frozen_wr_valid == mutant_wr_valid);
        a_wr_addr: assert (frozen_wr_addr == mutant_wr_addr);
        a_idx_req: assert (frozen_idx_req == mutant_idx_req);
        a_idx_addr: assert (frozen_idx_addr == mutant_idx_addr);
        a_recording: assert (frozen_recording == mutant_recording);
        a_clearing: assert (frozen_clearing == mutant_clearing);
        a_act_seg_log2: assert (frozen_act_seg_log2 == mutant_act_seg_log2);
        a_open_seg: assert (frozen_open_seg == mutant_open_seg);
        a_open_pulse: assert (frozen_open_pulse == mutant_open_pulse);
        a_close_pulse: assert (frozen_close_pulse == mutant_close_pulse);
        a_claimed: assert (frozen_claimed == mutant_claimed);
        a_closed_count: assert (frozen_closed_count == mutant_closed_count);
        a_word_count: assert (frozen_word_count == mutant_word_count);
        a_ev_seg_closed: assert (frozen_ev_seg_closed == mutant_ev_seg_closed);
        a_ev_seq_done: assert (frozen_ev_seq_done == mutant_ev_seq_done);
        a_axi_outputs: assert (frozen_axi_outputs == mutant_axi_outputs);
        a_core_commands: assert (frozen_core_commands == mutant_core_commands);
        a_read_grants: assert (frozen_read_grants == mutant_read_grants);
        a_park_load: assert (frozen_park_load == mutant_park_load);
        a_lookup_grants: assert (frozen_lookup_grants == mutant_lookup_grants);
        a_bank_pins: assert (frozen_bank_pins == mutant_bank_pins);
        a_index_pins: assert (frozen_index_pins == mutant_index_pins);
        a_index_web: assert (frozen_index_web == mutant_index_web);
    end

    // EXCEPTIONS
    // The mutant pops only while requests are blocked, and its packer loads its two data registers without a reset
    // at the clearing edge. They differ in the cleared cycle, in which neither form offers a write. The index request
    // takes them at the next edge and holds them through the settled cycle, with the index macro's write enable
    // inactive. No bank loads its parked write in the cleared cycle, because park_load needs a write, so the banks'
    // park registers never differ.
    always @* begin
        a_pop: assert (blocking || frozen_pop == mutant_pop);
        a_wr_data: assert (cleared || frozen_wr_data == mutant_wr_data);
        a_idx_wdata: assert (cleared || frozen_idx_wdata == mutant_idx_wdata);
        a_index_din: assert (settled || frozen_index_din == mutant_index_din);
        if (cleared) begin
            a_cleared_reset: assert (!frozen_reset_n);
            a_cleared_no_write: assert (!frozen_wr_valid && !mutant_wr_valid);
            a_cleared_no_index: assert (!frozen_idx_req && !mutant_idx_req);
        end
        if (settled) begin
            a_settled_no_index_write: assert (frozen_index_web && mutant_index_web);
        end
    end

    // STATE
    always @* begin
        a_resets_state: assert (frozen_resets == mutant_resets);
        a_acq_input_state: assert (frozen_acq_input == mutant_acq_input);
        a_fifo_write_state: assert (frozen_fifo_write == mutant_fifo_write);
        a_fifo_storage_state: assert (frozen_fifo_storage == mutant_fifo_storage);
        a_fifo_read_state: assert (frozen_fifo_read == mutant_fifo_read);
        a_packer_state: assert (frozen_packer_state == mutant_packer_state);
        a_packer_data_state: assert (cleared || frozen_packer_data == mutant_packer_data);
        a_regfile_state: assert (frozen_regfile == mutant_regfile);
        a_regfile_gates: assert (frozen_regfile_gates == mutant_regfile_gates);
        a_copies_state: assert (frozen_copies == mutant_copies);
        a_copy_gates: assert (frozen_copy_gates == mutant_copy_gates);
        a_park_valid_state: assert (frozen_park_valid == mutant_park_valid);
        a_scheduler_state: assert (frozen_scheduler == mutant_scheduler);
        a_bank_park_state: assert (frozen_bank_park == mutant_bank_park);
        a_bank_park_gates: assert (frozen_bank_park_gates == mutant_bank_park_gates);
        a_bank_state: assert (frozen_banks == mutant_banks);
        a_macro_gates: assert (frozen_macro_gates == mutant_macro_gates);
        a_index_state: assert (frozen_index == mutant_index);
        a_index_wdata_state: assert (settled || frozen_index_wdata == mutant_index_wdata);

        // A gate that the mutant's pop opens stays open through the high phase of the clearing edge
        a_fifo_read_gate: assert (blocking || (cleared && core_clk) || frozen_fifo_read_gate == mutant_fifo_read_gate);
        a_packer_gates: assert (blocking || (cleared && core_clk) || frozen_packer_gates == mutant_packer_gates);
    end

`ifdef WITNESS
    // WITNESSES
    // Traces in which each exception above is taken
    always @* begin
        c_pop: cover (frozen_pop != mutant_pop);
        c_packer_gates: cover (frozen_packer_gates != mutant_packer_gates);
        c_wr_data: cover (frozen_wr_data != mutant_wr_data);
        c_idx_wdata: cover (frozen_idx_wdata != mutant_idx_wdata);
        c_index_din: cover (frozen_index_din != mutant_index_din);
    end

    // A bank loads a parked write, so the bank park taps are seen to change
    always @(posedge core_clk) begin
        c_park_load: cover (frozen_park_load && frozen_bank_park != $past(frozen_bank_park));
    end
`endif

endmodule
