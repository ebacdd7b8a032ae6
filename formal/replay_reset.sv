module replay_reset #(
    parameter TAPS = 10
) (
    input         reset_n_next,
    input         start_next,
    input  [6:0]  cfg_segment_next,
    input  [15:0] cfg_offset_next,
    input  [11:0] cfg_columns_next,
    input  [11:0] cfg_step_next,
    input  [2:0]  act_seg_log2_next,
    input         recording_next,
    input  [6:0]  open_seg_next,
    input         open_pulse_next,
    input         close_pulse_next,
    input  [12:0] claimed_next,
    input         lookup_gnt_next,
    input         lookup_valid_next,
    input  [31:0] lookup_data_next,
    input         gnt0_next,
    input         gnt1_next,
    input         word_pop_next,
    input         window_done_next
);

    // CLOCK
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    // INPUTS
    // Every input comes from a core_clk register and changes just after a rising edge. The reset changes at the
    // falling edge instead, so that no flop sees its reset release at the same step as its clock. The run starts in
    // reset.
    reg        reset_n = 1'b0;
    reg        start;
    reg [6:0]  cfg_segment;
    reg [15:0] cfg_offset;
    reg [11:0] cfg_columns;
    reg [11:0] cfg_step;
    reg [2:0]  act_seg_log2;
    reg        recording;
    reg [6:0]  open_seg;
    reg        open_pulse;
    reg        close_pulse;
    reg [12:0] claimed;
    reg        lookup_gnt;
    reg        lookup_valid;
    reg [31:0] lookup_data;
    reg        gnt0;
    reg        gnt1;
    reg        word_pop;
    reg        window_done;

    always @(negedge clk) begin
        reset_n <= reset_n_next;
    end

    always @(posedge clk) begin
        start <= start_next;
        cfg_segment <= cfg_segment_next;
        cfg_offset <= cfg_offset_next;
        cfg_columns <= cfg_columns_next;
        cfg_step <= cfg_step_next;
        act_seg_log2 <= act_seg_log2_next;
        recording <= recording_next;
        open_seg <= open_seg_next;
        open_pulse <= open_pulse_next;
        close_pulse <= close_pulse_next;
        claimed <= claimed_next;
        lookup_gnt <= lookup_gnt_next;
        lookup_valid <= lookup_valid_next;
        lookup_data <= lookup_data_next;
        gnt0 <= gnt0_next;
        gnt1 <= gnt1_next;
        word_pop <= word_pop_next;
        window_done <= window_done_next;
    end

    // RESET LENGTH
    reg [3:0] reset_cycles = 4'd0;          // rising edges with reset_n low, up to 8

    always @(posedge clk) begin
        if (reset_n) begin
            reset_cycles <= 4'd0;
        end else if (reset_cycles != 4'd8) begin
            reset_cycles <= reset_cycles + 4'd1;
        end
    end

    // core_rst_n is held low for at least 8 core cycles, and the synchroniser keeps that length
    always @* begin
        if (!reset_n && reset_cycles < 4'd8) begin
            reset_minimum: assume (!reset_n_next);
        end
    end

    // FROZEN AND MUTANT CONTROLLERS
    wire        frozen_lookup_req;
    wire [7:0]  frozen_lookup_addr;
    wire        frozen_rd0_valid;
    wire [11:0] frozen_rd0_addr;
    wire [1:0]  frozen_rd0_seq;
    wire        frozen_rd0_lost;
    wire        frozen_rd1_valid;
    wire [11:0] frozen_rd1_addr;
    wire [1:0]  frozen_rd1_seq;
    wire        frozen_rd1_lost;
    wire        frozen_started;
    wire        frozen_busy;
    wire        frozen_lost_pulse;

    wire        mutant_lookup_req;
    wire [7:0]  mutant_lookup_addr;
    wire        mutant_rd0_valid;
    wire [11:0] mutant_rd0_addr;
    wire [1:0]  mutant_rd0_seq;
    wire        mutant_rd0_lost;
    wire        mutant_rd1_valid;
    wire [11:0] mutant_rd1_addr;
    wire [1:0]  mutant_rd1_seq;
    wire        mutant_rd1_lost;
    wire        mutant_started;
    wire        mutant_busy;
    wire        mutant_lost_pulse;

    hre_replay #(.TAPS(TAPS)) u_frozen (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_enable  (1'b0),
        .start        (start),
        .cfg_segment  (cfg_segment),
        .cfg_offset   (cfg_offset),
        .cfg_columns  (cfg_columns),
        .cfg_step     (cfg_step),
        .act_seg_log2 (act_seg_log2),
        .recording    (recording),
        .open_seg     (open_seg),
        .open_pulse   (open_pulse),
        .close_pulse  (close_pulse),
        .claimed      (claimed),
        .lookup_req   (frozen_lookup_req),
        .lookup_addr  (frozen_lookup_addr),
        .lookup_gnt   (lookup_gnt),
        .lookup_valid (lookup_valid),
        .lookup_data  (lookup_data),
        .rd0_valid    (frozen_rd0_valid),
        .rd0_addr     (frozen_rd0_addr),
        .rd0_seq      (frozen_rd0_seq),
        .rd0_lost     (frozen_rd0_lost),
        .rd1_valid    (frozen_rd1_valid),
        .rd1_addr     (frozen_rd1_addr),
        .rd1_seq      (frozen_rd1_seq),
        .rd1_lost     (frozen_rd1_lost),
        .gnt0         (gnt0),
        .gnt1         (gnt1),
        .word_pop     (word_pop),
        .window_done  (window_done),
        .started      (frozen_started),
        .busy         (frozen_busy),
        .lost_pulse   (frozen_lost_pulse)
    );

    hre_replay_mutant #(.TAPS(TAPS)) u_mutant (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_enable  (1'b0),
        .start        (start),
        .cfg_segment  (cfg_segment),
        .cfg_offset   (cfg_offset),
        .cfg_columns  (cfg_columns),
        .cfg_step     (cfg_step),
        .act_seg_log2 (act_seg_log2),
        .recording    (recording),
        .open_seg     (open_seg),
        .open_pulse   (open_pulse),
        .close_pulse  (close_pulse),
        .claimed      (claimed),
        .lookup_req   (mutant_lookup_req),
        .lookup_addr  (mutant_lookup_addr),
        .lookup_gnt   (lookup_gnt),
        .lookup_valid (lookup_valid),
        .lookup_data  (lookup_data),
        .rd0_valid    (mutant_rd0_valid),
        .rd0_addr     (mutant_rd0_addr),
        .rd0_seq      (mutant_rd0_seq),
        .rd0_lost     (mutant_rd0_lost),
        .rd1_valid    (mutant_rd1_valid),
        .rd1_addr     (mutant_rd1_addr),
        .rd1_seq      (mutant_rd1_seq),
        .rd1_lost     (mutant_rd1_lost),
        .gnt0         (gnt0),
        .gnt1         (gnt1),
        .word_pop     (word_pop),
        .window_done  (window_done),
        .started      (mutant_started),
        .busy         (mutant_busy),
        .lost_pulse   (mutant_lost_pulse)
    );

    // REGISTERS INSIDE
    // These wires have no driver here. The proof script connects them to the registers of both flattened
    // controllers, grouped by section of the controller, since the Verilog reader takes no hierarchical names.
    wire [8:0]   frozen_control;
    wire [8:0]   mutant_control;
    wire [58:0]  frozen_config;
    wire [58:0]  mutant_config;
    wire [25:0]  frozen_entry;
    wire [25:0]  mutant_entry;
    wire [190:0] frozen_setup;
    wire [190:0] mutant_setup;
    wire [61:0]  frozen_generator;
    wire [61:0]  mutant_generator;
    wire [6:0]   frozen_lost;
    wire [6:0]   mutant_lost;
    wire [50:0]  frozen_window;
    wire [50:0]  mutant_window;
    wire [3:0]   frozen_count;
    wire [3:0]   mutant_count;
    wire [11:0]  frozen_multiplier;
    wire [11:0]  mutant_multiplier;
    wire [23:0]  frozen_product;
    wire [23:0]  mutant_product;

    // Bits of frozen_control
    wire frozen_multiply_load = frozen_control[7];
    wire frozen_lookup_req_reg = frozen_control[6];
    wire frozen_waiting_entry = frozen_control[5];
    wire frozen_init_pending = frozen_control[1];

    // INVARIANTS
    // After each reset the mutant's count may run down from any value. Until the next load the frozen count,
    // multiplier and product stay zero and no index entry is awaited, so nothing reads the count.
    always @* begin
        same_control: assert (frozen_control == mutant_control);
        same_config: assert (frozen_config == mutant_config);
        same_entry: assert (frozen_entry == mutant_entry);
        same_setup: assert (frozen_setup == mutant_setup);
        same_generator: assert (frozen_generator == mutant_generator);
        same_lost: assert (frozen_lost == mutant_lost);
        same_window: assert (frozen_window == mutant_window);
        same_multiplier: assert (frozen_multiplier == mutant_multiplier);
        same_product: assert (frozen_product == mutant_product);
        if (frozen_count != mutant_count) begin
            count_apart_idle: assert (frozen_count == 4'd0 && frozen_multiplier == 12'd0 && frozen_product == 24'd0);
            count_apart_no_entry: assert (!frozen_waiting_entry && !frozen_init_pending
                                          && (!frozen_lookup_req_reg || frozen_multiply_load));
        end
    end

    // REACHED CASES
    // A start while the mutant's count still runs down from its value before the reset, and a read after it
    reg apart_since_reset = 1'b0;

    always @($global_clock) begin
        apart_since_reset <= reset_n && (apart_since_reset || frozen_count != mutant_count);
    end

    always @* begin
        start_count_apart: cover (reset_n && frozen_count != mutant_count && frozen_lookup_req);
        read_after_apart: cover (apart_since_reset && frozen_rd0_valid);
    end

    // EQUAL OUTPUTS
    always @* begin
        same_lookup_req: assert (frozen_lookup_req == mutant_lookup_req);
        same_lookup_addr: assert (frozen_lookup_addr == mutant_lookup_addr);
        same_rd0_valid: assert (frozen_rd0_valid == mutant_rd0_valid);
        same_rd0_addr: assert (frozen_rd0_addr == mutant_rd0_addr);
        same_rd0_seq: assert (frozen_rd0_seq == mutant_rd0_seq);
        same_rd0_lost: assert (frozen_rd0_lost == mutant_rd0_lost);
        same_rd1_valid: assert (frozen_rd1_valid == mutant_rd1_valid);
        same_rd1_addr: assert (frozen_rd1_addr == mutant_rd1_addr);
        same_rd1_seq: assert (frozen_rd1_seq == mutant_rd1_seq);
        same_rd1_lost: assert (frozen_rd1_lost == mutant_rd1_lost);
        same_started: assert (frozen_started == mutant_started);
        same_busy: assert (frozen_busy == mutant_busy);
        same_lost_pulse: assert (frozen_lost_pulse == mutant_lost_pulse);
    end

endmodule

// CLOCK GATE CELL
// Latch open while CLK is low, ANDed with CLK, as the cell's Liberty function describes.
module sky130_fd_sc_hd__sdlclkp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
