// Write packer that gives each word its ring address, runs the segment sequence and writes the index.
module hre_write_packer (
    input         clk,
    input         reset_n,
    input         block_n,
    input         test_enable,
    input         head_valid,
    input  [32:0] head_data,
    output        pop,
    input         cfg_run,
    input         cfg_single,
    input  [2:0]  cfg_seg_log2,
    input  [11:0] cfg_post,
    output reg        wr_valid,
    output reg [11:0] wr_addr,
    output reg [31:0] wr_data,
    output reg        idx_req,
    output reg [7:0]  idx_addr,
    output reg [31:0] idx_wdata,
    output reg        recording,
    output reg        clearing,
    output reg [2:0]  act_seg_log2,
    output reg [6:0]  open_seg,
    output reg        open_pulse,
    output reg        close_pulse,
    output reg [12:0] claimed,
    output reg [15:0] closed_count,
    output reg [31:0] word_count,
    output reg        ev_seg_closed,
    output reg        ev_seq_done
);

    // STATE
    reg        run_previous;
    reg        active;
    reg        opened;
    reg        word1_pending;
    reg        stop_pending;
    reg [11:0] act_post;
    reg [11:0] write_addr;
    reg [6:0]  work_seg;
    reg        triggered;
    reg        seg_empty;
    reg        wrapped;
    reg [11:0] post_left;
    reg [11:0] trig_addr;
    reg [31:0] trig_stamp;

    // SEGMENT GEOMETRY
    wire [11:0] length_mask;
    wire [6:0]  seg_mask;
    wire [11:0] cfg_length_mask;
    wire [11:0] next_addr;
    wire [11:0] next_base;
    wire [12:0] seg_length;
    wire        at_end;
    wire        last_seg;

    assign length_mask = 12'hFFF >> act_seg_log2;
    assign seg_mask = ~(7'h7F << act_seg_log2);
    assign cfg_length_mask = 12'hFFF >> cfg_seg_log2;
    assign next_addr = (write_addr & ~length_mask) | ((write_addr + 12'd1) & length_mask);
    assign next_base = (write_addr | length_mask) + 12'd1;
    assign seg_length = {1'b0, length_mask} + 13'd1;
    assign at_end = ((write_addr & length_mask) == length_mask);
    assign last_seg = (work_seg == seg_mask);

    // WORD DECISIONS
    wire run_start;
    wire clear_done;
    wire take;
    wire trig_now;
    wire close_now;
    wire seq_stop;
    wire full;
    wire abandon;
    wire [11:0] entry_trig_addr;
    wire [31:0] entry_word0;

    assign pop = head_valid & block_n;
    assign run_start = cfg_run & ~run_previous & ~word1_pending;
    assign clear_done = clearing & ~run_start & (idx_addr == 8'd254);
    assign take = pop & active & cfg_run;
    assign trig_now = take & ~triggered & head_data[32];

    // A trigger on the first word of a segment with POST 0 closes one word later, so closes are two cycles apart
    assign close_now = (trig_now & (act_post == 12'd0) & ~seg_empty) | (take & triggered & (post_left == 12'd1));
    assign seq_stop = close_now & last_seg & cfg_single;

    // A segment left open by RUN 0 may have overwritten part of an older record, so its entry is cleared
    assign abandon = run_previous & ~cfg_run & active & ~seg_empty;
    assign full = wrapped | at_end;
    assign entry_trig_addr = trig_now ? write_addr : trig_addr;
    assign entry_word0 = {1'b1, 6'd0, full, write_addr, entry_trig_addr};

    // CONTROL
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            run_previous <= 1'b0;
            clearing <= 1'b1;
            active <= 1'b0;
            opened <= 1'b0;
            recording <= 1'b0;
            open_seg <= 7'd0;
            open_pulse <= 1'b0;
            close_pulse <= 1'b0;
            wr_valid <= 1'b0;
            idx_req <= 1'b0;
            word1_pending <= 1'b0;
            stop_pending <= 1'b0;
            ev_seg_closed <= 1'b0;
            ev_seq_done <= 1'b0;
        end else begin
            if (!word1_pending || !cfg_run) begin
                run_previous <= cfg_run;
            end

            // A clearing runs to its end whatever RUN does, and a core reset starts one, so that no entry of an
            // earlier recording or of the time before the reset stays valid
            if (run_start) begin
                clearing <= 1'b1;
                active <= 1'b0;
            end else if (clear_done) begin
                clearing <= 1'b0;
                active <= cfg_run;
            end else if (!cfg_run || seq_stop) begin
                active <= 1'b0;
            end

            opened <= (clear_done & cfg_run) | (close_now & ~seq_stop);
            recording <= active;
            open_seg <= work_seg;
            open_pulse <= opened;
            close_pulse <= close_now;
            wr_valid <= take;

            idx_req <= run_start | (clearing & ~clear_done) | close_now | word1_pending | abandon;
            word1_pending <= close_now;
            if (seq_stop) begin
                stop_pending <= 1'b1;
            end else if (word1_pending) begin
                stop_pending <= 1'b0;
            end
            ev_seg_closed <= word1_pending;
            ev_seq_done <= word1_pending & stop_pending;
        end
    end

    // ACTIVE CONFIGURATION
    wire config_clk;

    hre_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (run_start | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge reset_n) begin
        if (!reset_n) begin
            act_seg_log2 <= 3'd0;
            act_post <= 12'd0;
        end else begin
            act_seg_log2 <= cfg_seg_log2;
            if (cfg_post > cfg_length_mask) begin
                act_post <= cfg_length_mask;
            end else begin
                act_post <= cfg_post;
            end
        end
    end

    // SEGMENT POSITION
    wire position_clk;

    hre_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (take | clear_done | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_addr <= 12'd0;
            work_seg <= 7'd0;
            triggered <= 1'b0;
            seg_empty <= 1'b1;
            wrapped <= 1'b0;
            post_left <= 12'd0;
        end else if (clear_done) begin
            write_addr <= 12'd0;
            work_seg <= 7'd0;
            triggered <= 1'b0;
            seg_empty <= 1'b1;
            wrapped <= 1'b0;
        end else if (seq_stop) begin
            triggered <= 1'b0;
        end else if (close_now) begin
            write_addr <= next_base;
            work_seg <= (work_seg + 7'd1) & seg_mask;
            triggered <= 1'b0;
            seg_empty <= 1'b1;
            wrapped <= 1'b0;
        end else begin
            write_addr <= next_addr;
            seg_empty <= 1'b0;
            wrapped <= wrapped | at_end;
            if (trig_now) begin
                triggered <= 1'b1;
                if (act_post == 12'd0) begin
                    post_left <= 12'd1;
                end else begin
                    post_left <= act_post;
                end
            end else if (triggered) begin
                post_left <= post_left - 12'd1;
            end
        end
    end

    // TRIGGER WORD
    wire trigger_clk;

    hre_clock_gate u_trigger_gate (
        .clk         (clk),
        .enable      (trig_now | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (trigger_clk)
    );

    always @(posedge trigger_clk or negedge reset_n) begin
        if (!reset_n) begin
            trig_addr <= 12'd0;
            trig_stamp <= 32'd0;
        end else begin
            trig_addr <= write_addr;
            trig_stamp <= word_count;
        end
    end

    // NEW WRITE
    wire write_clk;

    hre_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (take | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge reset_n) begin
        if (!reset_n) begin
            wr_addr <= 12'd0;
        end else begin
            wr_addr <= write_addr;
        end
    end

    always @(posedge write_clk) begin
        wr_data <= head_data[31:0];
    end

    // INDEX WRITES
    wire index_clk;

    hre_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (run_start | clearing | close_now | word1_pending | abandon | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (index_clk)
    );

    always @(posedge index_clk or negedge reset_n) begin
        if (!reset_n) begin
            idx_addr <= 8'd0;
        end else if (run_start) begin
            idx_addr <= 8'd0;
        end else if (close_now | abandon) begin
            idx_addr <= {work_seg, 1'b0};
        end else if (word1_pending) begin
            idx_addr <= {idx_addr[7:1], 1'b1};
        end else if (clearing & idx_req & ~clear_done) begin
            idx_addr <= idx_addr + 8'd2;
        end
    end

    always @(posedge index_clk) begin
        if (close_now) begin
            idx_wdata <= entry_word0;
        end else if (word1_pending) begin
            idx_wdata <= trig_stamp;
        end else begin
            idx_wdata <= 32'd0;
        end
    end

    // COUNTERS
    wire count_clk;
    wire claimed_clk;
    wire closed_clk;

    hre_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (take | run_start | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge reset_n) begin
        if (!reset_n) begin
            word_count <= 32'd0;
        end else if (run_start) begin
            word_count <= 32'd0;
        end else begin
            word_count <= word_count + 32'd1;
        end
    end

    hre_clock_gate u_claimed_gate (
        .clk         (clk),
        .enable      (take | opened | (recording & ~active) | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (claimed_clk)
    );

    always @(posedge claimed_clk or negedge reset_n) begin
        if (!reset_n) begin
            claimed <= 13'd0;
        end else if (!active) begin
            claimed <= 13'd0;
        end else if (opened) begin
            claimed <= {12'd0, take};
        end else if (take && (claimed != seg_length)) begin
            claimed <= claimed + 13'd1;
        end
    end

    hre_clock_gate u_closed_gate (
        .clk         (clk),
        .enable      (run_start | word1_pending | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (closed_clk)
    );

    always @(posedge closed_clk or negedge reset_n) begin
        if (!reset_n) begin
            closed_count <= 16'd0;
        end else if (run_start) begin
            closed_count <= 16'd0;
        end else begin
            closed_count <= closed_count + 16'd1;
        end
    end

endmodule
