// One channel of both replay streams with its shared FIR.
module hre_resampler #(
    parameter TAPS = 8
) (
    input                 clk,
    input                 test_enable,

    // WORDS
    input  [7:0]          in_data_main,
    input  [7:0]          in_data_zoom,

    // CONTROLS
    input  [7:0]          buffer_write_main,
    input  [7:0]          buffer_write_zoom,
    input  [2:0]          buffer_read_main,
    input  [2:0]          buffer_read_zoom,
    input                 shift_main,
    input                 shift_zoom,
    input                 update_main,
    input                 update_zoom,
    input                 restart_main,
    input                 restart_zoom,
    input                 interpolate_main,
    input                 interpolate_zoom,
    input                 evaluate,
    input                 evaluate_zoom,
    input  [TAPS*10-1:0]  coefs,

    // COLUMNS
    output [15:0]         column_main,
    output [15:0]         column_zoom
);

    localparam SUM_WIDTH = 21;

    genvar s;
    genvar e;
    genvar t;

    wire [15:0]       in_data;
    wire [15:0]       buffer_write;
    wire [5:0]        buffer_read;
    wire [1:0]        shift;
    wire [1:0]        update;
    wire [1:0]        restart;
    wire [1:0]        interpolate;
    wire [TAPS*16-1:0] line;
    wire [31:0]       column;

    reg  [7:0]        fir_out;

    assign in_data = {in_data_zoom, in_data_main};
    assign buffer_write = {buffer_write_zoom, buffer_write_main};
    assign buffer_read = {buffer_read_zoom, buffer_read_main};
    assign shift = {shift_zoom, shift_main};
    assign update = {update_zoom, update_main};
    assign restart = {restart_zoom, restart_main};
    assign interpolate = {interpolate_zoom, interpolate_main};

    generate
        for (s = 0; s < 2; s = s + 1) begin : stream

            // INPUT REGISTER
            // It loads in every cycle, since the valid bit arrives late from the gather. The control knows which loads are words.
            reg  [7:0] input_word;

            always @(posedge clk) begin
                input_word <= in_data[8*s+7:8*s];
            end

            // ELASTIC BUFFER
            wire [63:0] entries;

            for (e = 0; e < 8; e = e + 1) begin : entry
                wire       entry_clk;
                reg  [7:0] word;

                hre_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (buffer_write[8*s+e]),
                    .test_enable (test_enable),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    word <= input_word;
                end

                assign entries[8*e+7:8*e] = word;
            end

            wire [7:0] head = entries[8*buffer_read[3*s+2:3*s] +: 8];

            // DELAY LINE, TAP TAPS-1 NEWEST
            wire              line_clk;
            reg  [TAPS*8-1:0] samples;

            hre_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (shift[s]),
                .test_enable (test_enable),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                samples <= {head, samples[TAPS*8-1:8]};
            end

            assign line[TAPS*8*s+TAPS*8-1:TAPS*8*s] = samples;

            // MINIMUM AND MAXIMUM
            wire       extreme_clk;
            reg  [7:0] minimum;
            reg  [7:0] maximum;

            hre_clock_gate u_extreme_gate (
                .clk         (clk),
                .enable      (update[s]),
                .test_enable (test_enable),
                .gated_clk   (extreme_clk)
            );

            wire below = $signed(head) < $signed(minimum);
            wire above = $signed(head) > $signed(maximum);

            always @(posedge extreme_clk) begin
                minimum <= (restart[s] || below) ? head : minimum;
                maximum <= (restart[s] || above) ? head : maximum;
            end

            assign column[16*s+15:16*s] = interpolate[s] ? {fir_out, fir_out} : {maximum, minimum};
        end
    endgenerate

    // FIR STAGE 1, SAMPLES OF THE ISSUING STREAM
    wire              sample_clk;
    reg  [TAPS*8-1:0] fir_samples;

    hre_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (evaluate),
        .test_enable (test_enable),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        fir_samples <= evaluate_zoom ? line[TAPS*16-1:TAPS*8] : line[TAPS*8-1:0];
    end

    // FIR STAGE 2, PRODUCTS
    reg  [TAPS*18-1:0] products;

    generate
        for (t = 0; t < TAPS; t = t + 1) begin : tap
            wire signed [7:0]  sample = fir_samples[8*t+7:8*t];
            wire signed [9:0]  coef = coefs[10*t+9:10*t];
            wire signed [17:0] product = sample * coef;

            always @(posedge clk) begin
                products[18*t+17:18*t] <= product;
            end
        end
    endgenerate

    // FIR STAGE 3, SUM WITH ROUNDING
    // Only the bits above the rounding point are kept. 21 bits hold TAPS x 2^16 for up to 15 taps.
    reg signed [SUM_WIDTH-1:0] total;
    reg signed [SUM_WIDTH-9:0] scaled;
    integer                    k;

    always @(*) begin
        total = 128;
        for (k = 0; k < TAPS; k = k + 1) begin
            total = total + {{(SUM_WIDTH-18){products[18*k+17]}}, products[18*k +: 18]};
        end
    end

    always @(posedge clk) begin
        scaled <= total[SUM_WIDTH-1:8];
    end

    // FIR STAGE 4, SATURATE
    wire high = (scaled > 127);
    wire low = (scaled < -128);

    always @(posedge clk) begin
        fir_out <= high ? 8'h7F : (low ? 8'h80 : scaled[7:0]);
    end

    assign column_main = column[15:0];
    assign column_zoom = column[31:16];

endmodule
