// Acquisition input register that pushes each word into the crossing FIFO.
module hre_acq_input (
    input         clk,
    input         reset_n,
    input         acq_valid,
    input  [31:0] acq_data,
    input         acq_trig,
    output        push,
    output [32:0] push_data
);

    reg        valid;
    reg [32:0] word;

    // reset_n is synchronised on both edges and acts here as a synchronous reset, so a push never ends close to an edge
    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
        end else begin
            valid <= acq_valid;
        end
    end

    // The word loads on every edge, without an enable, so it needs no clock gate
    always @(posedge clk) begin
        word <= {acq_trig & acq_valid, acq_data};
    end

    assign push = valid & reset_n;
    assign push_data = word;

endmodule
