// Copy of one stream's configuration registers, loaded from the register write bus beside their users.
module hre_stream_config #(
    parameter BASE = 8,           // word of the segment register
    parameter POSITION = 1        // 0 leaves out segment and offset
) (
    input             axi_clk,
    input             axi_reset_n,
    input             test_enable,

    // REGISTER WRITE BUS
    input             cfg_write,
    input      [3:0]  cfg_word,
    input      [3:0]  cfg_strobe,
    input      [27:0] cfg_data,

    // COPIES
    output     [6:0]  segment,
    output     [15:0] offset,
    output reg [11:0] columns,
    output reg [11:0] step
);

    // Each register loads on the same axi_clk edge, enable and strobes as its original in the register file.
    wire columns_clk;
    wire step_clk;

    hre_clock_gate u_columns_gate (
        .clk         (axi_clk),
        .enable      ((cfg_write & (cfg_word == BASE + 2)) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (columns_clk)
    );

    always @(posedge columns_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            columns <= 12'd0;
        end else begin
            if (cfg_strobe[0]) begin
                columns[7:0] <= cfg_data[7:0];
            end
            if (cfg_strobe[1]) begin
                columns[11:8] <= cfg_data[11:8];
            end
        end
    end

    hre_clock_gate u_step_gate (
        .clk         (axi_clk),
        .enable      ((cfg_write & (cfg_word == BASE + 3)) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            step <= 12'd0;
        end else begin
            if (cfg_strobe[0]) begin
                step[7:0] <= cfg_data[7:0];
            end
            if (cfg_strobe[1]) begin
                step[11:8] <= cfg_data[11:8];
            end
        end
    end

    generate
        if (POSITION) begin : g_position
            wire       segment_clk;
            wire       offset_clk;
            reg [6:0]  segment_copy;
            reg [15:0] offset_copy;

            hre_clock_gate u_segment_gate (
                .clk         (axi_clk),
                .enable      ((cfg_write & (cfg_word == BASE)) | ~axi_reset_n),
                .test_enable (test_enable),
                .gated_clk   (segment_clk)
            );

            always @(posedge segment_clk or negedge axi_reset_n) begin
                if (!axi_reset_n) begin
                    segment_copy <= 7'd0;
                end else if (cfg_strobe[0]) begin
                    segment_copy <= cfg_data[6:0];
                end
            end

            hre_clock_gate u_offset_gate (
                .clk         (axi_clk),
                .enable      ((cfg_write & (cfg_word == BASE + 1)) | ~axi_reset_n),
                .test_enable (test_enable),
                .gated_clk   (offset_clk)
            );

            always @(posedge offset_clk or negedge axi_reset_n) begin
                if (!axi_reset_n) begin
                    offset_copy <= 16'd0;
                end else begin
                    if (cfg_strobe[0]) begin
                        offset_copy[7:0] <= cfg_data[7:0];
                    end
                    if (cfg_strobe[1]) begin
                        offset_copy[15:8] <= cfg_data[15:8];
                    end
                end
            end

            assign segment = segment_copy;
            assign offset = offset_copy;
        end else begin : g_no_position
            assign segment = 7'd0;
            assign offset = 16'd0;
        end
    endgenerate

endmodule
