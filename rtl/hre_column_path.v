// Resampler control, four channel resamplers, coefficient table and raster formatter.
module hre_column_path #(
    parameter TAPS = 8
) (
    input         clk,
    input         reset_n,
    input         test_enable,

    // CONFIGURATION
    input         start_main,
    input  [11:0] main_columns,
    input  [11:0] main_step,
    input         start_zoom,
    input  [11:0] zoom_columns,
    input  [11:0] zoom_step,

    // WORDS
    input         in_valid_main,
    input  [31:0] in_data_main,
    input         in_valid_zoom,
    input  [31:0] in_data_zoom,
    output        pop_main,
    output        pop_zoom,

    // EVENTS
    output        done_main,
    output        done_zoom,

    // RASTER PORT
    output        ras_valid,
    input         ras_ready,
    output [63:0] ras_data,
    output        ras_window,
    output        ras_first,
    output        ras_last,
    output        ras_stall
);

    genvar c;

    wire [7:0]         buffer_write_main;
    wire [7:0]         buffer_write_zoom;
    wire [2:0]         buffer_read_main;
    wire [2:0]         buffer_read_zoom;
    wire               shift_main;
    wire               shift_zoom;
    wire               update_main;
    wire               update_zoom;
    wire               restart_main;
    wire               restart_zoom;
    wire               interpolate_main;
    wire               interpolate_zoom;
    wire               evaluate;
    wire               evaluate_zoom;
    wire [3:0]         phase;
    wire [TAPS*10-1:0] coefs;
    wire [TAPS*10-1:0] coef_stage;
    wire               column_main;
    wire               first_main;
    wire               last_main;
    wire               column_zoom;
    wire               first_zoom;
    wire               last_zoom;
    wire               taken_main;
    wire               taken_zoom;
    wire [63:0]        data_main;
    wire [63:0]        data_zoom;

    // CONTROL
    hre_resample_control #(.TAPS(TAPS)) u_control (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_enable       (test_enable),
        .start_main        (start_main),
        .main_columns      (main_columns),
        .main_step         (main_step),
        .start_zoom        (start_zoom),
        .zoom_columns      (zoom_columns),
        .zoom_step         (zoom_step),
        .in_valid_main     (in_valid_main),
        .in_valid_zoom     (in_valid_zoom),
        .pop_main          (pop_main),
        .pop_zoom          (pop_zoom),
        .buffer_write_main (buffer_write_main),
        .buffer_write_zoom (buffer_write_zoom),
        .buffer_read_main  (buffer_read_main),
        .buffer_read_zoom  (buffer_read_zoom),
        .shift_main        (shift_main),
        .shift_zoom        (shift_zoom),
        .update_main       (update_main),
        .update_zoom       (update_zoom),
        .restart_main      (restart_main),
        .restart_zoom      (restart_zoom),
        .interpolate_main  (interpolate_main),
        .interpolate_zoom  (interpolate_zoom),
        .evaluate          (evaluate),
        .evaluate_zoom     (evaluate_zoom),
        .phase             (phase),
        .coefs             (coefs),
        .coef_stage        (coef_stage),
        .column_main       (column_main),
        .first_main        (first_main),
        .last_main         (last_main),
        .column_zoom       (column_zoom),
        .first_zoom        (first_zoom),
        .last_zoom         (last_zoom),
        .taken_main        (taken_main),
        .taken_zoom        (taken_zoom)
    );

    // COEFFICIENT TABLE
    hre_coef_rom #(.TAPS(TAPS)) u_coef (
        .phase (phase[3:0]),
        .coefs (coefs[TAPS*10-1:0])
    );

    // CHANNELS
    generate
        for (c = 0; c < 4; c = c + 1) begin : channel
            hre_resampler #(.TAPS(TAPS)) u_resampler (
                .clk               (clk),
                .test_enable       (test_enable),
                .in_data_main      (in_data_main[8*c+7:8*c]),
                .in_data_zoom      (in_data_zoom[8*c+7:8*c]),
                .buffer_write_main (buffer_write_main),
                .buffer_write_zoom (buffer_write_zoom),
                .buffer_read_main  (buffer_read_main),
                .buffer_read_zoom  (buffer_read_zoom),
                .shift_main        (shift_main),
                .shift_zoom        (shift_zoom),
                .update_main       (update_main),
                .update_zoom       (update_zoom),
                .restart_main      (restart_main),
                .restart_zoom      (restart_zoom),
                .interpolate_main  (interpolate_main),
                .interpolate_zoom  (interpolate_zoom),
                .evaluate          (evaluate),
                .evaluate_zoom     (evaluate_zoom),
                .coefs             (coef_stage),
                .column_main       (data_main[16*c+15:16*c]),
                .column_zoom       (data_zoom[16*c+15:16*c])
            );
        end
    endgenerate

    // RASTER FORMATTER
    hre_raster u_raster (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_enable (test_enable),
        .column_main (column_main),
        .first_main  (first_main),
        .last_main   (last_main),
        .data_main   (data_main),
        .column_zoom (column_zoom),
        .first_zoom  (first_zoom),
        .last_zoom   (last_zoom),
        .data_zoom   (data_zoom),
        .taken_main  (taken_main),
        .taken_zoom  (taken_zoom),
        .done_main   (done_main),
        .done_zoom   (done_zoom),
        .ras_stall   (ras_stall),
        .ras_valid   (ras_valid),
        .ras_ready   (ras_ready),
        .ras_data    (ras_data),
        .ras_window  (ras_window),
        .ras_first   (ras_first),
        .ras_last    (ras_last)
    );

endmodule
