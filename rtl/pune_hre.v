// History and zoom replay engine, top level.
module pune_hre #(
    parameter TAPS = 10
) (
    input          core_clk,
    input          core_rst_n,
    input          acq_clk,
    input          acq_rst_n,
    input          axi_clk,

    // ACQUISITION
    input          acq_valid,
    input  [31:0]  acq_data,
    input          acq_trig,

    // RASTER
    output         ras_valid,
    input          ras_ready,
    output [63:0]  ras_data,
    output         ras_window,
    output         ras_first,
    output         ras_last,

    // AXI4-LITE
    input  [11:0]  axi_awaddr,
    input          axi_awvalid,
    output         axi_awready,
    input  [31:0]  axi_wdata,
    input  [3:0]   axi_wstrb,
    input          axi_wvalid,
    output         axi_wready,
    output [1:0]   axi_bresp,
    output         axi_bvalid,
    input          axi_bready,
    input  [11:0]  axi_araddr,
    input          axi_arvalid,
    output         axi_arready,
    output [31:0]  axi_rdata,
    output [1:0]   axi_rresp,
    output         axi_rvalid,
    input          axi_rready,
    output         irq,

    // SCAN
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // Chains are stitched after placement.
    assign scan_out = 8'b0;

    // RESETS
    wire core_block_n;
    wire core_reset_n;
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

    wire        pop;
    wire        head_valid;
    wire [32:0] head_data;
    wire [4:0]  fifo_level;
    wire [7:0]  drop_count;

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

    // REGISTER WRITE BUS AND CONFIGURATION COPIES
    wire        cfg_write;
    wire [3:0]  cfg_word;
    wire [3:0]  cfg_strobe;
    wire [27:0] cfg_data;
    wire [11:0] column_main_columns;
    wire [11:0] column_main_step;
    wire [11:0] column_zoom_columns;
    wire [11:0] column_zoom_step;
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
    wire        start_main;
    wire        start_zoom;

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
    wire        wr_valid;
    wire [11:0] wr_addr;
    wire [31:0] wr_data;
    wire        pack_idx_req;
    wire [7:0]  pack_idx_addr;
    wire [31:0] pack_idx_wdata;
    wire        recording;
    wire        clearing;
    wire [2:0]  act_seg_log2;
    wire [6:0]  open_seg;
    wire        open_pulse;
    wire        close_pulse;
    wire [12:0] claimed;
    wire [15:0] closed_count;
    wire [31:0] word_count;
    wire        ev_seg_closed;
    wire        ev_seq_done;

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
        .idx_req       (pack_idx_req),
        .idx_addr      (pack_idx_addr),
        .idx_wdata     (pack_idx_wdata),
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

    // INDEX PORT AND MACRO
    wire        main_lookup_req;
    wire [7:0]  main_lookup_addr;
    wire        main_lookup_gnt;
    wire        zoom_lookup_req;
    wire [7:0]  zoom_lookup_addr;
    wire        zoom_lookup_gnt;
    wire        axi_idx_req;
    wire [7:0]  axi_idx_addr;
    wire        axi_idx_gnt;
    wire        idx_valid_main;
    wire        idx_valid_zoom;
    wire        idx_valid_axi;
    wire [31:0] idx_rdata;
    wire        ram_req;
    wire        ram_we;
    wire [7:0]  ram_addr;
    wire [31:0] ram_wdata;
    wire [31:0] ram_rdata;

    hre_index_port u_index_port (
        .clk        (core_clk),
        .reset_n    (core_reset_n),
        .pk_req     (pack_idx_req),
        .pk_addr    (pack_idx_addr),
        .pk_wdata   (pack_idx_wdata),
        .main_req   (main_lookup_req),
        .main_addr  (main_lookup_addr),
        .main_gnt   (main_lookup_gnt),
        .zoom_req   (zoom_lookup_req),
        .zoom_addr  (zoom_lookup_addr),
        .zoom_gnt   (zoom_lookup_gnt),
        .axi_req    (axi_idx_req),
        .axi_addr   (axi_idx_addr),
        .axi_gnt    (axi_idx_gnt),
        .ram_req    (ram_req),
        .ram_we     (ram_we),
        .ram_addr   (ram_addr),
        .ram_wdata  (ram_wdata),
        .ram_rdata  (ram_rdata),
        .valid_main (idx_valid_main),
        .valid_zoom (idx_valid_zoom),
        .valid_axi  (idx_valid_axi),
        .rdata      (idx_rdata)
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

    // REPLAY CONTROLLERS
    wire        main_rd0_valid;
    wire [11:0] main_rd0_addr;
    wire [1:0]  main_rd0_seq;
    wire        main_rd0_lost;
    wire        main_rd1_valid;
    wire [11:0] main_rd1_addr;
    wire [1:0]  main_rd1_seq;
    wire        main_rd1_lost;
    wire        main_gnt0;
    wire        main_gnt1;
    wire        zoom_rd0_valid;
    wire [11:0] zoom_rd0_addr;
    wire [1:0]  zoom_rd0_seq;
    wire        zoom_rd0_lost;
    wire        zoom_rd1_valid;
    wire [11:0] zoom_rd1_addr;
    wire [1:0]  zoom_rd1_seq;
    wire        zoom_rd1_lost;
    wire        zoom_gnt0;
    wire        zoom_gnt1;
    wire        pop_main;
    wire        pop_zoom;
    wire        done_main;
    wire        done_zoom;
    wire        started_main;
    wire        started_zoom;
    wire        main_busy;
    wire        zoom_busy;
    wire        ev_main_lost;
    wire        ev_zoom_lost;

    hre_replay #(.TAPS(TAPS)) u_replay_main (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .test_enable   (scan_en),
        .start         (start_main),
        .cfg_segment   (main_segment),
        .cfg_offset    (main_offset),
        .cfg_columns   (main_columns),
        .cfg_step      (main_step),
        .act_seg_log2  (act_seg_log2),
        .recording     (recording),
        .open_seg      (open_seg),
        .open_pulse    (open_pulse),
        .close_pulse   (close_pulse),
        .claimed       (claimed),
        .lookup_req    (main_lookup_req),
        .lookup_addr   (main_lookup_addr),
        .lookup_gnt    (main_lookup_gnt),
        .lookup_valid  (idx_valid_main),
        .lookup_data   (idx_rdata),
        .rd0_valid     (main_rd0_valid),
        .rd0_addr      (main_rd0_addr),
        .rd0_seq       (main_rd0_seq),
        .rd0_lost      (main_rd0_lost),
        .rd1_valid     (main_rd1_valid),
        .rd1_addr      (main_rd1_addr),
        .rd1_seq       (main_rd1_seq),
        .rd1_lost      (main_rd1_lost),
        .gnt0          (main_gnt0),
        .gnt1          (main_gnt1),
        .word_pop      (pop_main),
        .window_done   (done_main),
        .started       (started_main),
        .busy          (main_busy),
        .lost_pulse    (ev_main_lost)
    );

    hre_replay #(.TAPS(TAPS)) u_replay_zoom (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .test_enable   (scan_en),
        .start         (start_zoom),
        .cfg_segment   (zoom_segment),
        .cfg_offset    (zoom_offset),
        .cfg_columns   (zoom_columns),
        .cfg_step      (zoom_step),
        .act_seg_log2  (act_seg_log2),
        .recording     (recording),
        .open_seg      (open_seg),
        .open_pulse    (open_pulse),
        .close_pulse   (close_pulse),
        .claimed       (claimed),
        .lookup_req    (zoom_lookup_req),
        .lookup_addr   (zoom_lookup_addr),
        .lookup_gnt    (zoom_lookup_gnt),
        .lookup_valid  (idx_valid_zoom),
        .lookup_data   (idx_rdata),
        .rd0_valid     (zoom_rd0_valid),
        .rd0_addr      (zoom_rd0_addr),
        .rd0_seq       (zoom_rd0_seq),
        .rd0_lost      (zoom_rd0_lost),
        .rd1_valid     (zoom_rd1_valid),
        .rd1_addr      (zoom_rd1_addr),
        .rd1_seq       (zoom_rd1_seq),
        .rd1_lost      (zoom_rd1_lost),
        .gnt0          (zoom_gnt0),
        .gnt1          (zoom_gnt1),
        .word_pop      (pop_zoom),
        .window_done   (done_zoom),
        .started       (started_zoom),
        .busy          (zoom_busy),
        .lost_pulse    (ev_zoom_lost)
    );

    // BANK SCHEDULER
    wire [8:0]   main_row;
    wire [1:0]   main_seq;
    wire [8:0]   zoom_row;
    wire [1:0]   zoom_seq;
    wire [31:0]  bank_p0_grant;
    wire [15:0]  bank_p1_grant;
    wire         park_load;
    wire [2:0]   new_bank;
    wire [8:0]   new_row;
    wire [31:0]  new_data;
    wire [1:0]   lost_grant;
    wire [3:0]   lost_seqs;
    wire [1:0]   grant_valid;
    wire [3:0]   grant_seqs;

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

    // BANKS
    wire [15:0]  ret_valid;
    wire [47:0]  ret_tag;
    wire [511:0] ret_data;

    hre_bank_ram #(
        .BANK (0)
    ) u_bank0 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[3:0]),
        .p1_grant     (bank_p1_grant[1:0]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[0]),
        .p0_ret_tag   (ret_tag[2:0]),
        .p0_ret_data  (ret_data[31:0]),
        .p1_ret_valid (ret_valid[1]),
        .p1_ret_tag   (ret_tag[5:3]),
        .p1_ret_data  (ret_data[63:32])
    );

    hre_bank_ram #(
        .BANK (1)
    ) u_bank1 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[7:4]),
        .p1_grant     (bank_p1_grant[3:2]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[2]),
        .p0_ret_tag   (ret_tag[8:6]),
        .p0_ret_data  (ret_data[95:64]),
        .p1_ret_valid (ret_valid[3]),
        .p1_ret_tag   (ret_tag[11:9]),
        .p1_ret_data  (ret_data[127:96])
    );

    hre_bank_ram #(
        .BANK (2)
    ) u_bank2 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[11:8]),
        .p1_grant     (bank_p1_grant[5:4]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[4]),
        .p0_ret_tag   (ret_tag[14:12]),
        .p0_ret_data  (ret_data[159:128]),
        .p1_ret_valid (ret_valid[5]),
        .p1_ret_tag   (ret_tag[17:15]),
        .p1_ret_data  (ret_data[191:160])
    );

    hre_bank_ram #(
        .BANK (3)
    ) u_bank3 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[15:12]),
        .p1_grant     (bank_p1_grant[7:6]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[6]),
        .p0_ret_tag   (ret_tag[20:18]),
        .p0_ret_data  (ret_data[223:192]),
        .p1_ret_valid (ret_valid[7]),
        .p1_ret_tag   (ret_tag[23:21]),
        .p1_ret_data  (ret_data[255:224])
    );

    hre_bank_ram #(
        .BANK (4)
    ) u_bank4 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[19:16]),
        .p1_grant     (bank_p1_grant[9:8]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[8]),
        .p0_ret_tag   (ret_tag[26:24]),
        .p0_ret_data  (ret_data[287:256]),
        .p1_ret_valid (ret_valid[9]),
        .p1_ret_tag   (ret_tag[29:27]),
        .p1_ret_data  (ret_data[319:288])
    );

    hre_bank_ram #(
        .BANK (5)
    ) u_bank5 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[23:20]),
        .p1_grant     (bank_p1_grant[11:10]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[10]),
        .p0_ret_tag   (ret_tag[32:30]),
        .p0_ret_data  (ret_data[351:320]),
        .p1_ret_valid (ret_valid[11]),
        .p1_ret_tag   (ret_tag[35:33]),
        .p1_ret_data  (ret_data[383:352])
    );

    hre_bank_ram #(
        .BANK (6)
    ) u_bank6 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[27:24]),
        .p1_grant     (bank_p1_grant[13:12]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[12]),
        .p0_ret_tag   (ret_tag[38:36]),
        .p0_ret_data  (ret_data[415:384]),
        .p1_ret_valid (ret_valid[13]),
        .p1_ret_tag   (ret_tag[41:39]),
        .p1_ret_data  (ret_data[447:416])
    );

    hre_bank_ram #(
        .BANK (7)
    ) u_bank7 (
        .clk          (core_clk),
        .test_mode    (test_mode),
        .test_enable  (scan_en),
        .block_n      (core_block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (bank_p0_grant[31:28]),
        .p1_grant     (bank_p1_grant[15:14]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (ret_valid[14]),
        .p0_ret_tag   (ret_tag[44:42]),
        .p0_ret_data  (ret_data[479:448]),
        .p1_ret_valid (ret_valid[15]),
        .p1_ret_tag   (ret_tag[47:45]),
        .p1_ret_data  (ret_data[511:480])
    );

    // RETURN CHAINS
    // Each channel between two bank rows holds the port-1 capture registers of the bank below and the port-0 capture
    // registers of the bank above, so each column's chain takes its ports in that order from the south.
    wire [4:0]   west_main_valid;
    wire [9:0]   west_main_seq;
    wire [159:0] west_main_data;
    wire [4:0]   west_zoom_valid;
    wire [9:0]   west_zoom_seq;
    wire [159:0] west_zoom_data;
    wire [4:0]   east_main_valid;
    wire [9:0]   east_main_seq;
    wire [159:0] east_main_data;
    wire [4:0]   east_zoom_valid;
    wire [9:0]   east_zoom_seq;
    wire [159:0] east_zoom_data;

    hre_return_stage u_return_west0 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[0]),
        .a_tag          (ret_tag[2:0]),
        .a_data         (ret_data[31:0]),
        .b_valid        (1'b0),
        .b_tag          (3'd0),
        .b_data         (32'd0),
        .main_in_valid  (1'b0),
        .main_in_seq    (2'd0),
        .main_in_data   (32'd0),
        .zoom_in_valid  (1'b0),
        .zoom_in_seq    (2'd0),
        .zoom_in_data   (32'd0),
        .main_out_valid (west_main_valid[0]),
        .main_out_seq   (west_main_seq[1:0]),
        .main_out_data  (west_main_data[31:0]),
        .zoom_out_valid (west_zoom_valid[0]),
        .zoom_out_seq   (west_zoom_seq[1:0]),
        .zoom_out_data  (west_zoom_data[31:0])
    );

    hre_return_stage u_return_west1 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[1]),
        .a_tag          (ret_tag[5:3]),
        .a_data         (ret_data[63:32]),
        .b_valid        (ret_valid[4]),
        .b_tag          (ret_tag[14:12]),
        .b_data         (ret_data[159:128]),
        .main_in_valid  (west_main_valid[0]),
        .main_in_seq    (west_main_seq[1:0]),
        .main_in_data   (west_main_data[31:0]),
        .zoom_in_valid  (west_zoom_valid[0]),
        .zoom_in_seq    (west_zoom_seq[1:0]),
        .zoom_in_data   (west_zoom_data[31:0]),
        .main_out_valid (west_main_valid[1]),
        .main_out_seq   (west_main_seq[3:2]),
        .main_out_data  (west_main_data[63:32]),
        .zoom_out_valid (west_zoom_valid[1]),
        .zoom_out_seq   (west_zoom_seq[3:2]),
        .zoom_out_data  (west_zoom_data[63:32])
    );

    hre_return_stage u_return_west2 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[5]),
        .a_tag          (ret_tag[17:15]),
        .a_data         (ret_data[191:160]),
        .b_valid        (ret_valid[8]),
        .b_tag          (ret_tag[26:24]),
        .b_data         (ret_data[287:256]),
        .main_in_valid  (west_main_valid[1]),
        .main_in_seq    (west_main_seq[3:2]),
        .main_in_data   (west_main_data[63:32]),
        .zoom_in_valid  (west_zoom_valid[1]),
        .zoom_in_seq    (west_zoom_seq[3:2]),
        .zoom_in_data   (west_zoom_data[63:32]),
        .main_out_valid (west_main_valid[2]),
        .main_out_seq   (west_main_seq[5:4]),
        .main_out_data  (west_main_data[95:64]),
        .zoom_out_valid (west_zoom_valid[2]),
        .zoom_out_seq   (west_zoom_seq[5:4]),
        .zoom_out_data  (west_zoom_data[95:64])
    );

    hre_return_stage u_return_west3 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[9]),
        .a_tag          (ret_tag[29:27]),
        .a_data         (ret_data[319:288]),
        .b_valid        (ret_valid[12]),
        .b_tag          (ret_tag[38:36]),
        .b_data         (ret_data[415:384]),
        .main_in_valid  (west_main_valid[2]),
        .main_in_seq    (west_main_seq[5:4]),
        .main_in_data   (west_main_data[95:64]),
        .zoom_in_valid  (west_zoom_valid[2]),
        .zoom_in_seq    (west_zoom_seq[5:4]),
        .zoom_in_data   (west_zoom_data[95:64]),
        .main_out_valid (west_main_valid[3]),
        .main_out_seq   (west_main_seq[7:6]),
        .main_out_data  (west_main_data[127:96]),
        .zoom_out_valid (west_zoom_valid[3]),
        .zoom_out_seq   (west_zoom_seq[7:6]),
        .zoom_out_data  (west_zoom_data[127:96])
    );

    hre_return_stage u_return_west4 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[13]),
        .a_tag          (ret_tag[41:39]),
        .a_data         (ret_data[447:416]),
        .b_valid        (1'b0),
        .b_tag          (3'd0),
        .b_data         (32'd0),
        .main_in_valid  (west_main_valid[3]),
        .main_in_seq    (west_main_seq[7:6]),
        .main_in_data   (west_main_data[127:96]),
        .zoom_in_valid  (west_zoom_valid[3]),
        .zoom_in_seq    (west_zoom_seq[7:6]),
        .zoom_in_data   (west_zoom_data[127:96]),
        .main_out_valid (west_main_valid[4]),
        .main_out_seq   (west_main_seq[9:8]),
        .main_out_data  (west_main_data[159:128]),
        .zoom_out_valid (west_zoom_valid[4]),
        .zoom_out_seq   (west_zoom_seq[9:8]),
        .zoom_out_data  (west_zoom_data[159:128])
    );

    hre_return_stage u_return_east0 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[2]),
        .a_tag          (ret_tag[8:6]),
        .a_data         (ret_data[95:64]),
        .b_valid        (1'b0),
        .b_tag          (3'd0),
        .b_data         (32'd0),
        .main_in_valid  (1'b0),
        .main_in_seq    (2'd0),
        .main_in_data   (32'd0),
        .zoom_in_valid  (1'b0),
        .zoom_in_seq    (2'd0),
        .zoom_in_data   (32'd0),
        .main_out_valid (east_main_valid[0]),
        .main_out_seq   (east_main_seq[1:0]),
        .main_out_data  (east_main_data[31:0]),
        .zoom_out_valid (east_zoom_valid[0]),
        .zoom_out_seq   (east_zoom_seq[1:0]),
        .zoom_out_data  (east_zoom_data[31:0])
    );

    hre_return_stage u_return_east1 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[3]),
        .a_tag          (ret_tag[11:9]),
        .a_data         (ret_data[127:96]),
        .b_valid        (ret_valid[6]),
        .b_tag          (ret_tag[20:18]),
        .b_data         (ret_data[223:192]),
        .main_in_valid  (east_main_valid[0]),
        .main_in_seq    (east_main_seq[1:0]),
        .main_in_data   (east_main_data[31:0]),
        .zoom_in_valid  (east_zoom_valid[0]),
        .zoom_in_seq    (east_zoom_seq[1:0]),
        .zoom_in_data   (east_zoom_data[31:0]),
        .main_out_valid (east_main_valid[1]),
        .main_out_seq   (east_main_seq[3:2]),
        .main_out_data  (east_main_data[63:32]),
        .zoom_out_valid (east_zoom_valid[1]),
        .zoom_out_seq   (east_zoom_seq[3:2]),
        .zoom_out_data  (east_zoom_data[63:32])
    );

    hre_return_stage u_return_east2 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[7]),
        .a_tag          (ret_tag[23:21]),
        .a_data         (ret_data[255:224]),
        .b_valid        (ret_valid[10]),
        .b_tag          (ret_tag[32:30]),
        .b_data         (ret_data[351:320]),
        .main_in_valid  (east_main_valid[1]),
        .main_in_seq    (east_main_seq[3:2]),
        .main_in_data   (east_main_data[63:32]),
        .zoom_in_valid  (east_zoom_valid[1]),
        .zoom_in_seq    (east_zoom_seq[3:2]),
        .zoom_in_data   (east_zoom_data[63:32]),
        .main_out_valid (east_main_valid[2]),
        .main_out_seq   (east_main_seq[5:4]),
        .main_out_data  (east_main_data[95:64]),
        .zoom_out_valid (east_zoom_valid[2]),
        .zoom_out_seq   (east_zoom_seq[5:4]),
        .zoom_out_data  (east_zoom_data[95:64])
    );

    hre_return_stage u_return_east3 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[11]),
        .a_tag          (ret_tag[35:33]),
        .a_data         (ret_data[383:352]),
        .b_valid        (ret_valid[14]),
        .b_tag          (ret_tag[44:42]),
        .b_data         (ret_data[479:448]),
        .main_in_valid  (east_main_valid[2]),
        .main_in_seq    (east_main_seq[5:4]),
        .main_in_data   (east_main_data[95:64]),
        .zoom_in_valid  (east_zoom_valid[2]),
        .zoom_in_seq    (east_zoom_seq[5:4]),
        .zoom_in_data   (east_zoom_data[95:64]),
        .main_out_valid (east_main_valid[3]),
        .main_out_seq   (east_main_seq[7:6]),
        .main_out_data  (east_main_data[127:96]),
        .zoom_out_valid (east_zoom_valid[3]),
        .zoom_out_seq   (east_zoom_seq[7:6]),
        .zoom_out_data  (east_zoom_data[127:96])
    );

    hre_return_stage u_return_east4 (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .a_valid        (ret_valid[15]),
        .a_tag          (ret_tag[47:45]),
        .a_data         (ret_data[511:480]),
        .b_valid        (1'b0),
        .b_tag          (3'd0),
        .b_data         (32'd0),
        .main_in_valid  (east_main_valid[3]),
        .main_in_seq    (east_main_seq[7:6]),
        .main_in_data   (east_main_data[127:96]),
        .zoom_in_valid  (east_zoom_valid[3]),
        .zoom_in_seq    (east_zoom_seq[7:6]),
        .zoom_in_data   (east_zoom_data[127:96]),
        .main_out_valid (east_main_valid[4]),
        .main_out_seq   (east_main_seq[9:8]),
        .main_out_data  (east_main_data[159:128]),
        .zoom_out_valid (east_zoom_valid[4]),
        .zoom_out_seq   (east_zoom_seq[9:8]),
        .zoom_out_data  (east_zoom_data[159:128])
    );

    // READ RETURN PATH
    wire        ret_valid_main;
    wire [31:0] ret_data_main;
    wire        ret_valid_zoom;
    wire [31:0] ret_data_zoom;

    hre_return_path u_return (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .test_enable    (scan_en),
        .west_main_valid(west_main_valid[4]),
        .west_main_seq  (west_main_seq[9:8]),
        .west_main_data (west_main_data[159:128]),
        .west_zoom_valid(west_zoom_valid[4]),
        .west_zoom_seq  (west_zoom_seq[9:8]),
        .west_zoom_data (west_zoom_data[159:128]),
        .east_main_valid(east_main_valid[4]),
        .east_main_seq  (east_main_seq[9:8]),
        .east_main_data (east_main_data[159:128]),
        .east_zoom_valid(east_zoom_valid[4]),
        .east_zoom_seq  (east_zoom_seq[9:8]),
        .east_zoom_data (east_zoom_data[159:128]),
        .lost_grant     (lost_grant),
        .lost_seqs      (lost_seqs),
        .grant_valid    (grant_valid),
        .grant_seqs     (grant_seqs),
        .main_valid     (ret_valid_main),
        .main_data      (ret_data_main),
        .zoom_valid     (ret_valid_zoom),
        .zoom_data      (ret_data_zoom)
    );

    // RESAMPLERS AND RASTER FORMATTER
    wire ras_stall;

    hre_column_path #(.TAPS(TAPS)) u_columns (
        .clk          (core_clk),
        .reset_n      (core_reset_n),
        .test_enable  (scan_en),
        .start_main   (started_main),
        .main_columns (column_main_columns),
        .main_step    (column_main_step),
        .start_zoom   (started_zoom),
        .zoom_columns (column_zoom_columns),
        .zoom_step    (column_zoom_step),
        .in_valid_main(ret_valid_main),
        .in_data_main (ret_data_main),
        .in_valid_zoom(ret_valid_zoom),
        .in_data_zoom (ret_data_zoom),
        .pop_main     (pop_main),
        .pop_zoom     (pop_zoom),
        .done_main    (done_main),
        .done_zoom    (done_zoom),
        .ras_valid    (ras_valid),
        .ras_ready    (ras_ready),
        .ras_data     (ras_data),
        .ras_window   (ras_window),
        .ras_first    (ras_first),
        .ras_last     (ras_last),
        .ras_stall    (ras_stall)
    );

    // REGISTER FILE
    hre_regfile #(.TAPS(TAPS)) u_regfile (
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
        .ev_main_done  (done_main),
        .ev_zoom_done  (done_zoom),
        .ev_main_lost  (ev_main_lost),
        .ev_zoom_lost  (ev_zoom_lost),
        .idx_req       (axi_idx_req),
        .idx_addr      (axi_idx_addr),
        .idx_gnt       (axi_idx_gnt),
        .idx_valid     (idx_valid_axi),
        .idx_data      (idx_rdata)
    );

`ifndef SYNTHESIS
    // COPY CHECKS
    // Checked between axi_clk edges, once the register file's reset has been seen, since both start from any value.
    reg copies_reset = 1'b0;

    always @(negedge axi_reset_n) begin
        copies_reset <= 1'b1;
    end

    always @(negedge axi_clk) begin
        if (copies_reset) begin
            assert ({u_record_config.run, u_record_config.single, u_record_config.seg_log2, u_record_config.post}
                    == {u_regfile.cfg_run, u_regfile.cfg_single, u_regfile.cfg_seg_log2, u_regfile.cfg_post})
                else $error("record configuration copy differs from the register file");
            assert ({main_segment, main_offset, main_columns, main_step}
                    == {u_regfile.main_segment, u_regfile.main_offset, u_regfile.main_columns, u_regfile.main_step})
                else $error("main configuration copy differs from the register file");
            assert ({zoom_segment, zoom_offset, zoom_columns, zoom_step}
                    == {u_regfile.zoom_segment, u_regfile.zoom_offset, u_regfile.zoom_columns, u_regfile.zoom_step})
                else $error("zoom configuration copy differs from the register file");
            assert ({column_main_columns, column_main_step, column_zoom_columns, column_zoom_step}
                    == {u_regfile.main_columns, u_regfile.main_step, u_regfile.zoom_columns, u_regfile.zoom_step})
                else $error("column path configuration copy differs from the register file");
        end
    end
`endif

endmodule
