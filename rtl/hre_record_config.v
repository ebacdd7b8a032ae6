// Copy of the record configuration, loaded from the register write bus beside the write packer.
module hre_record_config (
    input             axi_clk,
    input             axi_reset_n,
    input             test_enable,

    // REGISTER WRITE BUS
    input             cfg_write,
    input      [3:0]  cfg_word,
    input      [3:0]  cfg_strobe,
    input      [27:0] cfg_data,

    // COPIES
    output reg        run,
    output reg        single,
    output reg [2:0]  seg_log2,
    output reg [11:0] post
);

    // CONTROL
    // The register file loads its own control bits without a gate, and so do these.
    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            run <= 1'b0;
            single <= 1'b0;
        end else if (cfg_write && cfg_word == 4'd1 && cfg_strobe[0]) begin
            run <= cfg_data[0];
            single <= cfg_data[1];
        end
    end

    // SEGMENT CONFIGURATION
    wire seg_config_clk;

    hre_clock_gate u_seg_config_gate (
        .clk         (axi_clk),
        .enable      ((cfg_write & (cfg_word == 4'd6)) | ~axi_reset_n),
        .test_enable (test_enable),
        .gated_clk   (seg_config_clk)
    );

    always @(posedge seg_config_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            seg_log2 <= 3'd0;
            post <= 12'd0;
        end else begin
            if (cfg_strobe[0]) begin
                seg_log2 <= cfg_data[2:0];
            end
            if (cfg_strobe[2]) begin
                post[7:0] <= cfg_data[23:16];
            end
            if (cfg_strobe[3]) begin
                post[11:8] <= cfg_data[27:24];
            end
        end
    end

endmodule
