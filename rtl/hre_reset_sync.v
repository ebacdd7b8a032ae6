// Reset synchroniser that times both the assertion and the release.
module hre_reset_sync #(
    parameter STAGES = 3
) (
    input  clk,
    input  test_mode,
    input  reset_n_in,
    output early_n,
    output reset_n
);

    // The stages have no clear of their own, so the reset reaches every user on a clock edge
    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], reset_n_in};
    end

    // TEST BYPASS
    assign early_n = test_mode ? reset_n_in : stage[STAGES-2];
    assign reset_n = test_mode ? reset_n_in : stage[STAGES-1];

endmodule
