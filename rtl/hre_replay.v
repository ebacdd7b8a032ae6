// Replay controller of one stream, from the index look-up to the read window offered to the scheduler.
module hre_replay #(
    parameter TAPS = 8
) (
    input             clk,
    input             reset_n,
    input             test_enable,

    // STREAM CONFIGURATION
    input             start,
    input      [6:0]  cfg_segment,
    input      [15:0] cfg_offset,
    input      [11:0] cfg_columns,
    input      [11:0] cfg_step,

    // WRITE PACKER STATE
    input      [2:0]  act_seg_log2,
    input             recording,
    input      [6:0]  open_seg,
    input             open_pulse,
    input             close_pulse,
    input      [12:0] claimed,

    // INDEX LOOK-UP
    output reg        lookup_req,
    output reg [7:0]  lookup_addr,
    input             lookup_gnt,
    input             lookup_valid,
    input      [31:0] lookup_data,

    // READ WINDOW
    output            rd0_valid,
    output     [11:0] rd0_addr,
    output     [1:0]  rd0_seq,
    output            rd0_lost,
    output            rd1_valid,
    output     [11:0] rd1_addr,
    output     [1:0]  rd1_seq,
    output            rd1_lost,
    input             gnt0,
    input             gnt1,

    // COLUMN PATH
    input             word_pop,
    input             window_done,
    output            started,
    output reg        busy,
    output reg        lost_pulse
);

    localparam [16:0] LEAD = TAPS / 2 - 1;
    localparam [19:0] TAP_COUNT = TAPS;

    // A step of 0 runs as one sample per column.
    localparam [11:0] STEP_DEFAULT = 12'h010;

    // START
    wire        accept;
    wire [6:0]  segment_mask;
    wire [6:0]  segment_start;
    wire [11:0] columns_start;
    wire [11:0] step_start;

    assign accept = start & ~busy;
    assign started = accept;
    assign segment_mask = ~(7'h7f << act_seg_log2);
    assign segment_start = cfg_segment & segment_mask;
    assign columns_start = (cfg_columns == 12'd0) ? 12'd1 : cfg_columns;
    assign step_start = (cfg_step == 12'd0) ? STEP_DEFAULT : cfg_step;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else if (accept) begin
            busy <= 1'b1;
        end else if (window_done) begin
            busy <= 1'b0;
        end
    end

    // CONFIGURATION COPY
    wire        config_clk;
    reg  [2:0]  seg_log2;
    reg  [6:0]  segment;
    reg  [15:0] offset;
    reg  [11:0] columns;
    reg  [11:0] step;
    reg         interpolate;

    hre_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (accept | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge reset_n) begin
        if (!reset_n) begin
            seg_log2 <= 3'd0;
            segment <= 7'd0;
            lookup_addr <= 8'd0;
            offset <= 16'd0;
            columns <= 12'd0;
            step <= 12'd0;
            interpolate <= 1'b0;
        end else begin
            seg_log2 <= act_seg_log2;
            segment <= segment_start;
            lookup_addr <= {segment_start, 1'b0};
            offset <= cfg_offset;
            columns <= columns_start;
            step <= step_start;
            interpolate <= (step_start[11:4] == 8'd0);
        end
    end

    // INDEX LOOK-UP
    reg         waiting_entry;
    wire        lookup_granted;
    wire        capture;

    assign lookup_granted = lookup_req & lookup_gnt;
    assign capture = waiting_entry & lookup_valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_req <= 1'b0;
            waiting_entry <= 1'b0;
        end else if (accept) begin
            lookup_req <= 1'b1;
            waiting_entry <= 1'b0;
        end else begin
            if (lookup_granted) begin
                lookup_req <= 1'b0;
            end
            if (lookup_granted) begin
                waiting_entry <= 1'b1;
            end else if (lookup_valid) begin
                waiting_entry <= 1'b0;
            end
        end
    end

    // INDEX ENTRY
    wire        entry_clk;
    reg         entry_valid;
    reg         entry_full;
    reg  [11:0] entry_trigger;
    reg  [11:0] entry_last;

    hre_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (capture | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= 1'b0;
            entry_full <= 1'b0;
            entry_trigger <= 12'd0;
            entry_last <= 12'd0;
        end else begin
            entry_valid <= lookup_data[31];
            entry_full <= lookup_data[24];
            entry_trigger <= lookup_data[11:0];
            entry_last <= lookup_data[23:12];
        end
    end

    // READ COUNT
    // Serial multiply of the column count by the step, while the look-up is in progress.
    reg         multiply_load;
    wire        multiply_clk;
    wire        multiply_enable;
    wire        multiply_done;
    reg  [3:0]  multiply_count;
    reg  [11:0] multiplier;
    reg  [23:0] product;

    assign multiply_enable = multiply_load | (multiply_count != 4'd0);
    assign multiply_done = ~multiply_load & (multiply_count == 4'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            multiply_load <= 1'b0;
        end else begin
            multiply_load <= accept;
        end
    end

    hre_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_enable | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (multiply_clk)
    );

    always @(posedge multiply_clk or negedge reset_n) begin
        if (!reset_n) begin
            multiply_count <= 4'd0;
            multiplier <= 12'd0;
            product <= 24'd0;
        end else if (multiply_load) begin
            multiply_count <= 4'd12;
            multiplier <= interpolate ? columns - 12'd1 : columns;
            product <= 24'd0;
        end else begin
            multiply_count <= multiply_count - 4'd1;
            multiplier <= {multiplier[10:0], 1'b0};
            product <= {product[22:0], 1'b0} + (multiplier[11] ? {12'd0, step} : 24'd0);
        end
    end

    // RECORD SETUP
    // Each stage reloads in every setup cycle and settles one cycle after the stage before it.
    reg  [2:0]  setup_count;
    reg         init_pending;
    wire        setting_up;
    wire        init;
    wire        setup_clk;

    assign setting_up = (setup_count != 3'd0);
    assign init = init_pending & ~setting_up & multiply_done;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            setup_count <= 3'd0;
            init_pending <= 1'b0;
        end else if (accept) begin
            setup_count <= 3'd0;
            init_pending <= 1'b0;
        end else if (capture) begin
            setup_count <= 3'd5;
            init_pending <= 1'b1;
        end else begin
            if (setting_up) begin
                setup_count <= setup_count - 3'd1;
            end
            if (init) begin
                init_pending <= 1'b0;
            end
        end
    end

    hre_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (setting_up | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (setup_clk)
    );

    reg  [11:0] length_mask;
    reg  [11:0] base;
    reg  [11:0] trigger_offset;
    reg  [11:0] last_offset;
    reg  [16:0] first_position;
    reg  [11:0] high;
    reg  [12:0] trigger_negated;
    reg  [12:0] low;
    reg  [17:0] to_low;
    reg  [17:0] to_high;
    reg  [11:0] span;
    reg  [15:0] wait_start;
    reg  [11:0] run_start;
    reg  [11:0] first_clamped;

    wire [11:0] mask_now;
    wire        before_low;
    wire        after_high;

    assign mask_now = 12'hfff >> seg_log2;
    assign before_low = ~to_low[17] & (to_low != 18'd0);
    assign after_high = to_high[17];

    always @(posedge setup_clk or negedge reset_n) begin
        if (!reset_n) begin
            length_mask <= 12'd0;
            base <= 12'd0;
            trigger_offset <= 12'd0;
            last_offset <= 12'd0;
            first_position <= 17'd0;
            high <= 12'd0;
            trigger_negated <= 13'd0;
            low <= 13'd0;
            to_low <= 18'd0;
            to_high <= 18'd0;
            span <= 12'd0;
            wait_start <= 16'd0;
            run_start <= 12'd0;
            first_clamped <= 12'd0;
        end else begin
            length_mask <= mask_now;
            base <= {5'd0, segment} << (4'd12 - {1'b0, seg_log2});
            trigger_offset <= entry_trigger & mask_now;
            last_offset <= entry_last & mask_now;
            first_position <= {offset[15], offset} - (interpolate ? LEAD : 17'd0);

            high <= (last_offset - trigger_offset) & length_mask;
            trigger_negated <= 13'd0 - {1'b0, trigger_offset};

            low <= entry_full ? {1'b0, high} - {1'b0, length_mask} : trigger_negated;

            to_low <= {{5{low[12]}}, low} - {first_position[16], first_position};
            to_high <= {6'd0, high} - {first_position[16], first_position};
            span <= high - low[11:0];

            wait_start <= before_low ? to_low[15:0] : 16'd0;
            run_start <= after_high ? 12'd0 : (before_low ? span : to_high[11:0]);
            first_clamped <= before_low ? low[11:0] : (after_high ? high : first_position[11:0]);
        end
    end

    // POSITION GENERATOR
    // Positions run in order, and the ring offset advances only while the position lies inside the record.
    wire        push;
    reg         generating;
    wire        generator_clk;
    reg  [15:0] wait_count;
    reg  [11:0] run_count;
    reg  [11:0] ring_offset;
    reg  [19:0] remaining;
    reg  [1:0]  read_seq;                   // counts on across windows, as the reorder buffer does
    wire        advance;
    reg         slot2_valid;

    assign push = generating & ~slot2_valid;
    assign advance = (wait_count == 16'd0) & (run_count != 12'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            generating <= 1'b0;
        end else if (accept) begin
            generating <= 1'b0;
        end else if (init) begin
            generating <= 1'b1;
        end else if (push & (remaining == 20'd1)) begin
            generating <= 1'b0;
        end
    end

    hre_clock_gate u_generator_gate (
        .clk         (clk),
        .enable      (init | push | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (generator_clk)
    );

    always @(posedge generator_clk or negedge reset_n) begin
        if (!reset_n) begin
            wait_count <= 16'd0;
            run_count <= 12'd0;
            ring_offset <= 12'd0;
            remaining <= 20'd0;
            read_seq <= 2'd0;
        end else if (init) begin
            wait_count <= wait_start;
            run_count <= run_start;
            ring_offset <= (trigger_offset + first_clamped) & length_mask;
            remaining <= product[23:4] + (interpolate ? TAP_COUNT : 20'd0);
        end else begin
            remaining <= remaining - 20'd1;
            read_seq <= read_seq + 2'd1;
            if (wait_count != 16'd0) begin
                wait_count <= wait_count - 16'd1;
            end
            if (advance) begin
                run_count <= run_count - 12'd1;
                ring_offset <= (ring_offset + 12'd1) & length_mask;
            end
        end
    end

    // LOST-WORD RULE
    // The flags are evaluated here and registered, so a read is judged on the claimed count of the cycle before its grant.
    // A claimed count at the segment length needs no check of its own, because every offset then lies below it.
    reg         segment_open;
    reg         tracking;
    reg         overwritten;
    reg         closed;
    reg         geometry_changed;
    reg         sticky;
    wire        segment_match;
    wire        open_now;
    wire        overwritten_now;
    wire        closed_now;
    wire        geometry_now;
    wire        record_lost;
    wire [12:0] claimed_margin;

    assign segment_match = (open_seg == segment);
    assign open_now = recording & (segment_open | open_pulse) & segment_match;
    assign overwritten_now = overwritten | (lookup_granted & open_now) | (tracking & open_pulse & segment_match);
    assign closed_now = closed | (overwritten_now & ((close_pulse & segment_match) | ~recording));
    assign geometry_now = geometry_changed | (act_seg_log2 != seg_log2);
    assign claimed_margin = claimed + 13'd2;
    assign record_lost = ~entry_valid | geometry_now | (overwritten_now & closed_now);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            segment_open <= 1'b0;
        end else if (!recording) begin
            segment_open <= 1'b0;
        end else if (open_pulse) begin
            segment_open <= 1'b1;
        end else if (close_pulse) begin
            segment_open <= 1'b0;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tracking <= 1'b0;
            overwritten <= 1'b0;
            closed <= 1'b0;
            geometry_changed <= 1'b0;
        end else if (accept) begin
            tracking <= 1'b0;
            overwritten <= 1'b0;
            closed <= 1'b0;
            geometry_changed <= 1'b0;
        end else if (busy) begin
            tracking <= tracking | lookup_granted;
            overwritten <= overwritten_now;
            closed <= closed_now;
            geometry_changed <= geometry_now;
        end
    end

    // READ WINDOW
    // Three slots in read order. Slots 0 and 1 are offered, and slot 2 lets the generator run one read ahead.
    reg         slot0_valid;
    reg         slot1_valid;
    reg  [11:0] slot0_offset;
    reg  [11:0] slot1_offset;
    reg  [11:0] slot2_offset;
    reg  [1:0]  slot0_seq;
    reg  [1:0]  slot1_seq;
    reg  [1:0]  slot2_seq;
    reg         slot0_lost;
    reg         slot1_lost;
    wire        slot0_clk;
    wire        slot1_clk;
    wire        slot2_clk;
    wire        slot0_load;
    wire        slot1_load;
    wire        slot2_load;
    wire        lost_slot0;
    wire        lost_slot1;
    wire        lost_slot2;
    wire        lost_next;

    assign lost_slot0 = record_lost | (overwritten_now & ({1'b0, slot0_offset} < claimed_margin));
    assign lost_slot1 = record_lost | (overwritten_now & ({1'b0, slot1_offset} < claimed_margin));
    assign lost_slot2 = record_lost | (overwritten_now & ({1'b0, slot2_offset} < claimed_margin));
    assign lost_next = record_lost | (overwritten_now & ({1'b0, ring_offset} < claimed_margin));

    assign slot0_load = gnt0 | (~slot0_valid & push);
    assign slot1_load = gnt0 | gnt1 | (~slot1_valid & push);
    assign slot2_load = ~slot2_valid & push;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
            slot2_valid <= 1'b0;
        end else if (accept) begin
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
            slot2_valid <= 1'b0;
        end else if (gnt0) begin
            slot0_valid <= slot1_valid | push;
            slot1_valid <= slot2_valid | (slot1_valid & push);
            slot2_valid <= 1'b0;
        end else if (gnt1) begin
            slot1_valid <= slot2_valid | push;
            slot2_valid <= 1'b0;
        end else begin
            slot0_valid <= slot0_valid | push;
            slot1_valid <= slot1_valid | (slot0_valid & push);
            slot2_valid <= slot2_valid | (slot1_valid & push);
        end
    end

    // A read that was passed by its younger neighbour keeps its flag for the one cycle until its grant.
    // The claimed margin of two still covers it, and no younger read is then granted ahead of a lost one.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot0_lost <= 1'b0;
            slot1_lost <= 1'b0;
        end else if (gnt0) begin
            slot0_lost <= slot1_valid ? lost_slot1 : lost_next;
            slot1_lost <= slot2_valid ? lost_slot2 : lost_next;
        end else if (gnt1) begin
            slot1_lost <= slot2_valid ? lost_slot2 : lost_next;
        end else begin
            slot0_lost <= slot0_valid ? lost_slot0 : lost_next;
            slot1_lost <= slot1_valid ? lost_slot1 : lost_next;
        end
    end

    hre_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (slot0_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (slot0_clk)
    );

    hre_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (slot1_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (slot1_clk)
    );

    hre_clock_gate u_slot2_gate (
        .clk         (clk),
        .enable      (slot2_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (slot2_clk)
    );

    always @(posedge slot0_clk or negedge reset_n) begin
        if (!reset_n) begin
            slot0_offset <= 12'd0;
            slot0_seq <= 2'd0;
        end else if (gnt0 & slot1_valid) begin
            slot0_offset <= slot1_offset;
            slot0_seq <= slot1_seq;
        end else begin
            slot0_offset <= ring_offset;
            slot0_seq <= read_seq;
        end
    end

    always @(posedge slot1_clk or negedge reset_n) begin
        if (!reset_n) begin
            slot1_offset <= 12'd0;
            slot1_seq <= 2'd0;
        end else if ((gnt0 | gnt1) & slot2_valid) begin
            slot1_offset <= slot2_offset;
            slot1_seq <= slot2_seq;
        end else begin
            slot1_offset <= ring_offset;
            slot1_seq <= read_seq;
        end
    end

    always @(posedge slot2_clk or negedge reset_n) begin
        if (!reset_n) begin
            slot2_offset <= 12'd0;
            slot2_seq <= 2'd0;
        end else begin
            slot2_offset <= ring_offset;
            slot2_seq <= read_seq;
        end
    end

    // CREDITS
    // The second read is offered only while a credit is left for the oldest as well.
    reg  [3:0]  credits_used;
    wire        granted;
    wire        granted_lost;

    assign granted = gnt0 | gnt1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            credits_used <= 4'd0;
        end else if (granted & ~word_pop) begin
            credits_used <= credits_used + 4'd1;
        end else if (word_pop & ~granted) begin
            credits_used <= credits_used - 4'd1;
        end
    end

    // OFFERED READS
    // The registered flags cannot see a reopen in the grant cycle itself, whose first word takes offset 0.
    // The oldest read at offset 0 or 1 is therefore lost at once then, and no read at those offsets is granted out of order.
    wire        opening;
    wire        slot0_start;
    wire        slot1_start;

    assign opening = tracking & open_pulse & segment_match;
    assign slot0_start = (slot0_offset[11:1] == 11'd0);
    assign slot1_start = (slot1_offset[11:1] == 11'd0);

    assign rd0_valid = slot0_valid & ~credits_used[3];
    assign rd1_valid = slot1_valid & ~credits_used[3] & (credits_used[2:0] != 3'd7) & ~slot0_start & ~slot1_start;
    assign rd0_addr = base | slot0_offset;
    assign rd1_addr = base | slot1_offset;
    assign rd0_seq = slot0_seq;
    assign rd1_seq = slot1_seq;
    assign rd0_lost = slot0_lost | sticky | (opening & slot0_start);
    assign rd1_lost = slot1_lost | slot0_lost | sticky;

    // LOST EVENT
    assign granted_lost = (gnt0 & rd0_lost) | (gnt1 & rd1_lost);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sticky <= 1'b0;
            lost_pulse <= 1'b0;
        end else if (accept) begin
            sticky <= 1'b0;
            lost_pulse <= 1'b0;
        end else begin
            sticky <= sticky | granted_lost;
            lost_pulse <= granted_lost & ~sticky;
        end
    end

endmodule
