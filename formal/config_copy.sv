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

// The block with every unit but the register file, the configuration copies and the reset synchronisers cut away
module config_copy (
    input          core_rst_n,
    input          acq_clk,
    input          acq_rst_n,

    input          acq_valid,
    input  [31:0]  acq_data,
    input          acq_trig,
    input          ras_ready,

    // AXI4-LITE
    input  [11:0]  axi_awaddr,
    input          axi_awvalid,
    input  [31:0]  axi_wdata,
    input  [3:0]   axi_wstrb,
    input          axi_wvalid,
    input          axi_bready,
    input  [11:0]  axi_araddr,
    input          axi_arvalid,
    input          axi_rready,

    // SCAN
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in
);

    // CLOCKS
    // One step is half a core period. axi_clk toggles at every rising core_clk edge, as the testbench drives it.
    reg core_clk;
    reg axi_clk;

    always @($global_clock) begin
        core_clk <= !core_clk;
        if (!core_clk) begin
            axi_clk <= !axi_clk;
        end
    end

    // BLOCK
    pune_hre #(.TAPS(10)) u_block (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .acq_clk     (acq_clk),
        .acq_rst_n   (acq_rst_n),
        .axi_clk     (axi_clk),
        .acq_valid   (acq_valid),
        .acq_data    (acq_data),
        .acq_trig    (acq_trig),
        .ras_valid   (),
        .ras_ready   (ras_ready),
        .ras_data    (),
        .ras_window  (),
        .ras_first   (),
        .ras_last    (),
        .axi_awaddr  (axi_awaddr),
        .axi_awvalid (axi_awvalid),
        .axi_awready (),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (),
        .axi_bresp   (),
        .axi_bvalid  (),
        .axi_bready  (axi_bready),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (),
        .axi_rdata   (),
        .axi_rresp   (),
        .axi_rvalid  (),
        .axi_rready  (axi_rready),
        .irq         (),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    ()
    );

    // TAPS
    // The script connects these to the register file's registers and to the copies' outputs after flattening.
    wire        axi_reset_n;
    wire [16:0] record_register,       record_copy;        // run, single, seg_log2, post
    wire [46:0] main_register,         main_copy;          // segment, offset, columns, step
    wire [46:0] zoom_register,         zoom_copy;
    wire [23:0] columns_main_register, columns_main_copy;  // columns, step
    wire [23:0] columns_zoom_register, columns_zoom_copy;

    // CHECK WINDOW
    // Both sides start from any value and are compared from the first step in which the AXI reset is asserted.
    reg reset_seen = 1'b0;

    always @($global_clock) begin
        if (!axi_reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    wire checking = reset_seen | !axi_reset_n;

`ifdef FUNCTIONAL
    // FUNCTIONAL MODE
    // The bad-input run keeps to AXI writes, so that its trace shows a write that the copy misses.
    always @* begin
        m_test_mode: assume (!test_mode);
        m_scan_en: assume (!scan_en);
    end
`endif

    // COPIES
    // Checked in every step, which includes the step after each axi_clk edge.
    always @* begin
        if (checking) begin
            a_record: assert (record_copy == record_register);
            a_main: assert (main_copy == main_register);
            a_zoom: assert (zoom_copy == zoom_register);
            a_columns_main: assert (columns_main_copy == columns_main_register);
            a_columns_zoom: assert (columns_zoom_copy == columns_zoom_register);
        end
    end

    // WRITES
    // Each field of each copy reaches all ones after the reset through AXI writes alone. Scan mode is left out here
    // because an open clock gate loads a register on every edge without a write.
    reg functional = 1'b1;

    always @($global_clock) begin
        if (test_mode || scan_en) begin
            functional <= 1'b0;
        end
    end

    wire cover_window = checking & functional & !test_mode & !scan_en;

    always @* begin
        if (cover_window) begin
            c_record_run: cover (record_copy[16]);
            c_record_single: cover (record_copy[15]);
            c_record_seg_log2: cover (&record_copy[14:12]);
            c_record_post: cover (&record_copy[11:0]);
            c_main_segment: cover (&main_copy[46:40]);
            c_main_offset: cover (&main_copy[39:24]);
            c_main_columns: cover (&main_copy[23:12]);
            c_main_step: cover (&main_copy[11:0]);
            c_zoom_segment: cover (&zoom_copy[46:40]);
            c_zoom_offset: cover (&zoom_copy[39:24]);
            c_zoom_columns: cover (&zoom_copy[23:12]);
            c_zoom_step: cover (&zoom_copy[11:0]);
            c_columns_main_columns: cover (&columns_main_copy[23:12]);
            c_columns_main_step: cover (&columns_main_copy[11:0]);
            c_columns_zoom_columns: cover (&columns_zoom_copy[23:12]);
            c_columns_zoom_step: cover (&columns_zoom_copy[11:0]);
        end
    end

endmodule
