// AXI4-Lite register file with configuration, status, events and the index window.
module hre_regfile #(
    parameter TAPS = 8
) (
    input         axi_clk,
    input         axi_reset_n,
    input         core_clk,
    input         core_reset_n,
    input         test_enable,

    // AXI4-LITE
    input  [11:0] axi_awaddr,
    input         axi_awvalid,
    output        axi_awready,
    input  [31:0] axi_wdata,
    input  [3:0]  axi_wstrb,
    input         axi_wvalid,
    output        axi_wready,
    output [1:0]  axi_bresp,
    output        axi_bvalid,
    input         axi_bready,
    input  [11:0] axi_araddr,
    input         axi_arvalid,
    output        axi_arready,
    output [31:0] axi_rdata,
    output [1:0]  axi_rresp,
    output        axi_rvalid,
    input         axi_rready,
    output reg    irq,

    // REGISTER WRITE BUS TO THE CONFIGURATION COPIES
    output        cfg_write,
    output [3:0]  cfg_word,
    output [3:0]  cfg_strobe,
    output [27:0] cfg_data,

    // COMMANDS
    output        start_main,
    output        start_zoom,

    // STATUS
    input         recording,
    input         clearing,
    input         main_busy,
    input         zoom_busy,
    input  [6:0]  open_seg,
    input  [15:0] closed_count,
    input  [4:0]  fifo_level,
    input  [7:0]  drop_count,
    input  [31:0] word_count,
    input         ras_stall,

    // EVENTS
    input         ev_seg_closed,
    input         ev_seq_done,
    input         ev_main_done,
    input         ev_zoom_done,
    input         ev_main_lost,
    input         ev_zoom_lost,

    // INDEX WINDOW
    output        idx_req,
    output [7:0]  idx_addr,
    input         idx_gnt,
    input         idx_valid,
    input  [31:0] idx_data
);

    // CONFIGURATION
    // The users read copies of these, and every AXI read is answered from here.
    reg        cfg_run;
    reg        cfg_single;
    reg [2:0]  cfg_seg_log2;
    reg [11:0] cfg_post;
    reg [6:0]  main_segment;
    reg [15:0] main_offset;
    reg [11:0] main_columns;
    reg [11:0] main_step;
    reg [6:0]  zoom_segment;
    reg [15:0] zoom_offset;
    reg [11:0] zoom_columns;
    reg [11:0] zoom_step;

    // AXI DOMAIN STATE
    reg        write_ready;
    reg        bvalid;
    reg [1:0]  bresp;
    reg        read_ready;
    reg        rvalid;
    reg [1:0]  rresp;
    reg [31:0] rdata;
    reg        index_wait;
    reg [7:0]  index_addr;
    reg        index_toggle;
    reg        main_toggle;
    reg        zoom_toggle;
    reg        peak_toggle;
    reg        stall_toggle;
    reg        axi_tick;
    reg [6:0]  events;
    reg [6:0]  irq_enable;

    // CORE DOMAIN STATE
    reg        tick_seen;
    reg        main_copy;
    reg        zoom_copy;
    reg        peak_copy;
    reg        stall_copy;
    reg        index_copy;
    reg [6:0]  held;
    reg [7:0]  drop_previous;
    reg [4:0]  fifo_peak;
    reg [31:0] ras_stalls;
    reg [31:0] index_capture;
    reg        index_done;

    // WRITE DECODE
    wire [9:0] write_word;
    wire       write_fire;
    wire       write_ok;
    wire       write_ctrl;
    wire       write_start;
    wire       write_events;
    wire       write_irq_enable;
    wire       write_seg_config;
    wire       write_main_segment;
    wire       write_main_offset;
    wire       write_main_columns;
    wire       write_main_step;
    wire       write_zoom_segment;
    wire       write_zoom_offset;
    wire       write_zoom_columns;
    wire       write_zoom_step;
    wire       write_peak;
    wire       write_stalls;

    assign write_word = axi_awaddr[11:2];
    assign write_fire = write_ready & axi_awvalid & axi_wvalid;
    assign write_ctrl = (write_word == 10'd1);
    assign write_start = (write_word == 10'd2);
    assign write_events = (write_word == 10'd4);
    assign write_irq_enable = (write_word == 10'd5);
    assign write_seg_config = (write_word == 10'd6);
    assign write_main_segment = (write_word == 10'd8);
    assign write_main_offset = (write_word == 10'd9);
    assign write_main_columns = (write_word == 10'd10);
    assign write_main_step = (write_word == 10'd11);
    assign write_zoom_segment = (write_word == 10'd12);
    assign write_zoom_offset = (write_word == 10'd13);
    assign write_zoom_columns = (write_word == 10'd14);
    assign write_zoom_step = (write_word == 10'd15);
    assign write_peak = (write_word == 10'd16);
    assign write_stalls = (write_word == 10'd18);
    assign write_ok = write_ctrl | write_start | write_events | write_irq_enable | write_seg_config
                    | write_main_segment | write_main_offset | write_main_columns | write_main_step
                    | write_zoom_segment | write_zoom_offset | write_zoom_columns | write_zoom_step
                    | write_peak | write_stalls;

    // REGISTER WRITE BUS
    // Words 0 to 15 hold every copied register, and each copy decodes the word itself.
    assign cfg_write = write_fire & (write_word[9:4] == 6'd0);
    assign cfg_word = write_word[3:0];
    assign cfg_strobe = axi_wstrb;
    assign cfg_data = axi_wdata[27:0];

    // WRITE CHANNEL
    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            write_ready <= 1'b0;
            bvalid <= 1'b0;
            bresp <= 2'b00;
        end else begin
            write_ready <= ~write_ready & ~bvalid & axi_awvalid & axi_wvalid;
            if (write_fire) begin
                bvalid <= 1'b1;
                bresp <= write_ok ? 2'b00 : 2'b10;
            end else if (axi_bready) begin
                bvalid <= 1'b0;
            end
        end
    end

    assign axi_awready = write_ready;
    assign axi_wready = write_ready;
    assign axi_bvalid = bvalid;
    assign axi_bresp = bresp;

    // CONTROL, START AND CLEAR COMMANDS
    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            cfg_run <= 1'b0;
            cfg_single <= 1'b0;
            main_toggle <= 1'b0;
            zoom_toggle <= 1'b0;
            peak_toggle <= 1'b0;
            stall_toggle <= 1'b0;
            axi_tick <= 1'b0;
        end else begin
            axi_tick <= ~axi_tick;
            if (write_fire && write_ctrl && axi_wstrb[0]) begin
                cfg_run <= axi_wdata[0];
                cfg_single <= axi_wdata[1];
            end
            if (write_fire && write_start && axi_wstrb[0] && axi_wdata[0]) begin
                main_toggle <= ~main_toggle;
            end
            if (write_fire && write_start && axi_wstrb[0] && axi_wdata[1]) begin
                zoom_toggle <= ~zoom_toggle;
            end
            if (write_fire && write_peak) begin
                peak_toggle <= ~peak_toggle;
            end
            if (write_fire && write_stalls) begin
                stall_toggle <= ~stall_toggle;
            end
        end
    end

    // CONFIGURATION REGISTERS
    wire irq_enable_clk;
    wire seg_config_clk;
    wire main_segment_clk;
    wire main_offset_clk;
    wire main_columns_clk;
    wire main_step_clk;
    wire zoom_segment_clk;
    wire zoom_offset_clk;
    wire zoom_columns_clk;
    wire zoom_step_clk;

    hre_clock_gate u_irq_enable_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_irq_enable) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (irq_enable_clk)
    );

    always @(posedge irq_enable_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            irq_enable <= 7'd0;
        end else if (axi_wstrb[0]) begin
            irq_enable <= axi_wdata[6:0];
        end
    end

    hre_clock_gate u_seg_config_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_seg_config) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (seg_config_clk)
    );

    always @(posedge seg_config_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            cfg_seg_log2 <= 3'd0;
            cfg_post <= 12'd0;
        end else begin
            if (axi_wstrb[0]) begin
                cfg_seg_log2 <= axi_wdata[2:0];
            end
            if (axi_wstrb[2]) begin
                cfg_post[7:0] <= axi_wdata[23:16];
            end
            if (axi_wstrb[3]) begin
                cfg_post[11:8] <= axi_wdata[27:24];
            end
        end
    end

    hre_clock_gate u_main_segment_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_main_segment) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (main_segment_clk)
    );

    always @(posedge main_segment_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            main_segment <= 7'd0;
        end else if (axi_wstrb[0]) begin
            main_segment <= axi_wdata[6:0];
        end
    end

    hre_clock_gate u_main_offset_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_main_offset) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (main_offset_clk)
    );

    always @(posedge main_offset_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            main_offset <= 16'd0;
        end else begin
            if (axi_wstrb[0]) begin
                main_offset[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
                main_offset[15:8] <= axi_wdata[15:8];
            end
        end
    end

    hre_clock_gate u_main_columns_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_main_columns) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (main_columns_clk)
    );

    always @(posedge main_columns_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            main_columns <= 12'd0;
        end else begin
            if (axi_wstrb[0]) begin
                main_columns[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
                main_columns[11:8] <= axi_wdata[11:8];
            end
        end
    end

    hre_clock_gate u_main_step_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_main_step) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (main_step_clk)
    );

    always @(posedge main_step_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            main_step <= 12'd0;
        end else begin
            if (axi_wstrb[0]) begin
                main_step[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
                main_step[11:8] <= axi_wdata[11:8];
            end
        end
    end

    hre_clock_gate u_zoom_segment_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_zoom_segment) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (zoom_segment_clk)
    );

    always @(posedge zoom_segment_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            zoom_segment <= 7'd0;
        end else if (axi_wstrb[0]) begin
            zoom_segment <= axi_wdata[6:0];
        end
    end

    hre_clock_gate u_zoom_offset_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_zoom_offset) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (zoom_offset_clk)
    );

    always @(posedge zoom_offset_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            zoom_offset <= 16'd0;
        end else begin
            if (axi_wstrb[0]) begin
                zoom_offset[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
                zoom_offset[15:8] <= axi_wdata[15:8];
            end
        end
    end

    hre_clock_gate u_zoom_columns_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_zoom_columns) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (zoom_columns_clk)
    );

    always @(posedge zoom_columns_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            zoom_columns <= 12'd0;
        end else begin
            if (axi_wstrb[0]) begin
                zoom_columns[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
                zoom_columns[11:8] <= axi_wdata[11:8];
            end
        end
    end

    hre_clock_gate u_zoom_step_gate (
        .clk         (axi_clk),
        .enable      ((write_fire & write_zoom_step) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (zoom_step_clk)
    );

    always @(posedge zoom_step_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            zoom_step <= 12'd0;
        end else begin
            if (axi_wstrb[0]) begin
                zoom_step[7:0] <= axi_wdata[7:0];
            end
            if (axi_wstrb[1]) begin
                zoom_step[11:8] <= axi_wdata[11:8];
            end
        end
    end

    // EVENTS AND INTERRUPT
    wire [6:0] events_clear;
    wire [6:0] events_next;
    wire [6:0] irq_enable_next;

    assign events_clear = (write_fire && write_events && axi_wstrb[0]) ? axi_wdata[6:0] : 7'd0;
    assign events_next = (events & ~events_clear) | held;
    assign irq_enable_next = (write_fire && write_irq_enable && axi_wstrb[0]) ? axi_wdata[6:0] : irq_enable;

    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            events <= 7'd0;
            irq <= 1'b0;
        end else begin
            events <= events_next;
            irq <= |(events_next & irq_enable_next);
        end
    end

    // REVISION
    wire [7:0] revision;

    hre_revision u_revision (
        .rev (revision)
    );

    // READ DECODE
    wire [9:0]  read_word;
    wire        read_fire;
    wire        read_index;
    reg  [31:0] read_value;
    reg         read_ok;

    assign read_word = axi_araddr[11:2];
    assign read_fire = read_ready & axi_arvalid;
    assign read_index = (read_word[9:8] == 2'b10);

    always @(*) begin
        read_value = 32'd0;
        read_ok = 1'b1;
        case (read_word)
            10'd0: read_value = {16'h4852, revision, TAPS[7:0]};
            10'd1: read_value = {30'd0, cfg_single, cfg_run};
            10'd2: read_value = 32'd0;
            10'd3: read_value = {closed_count, 1'b0, open_seg, 4'd0, zoom_busy, main_busy, clearing, recording};
            10'd4: read_value = {25'd0, events};
            10'd5: read_value = {25'd0, irq_enable};
            10'd6: read_value = {4'd0, cfg_post, 13'd0, cfg_seg_log2};
            10'd8: read_value = {25'd0, main_segment};
            10'd9: read_value = {16'd0, main_offset};
            10'd10: read_value = {20'd0, main_columns};
            10'd11: read_value = {20'd0, main_step};
            10'd12: read_value = {25'd0, zoom_segment};
            10'd13: read_value = {16'd0, zoom_offset};
            10'd14: read_value = {20'd0, zoom_columns};
            10'd15: read_value = {20'd0, zoom_step};
            10'd16: read_value = {27'd0, fifo_peak};
            10'd17: read_value = {24'd0, drop_count};
            10'd18: read_value = ras_stalls;
            10'd19: read_value = word_count;
            default: read_ok = read_index;
        endcase
    end

    // READ CHANNEL
    wire index_answer;
    wire rdata_clk;

    assign index_answer = index_wait & index_done;

    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            read_ready <= 1'b0;
            rvalid <= 1'b0;
            index_wait <= 1'b0;
            index_toggle <= 1'b0;
            index_addr <= 8'd0;
        end else begin
            read_ready <= ~read_ready & ~rvalid & ~index_wait & axi_arvalid;
            if (read_fire && read_index) begin
                index_wait <= 1'b1;
                index_toggle <= ~index_toggle;
                index_addr <= read_word[7:0];
            end else if (index_answer) begin
                index_wait <= 1'b0;
            end
            if ((read_fire && !read_index) || index_answer) begin
                rvalid <= 1'b1;
            end else if (axi_rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    hre_clock_gate u_rdata_gate (
        .clk         (axi_clk),
        .enable      ((read_fire & ~read_index) | index_answer | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            rdata <= 32'd0;
            rresp <= 2'b00;
        end else if (index_answer) begin
            rdata <= index_capture;
            rresp <= 2'b00;
        end else begin
            rdata <= read_value;
            rresp <= read_ok ? 2'b00 : 2'b10;
        end
    end

    assign axi_arready = read_ready;
    assign axi_rvalid = rvalid;
    assign axi_rdata = rdata;
    assign axi_rresp = rresp;

    // CORE DOMAIN
    // axi_tick toggles on every axi_clk edge, so equal copies mean that the next core edge is also an axi_clk edge
    wire axi_edge_next;
    wire drop_event;
    wire [6:0] event_pulses;

    assign axi_edge_next = (axi_tick == tick_seen);
    assign drop_event = (drop_count != drop_previous);
    assign event_pulses = {drop_event, ev_zoom_lost, ev_main_lost, ev_zoom_done, ev_main_done, ev_seq_done, ev_seg_closed};

    // Each event is held until exactly one axi_clk edge has taken it into EVENTS
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tick_seen <= 1'b0;
            held <= 7'd0;
            drop_previous <= 8'd0;
            main_copy <= 1'b0;
            zoom_copy <= 1'b0;
            peak_copy <= 1'b0;
            stall_copy <= 1'b0;
        end else begin
            tick_seen <= axi_tick;
            held <= event_pulses | (held & {7{~axi_edge_next}});
            drop_previous <= drop_count;
            main_copy <= main_toggle;
            zoom_copy <= zoom_toggle;
            peak_copy <= peak_toggle;
            stall_copy <= stall_toggle;
        end
    end

    assign start_main = main_toggle ^ main_copy;
    assign start_zoom = zoom_toggle ^ zoom_copy;

    // FIFO PEAK
    wire peak_clear;

    assign peak_clear = peak_toggle ^ peak_copy;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fifo_peak <= 5'd0;
        end else if (peak_clear || (fifo_level > fifo_peak)) begin
            fifo_peak <= fifo_level;
        end
    end

    // RASTER STALL COUNT
    wire stall_clear;
    wire stalls_clk;

    assign stall_clear = stall_toggle ^ stall_copy;

    hre_clock_gate u_stalls_gate (
        .clk         (core_clk),
        .enable      (stall_clear | (ras_stall & ~(&ras_stalls)) | ~core_reset_n),
        .test_enable (test_enable),
        .gated_clk   (stalls_clk)
    );

    always @(posedge stalls_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            ras_stalls <= 32'd0;
        end else if (stall_clear) begin
            ras_stalls <= {31'd0, ras_stall};
        end else begin
            ras_stalls <= ras_stalls + 32'd1;
        end
    end

    // INDEX WINDOW
    wire capture_clk;

    assign idx_req = index_toggle ^ index_copy;
    assign idx_addr = index_addr;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            index_copy <= 1'b0;
            index_done <= 1'b0;
        end else begin
            if (idx_gnt) begin
                index_copy <= index_toggle;
            end
            index_done <= idx_valid | (index_done & ~axi_edge_next);
        end
    end

    hre_clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (idx_valid | ~core_reset_n),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            index_capture <= 32'd0;
        end else begin
            index_capture <= idx_data;
        end
    end

endmodule
