// Revision field, one tie cell a bit, so that a change of metal alone can set any bit.
module hre_revision (
    output [7:0] rev
);

    // TIE CELLS
    // Every bit reads the cell's low output. A metal change moves a bit's wire to the same cell's high output.
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            sky130_fd_sc_hd__conb_1 u_tie (
                .HI (),
                .LO (rev[bit_index])
            );
        end
    endgenerate

endmodule
