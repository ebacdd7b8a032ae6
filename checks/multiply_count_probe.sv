// Main's multiply count at each release of the synchronised core reset, for the copy runs of its lost-reset mutant.
module multiply_count_probe;
    bit released = 1'b0;

    // Sampled at the falling edge, after the rising edge's updates have settled
    always @(negedge pune_hre_tb.dut.core_clk) begin
        if (pune_hre_tb.dut.core_reset_n === 1'b1 && !released) begin
            $display("PROBE core reset released at core cycle %0d, main multiply count %0d", pune_hre_tb.core_cycle,
                     pune_hre_tb.dut.u_replay_main.multiply_count);
        end
        released = pune_hre_tb.dut.core_reset_n === 1'b1;
    end
endmodule

bind pune_hre_tb multiply_count_probe u_multiply_count_probe();
