// Column positions, word flow and FIR issue for both replay streams.
module hre_resample_control #(
    parameter TAPS = 8
) (
    input                      clk,
    input                      reset_n,
    input                      test_enable,

    // CONFIGURATION
    input                      start_main,
    input  [11:0]              main_columns,
    input  [11:0]              main_step,
    input                      start_zoom,
    input  [11:0]              zoom_columns,
    input  [11:0]              zoom_step,

    // WORDS AND CREDITS
    input                      in_valid_main,
    input                      in_valid_zoom,
    output                     pop_main,
    output                     pop_zoom,

    // RESAMPLER CONTROLS
    output [7:0]               buffer_write_main,
    output [7:0]               buffer_write_zoom,
    output [2:0]               buffer_read_main,
    output [2:0]               buffer_read_zoom,
    output                     shift_main,
    output                     shift_zoom,
    output                     update_main,
    output                     update_zoom,
    output                     restart_main,
    output                     restart_zoom,
    output                     interpolate_main,
    output                     interpolate_zoom,
    output                     evaluate,
    output                     evaluate_zoom,

    // COEFFICIENTS
    output [3:0]               phase,
    input  [TAPS*10-1:0]       coefs,
    output reg [TAPS*10-1:0]   coef_stage,

    // RASTER
    output                     column_main,
    output                     first_main,
    output                     last_main,
    output                     column_zoom,
    output                     first_zoom,
    output                     last_zoom,
    input                      taken_main,
    input                      taken_zoom
);

    localparam FIR_STAGES = 4;

    genvar s;

    // STREAM VECTORS, BIT 0 MAIN AND BIT 1 ZOOM
    wire [1:0]  start;
    wire [23:0] columns;
    wire [23:0] step;
    wire [1:0]  in_valid;
    wire [1:0]  taken;
    wire [1:0]  request;
    wire [1:0]  issue;
    wire [1:0]  decimate_pop;
    wire [1:0]  decimate_open;
    wire [1:0]  shift;
    wire [1:0]  interpolate;
    wire [7:0]  frac;
    wire [1:0]  first_pending;
    wire [1:0]  last_pending;
    wire [15:0] buffer_write;
    wire [5:0]  buffer_read;
    wire [1:0]  decimate_done;
    wire [1:0]  decimate_first;
    wire [1:0]  decimate_last;
    wire [1:0]  pop_flag;

    assign start = {start_zoom, start_main};
    assign columns = {zoom_columns, main_columns};
    assign step = {zoom_step, main_step};
    assign in_valid = {in_valid_zoom, in_valid_main};
    assign taken = {taken_zoom, taken_main};

    generate
        for (s = 0; s < 2; s = s + 1) begin : stream
            wire [11:0] columns_in = columns[12*s+11:12*s];
            wire [11:0] step_in = step[12*s+11:12*s];
            wire [11:0] step_start = (step_in == 12'd0) ? 12'h010 : step_in;

            reg        interpolate_mode;
            reg [7:0]  step_whole;
            reg [3:0]  step_frac;
            reg [11:0] columns_left;
            reg        first_column;
            reg [3:0]  frac_position;
            reg [3:0]  need;               // words to shift before the next column
            reg        in_column;
            reg [8:0]  remaining;          // words left in the open column
            reg [2:0]  held;               // columns started and not yet taken by the raster
            reg        input_full;
            reg [2:0]  write_pointer;
            reg [2:0]  read_pointer;
            reg [3:0]  count;
            reg        pop_q;
            reg        done_q;
            reg        done_first;
            reg        done_last;

            wire [4:0] frac_sum = {1'b0, frac_position} + {1'b0, step_frac};
            wire       active = (columns_left != 12'd0);
            wire       has_word = (count != 4'd0);
            wire       credit = !held[2];
            wire [8:0] length = {1'b0, step_whole} + {8'd0, frac_sum[4]};
            wire       column_end = in_column ? (remaining == 9'd1) : (length == 9'd1);
            wire       decimate_take = !interpolate_mode && active && has_word && (in_column || credit);
            wire       decimate_start = decimate_take && !in_column;
            wire       decimate_close = decimate_take && column_end;
            wire       line_shift = interpolate_mode && active && has_word && (need != 4'd0);
            wire       column_issue = issue[s];
            wire       column_advance = decimate_close || column_issue;
            wire       opened = decimate_start || column_issue;
            wire       word_pop = decimate_take || line_shift;

            assign request[s] = interpolate_mode && active && (need == 4'd0) && credit;
            assign decimate_pop[s] = decimate_take;
            assign decimate_open[s] = decimate_start;
            assign shift[s] = line_shift;
            assign interpolate[s] = interpolate_mode;
            assign frac[4*s+3:4*s] = frac_position;
            assign first_pending[s] = first_column;
            assign last_pending[s] = (columns_left == 12'd1);
            assign buffer_write[8*s+7:8*s] = input_full ? (8'd1 << write_pointer) : 8'd0;
            assign buffer_read[3*s+2:3*s] = read_pointer;
            assign decimate_done[s] = done_q;
            assign decimate_first[s] = done_first;
            assign decimate_last[s] = done_last;
            assign pop_flag[s] = pop_q;

            // WINDOW STATE
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    interpolate_mode <= 1'b0;
                    step_whole <= 8'd0;
                    step_frac <= 4'd0;
                    columns_left <= 12'd0;
                    first_column <= 1'b0;
                    frac_position <= 4'd0;
                    need <= 4'd0;
                    in_column <= 1'b0;
                    remaining <= 9'd0;
                end else if (start[s]) begin
                    interpolate_mode <= (step_start[11:4] == 8'd0);
                    step_whole <= step_start[11:4];
                    step_frac <= step_start[3:0];
                    columns_left <= (columns_in == 12'd0) ? 12'd1 : columns_in;
                    first_column <= 1'b1;
                    frac_position <= 4'd0;
                    need <= TAPS;
                    in_column <= 1'b0;
                    remaining <= 9'd0;
                end else begin
                    if (column_advance) begin
                        columns_left <= columns_left - 12'd1;
                        first_column <= 1'b0;
                        frac_position <= frac_sum[3:0];
                    end

                    if (decimate_take) begin
                        in_column <= !column_end;
                        remaining <= in_column ? remaining - 9'd1 : length - 9'd1;
                    end

                    if (line_shift) begin
                        need <= need - 4'd1;
                    end else if (column_issue) begin
                        need <= {3'd0, frac_sum[4]};
                    end
                end
            end

            // ELASTIC BUFFER POINTERS
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    input_full <= 1'b0;
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    count <= 4'd0;
                    pop_q <= 1'b0;
                end else begin
                    input_full <= in_valid[s];
                    write_pointer <= write_pointer + {2'd0, input_full};
                    read_pointer <= read_pointer + {2'd0, word_pop};
                    count <= count + {3'd0, input_full} - {3'd0, word_pop};
                    pop_q <= word_pop;
                end
            end

            // COLUMN CREDITS
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    held <= 3'd0;
                end else begin
                    held <= held + {2'd0, opened} - {2'd0, taken[s]};
                end
            end

            // DECIMATED COLUMN COMPLETE
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    done_q <= 1'b0;
                    done_first <= 1'b0;
                    done_last <= 1'b0;
                end else begin
                    done_q <= decimate_close;
                    done_first <= first_column;
                    done_last <= (columns_left == 12'd1);
                end
            end
        end
    endgenerate

    // FIR ISSUE, STREAMS TAKE TURNS
    reg fir_last_zoom;

    assign issue[0] = request[0] && (!request[1] || fir_last_zoom);
    assign issue[1] = request[1] && (!request[0] || !fir_last_zoom);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fir_last_zoom <= 1'b1;
        end else if (issue != 2'b00) begin
            fir_last_zoom <= issue[1];
        end
    end

    assign evaluate = issue[0] || issue[1];
    assign evaluate_zoom = issue[1];
    assign phase = issue[1] ? frac[7:4] : frac[3:0];

    // COEFFICIENT REGISTER
    wire coef_clk;

    hre_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      (evaluate),
        .test_enable (test_enable),
        .gated_clk   (coef_clk)
    );

    always @(posedge coef_clk) begin
        coef_stage <= coefs;
    end

    // FIR PIPELINE TAGS
    reg [FIR_STAGES-1:0] fir_valid;
    reg [FIR_STAGES-1:0] fir_zoom;
    reg [FIR_STAGES-1:0] fir_first;
    reg [FIR_STAGES-1:0] fir_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fir_valid <= {FIR_STAGES{1'b0}};
            fir_zoom <= {FIR_STAGES{1'b0}};
            fir_first <= {FIR_STAGES{1'b0}};
            fir_last <= {FIR_STAGES{1'b0}};
        end else begin
            fir_valid <= {fir_valid[FIR_STAGES-2:0], evaluate};
            fir_zoom <= {fir_zoom[FIR_STAGES-2:0], issue[1]};
            fir_first <= {fir_first[FIR_STAGES-2:0], issue[1] ? first_pending[1] : first_pending[0]};
            fir_last <= {fir_last[FIR_STAGES-2:0], issue[1] ? last_pending[1] : last_pending[0]};
        end
    end

    wire fir_out_main = fir_valid[FIR_STAGES-1] && !fir_zoom[FIR_STAGES-1];
    wire fir_out_zoom = fir_valid[FIR_STAGES-1] && fir_zoom[FIR_STAGES-1];

    // OUTPUTS
    assign pop_main = pop_flag[0];
    assign pop_zoom = pop_flag[1];
    assign buffer_write_main = buffer_write[7:0];
    assign buffer_write_zoom = buffer_write[15:8];
    assign buffer_read_main = buffer_read[2:0];
    assign buffer_read_zoom = buffer_read[5:3];
    assign shift_main = shift[0];
    assign shift_zoom = shift[1];
    assign update_main = decimate_pop[0];
    assign update_zoom = decimate_pop[1];
    assign restart_main = decimate_open[0];
    assign restart_zoom = decimate_open[1];
    assign interpolate_main = interpolate[0];
    assign interpolate_zoom = interpolate[1];

    assign column_main = decimate_done[0] || fir_out_main;
    assign first_main = decimate_done[0] ? decimate_first[0] : fir_first[FIR_STAGES-1];
    assign last_main = decimate_done[0] ? decimate_last[0] : fir_last[FIR_STAGES-1];
    assign column_zoom = decimate_done[1] || fir_out_zoom;
    assign first_zoom = decimate_done[1] ? decimate_first[1] : fir_first[FIR_STAGES-1];
    assign last_zoom = decimate_done[1] ? decimate_last[1] : fir_last[FIR_STAGES-1];

endmodule
