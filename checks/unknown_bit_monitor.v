// Fails a netlist run on any unknown or floating bit at the block's outputs once the first reset has acted.
`timescale 1ns / 1ps

module unknown_bit_monitor;

    // The bench holds core_rst_n low from time 0, and the ports are defined from the third edge of each clock.
    // Outputs are sampled at the rising edge of core_clk, before that edge's flops change, and axi_clk's
    // rising edges fall on core_clk's.
    integer core_edges = 0;
    integer axi_edges = 0;
    integer failures = 0;
    integer checked_edges = 0;
    integer seed_value = 0;

    initial begin
        if ($value$plusargs("start_seed=%d", seed_value)) begin
            $display("SEED %0d", seed_value);
        end
    end

    always @(posedge pune_hre_tb.axi_clk) begin
        if (axi_edges < 4) begin
            axi_edges = axi_edges + 1;
        end
    end

    // CHECKS
    task automatic check_bits(input [63:0] value, input integer width, input [8*16-1:0] name);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    failures = failures + 1;
                    if (failures <= 10) begin
                        $display("BENCH FAIL t=%0.3f ns: %0s[%0d] is %b after reset", $realtime, name, bit_index,
                                 value[bit_index]);
                    end
                    if (failures == 1) begin
                        $error("unknown bit at the outputs after reset");
                    end
                end
            end
        end
    endtask

    always @(posedge pune_hre_tb.core_clk) begin
        if (core_edges < 4) begin
            core_edges = core_edges + 1;
        end
        if (core_edges >= 4 && axi_edges >= 4) begin
            checked_edges = checked_edges + 1;
            check_bits({63'd0, pune_hre_tb.ras_valid}, 1, "ras_valid");
            check_bits({63'd0, pune_hre_tb.axi_awready}, 1, "axi_awready");
            check_bits({63'd0, pune_hre_tb.axi_wready}, 1, "axi_wready");
            check_bits({63'd0, pune_hre_tb.axi_bvalid}, 1, "axi_bvalid");
            check_bits({63'd0, pune_hre_tb.axi_arready}, 1, "axi_arready");
            check_bits({63'd0, pune_hre_tb.axi_rvalid}, 1, "axi_rvalid");
            check_bits({63'd0, pune_hre_tb.irq}, 1, "irq");
            if (pune_hre_tb.ras_valid === 1'b1) begin
                check_bits(pune_hre_tb.ras_data, 64, "ras_data");
                check_bits({61'd0, pune_hre_tb.ras_window, pune_hre_tb.ras_first, pune_hre_tb.ras_last}, 3,
                           "ras_flags");
            end
            if (pune_hre_tb.axi_bvalid === 1'b1) begin
                check_bits({62'd0, pune_hre_tb.axi_bresp}, 2, "axi_bresp");
            end
            if (pune_hre_tb.axi_rvalid === 1'b1) begin
                check_bits({32'd0, pune_hre_tb.axi_rdata}, 32, "axi_rdata");
                check_bits({62'd0, pune_hre_tb.axi_rresp}, 2, "axi_rresp");
            end
        end
    end

    // The bench's own last line is read together with these counts
    final begin
        $display("UNKNOWN BITS %0d after reset, %0d core edges checked", failures, checked_edges);
    end

endmodule
