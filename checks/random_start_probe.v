// Start values of the reset synchronisers, the drop count and two SRAM bytes in a flat netlist, before the first edge.
`timescale 1ns / 1ps

module random_start_probe;

    // The flops keep their register names, while synthesis and the router may rename the nets at their outputs.
    // Cell outputs settle 1 ns after time 0, and a synchronised reset that starts low clears its flops at 2 ns.
    initial begin
        #1.5;
        $display("START %b%b%b %b%b%b %b%b%b %b%b %b%b%b%b%b%b%b%b %b %b",
                 pune_hre_tb.dut.\u_core_reset.stage[2]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_core_reset.stage[1]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_core_reset.stage[0]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_axi_reset.stage[2]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_axi_reset.stage[1]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_axi_reset.stage[0]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_acq_ptr_reset.stage[2]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_acq_ptr_reset.stage[1]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_acq_ptr_reset.stage[0]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_acq_reset.stage[1]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_acq_reset.stage[0]$_DFF_P_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[7]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[6]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[5]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[4]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[3]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[2]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[1]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_fifo.drop_gray[0]$_DFF_PP0_ .Q,
                 pune_hre_tb.dut.\u_bank0.u_macro .memory[0][7:0],
                 pune_hre_tb.dut.\u_index.u_macro .memory[255][7:0]);
    end

endmodule
