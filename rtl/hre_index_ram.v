// Segment index macro with its request and capture registers, used on port 0 only.
module hre_index_ram (
    input          clk,
    input          test_mode,
    input          test_enable,
    input          block_n,
    input          req,
    input          we,
    input  [7:0]   addr,
    input  [31:0]  wdata,
    output [31:0]  rdata
);

    // REQUEST REGISTERS
    // Address, data and write enable have no reset, so a reset can never reach a macro pin near its clock edge.
    reg        request_enable;
    reg        request_we;
    reg [7:0]  request_addr;
    reg [31:0] request_wdata;

    always @(posedge clk) begin
        request_enable <= block_n & req;
        request_we <= we;
        request_addr <= addr;
        request_wdata <= wdata;
    end

    // MACRO CLOCK GATES
    // Each port clock passes the edge at which port 0's chip select is low and the edge after it, at which the
    // macro samples the chip select high. The enable is the request register that drives the chip select, ORed with
    // its copy from one edge before. Port 1 is never selected, and its clock pin gets a gate of its own on the same
    // enable, since the view times its chip select and address against it and the two pins stand at opposite
    // corners of the macro.
    reg  request_enable_last;
    wire macro_enable;
    wire p0_clk;
    wire p1_clk;

    always @(posedge clk) begin
        request_enable_last <= request_enable;
    end

    assign macro_enable = request_enable | request_enable_last;

    hre_clock_gate u_p0_clock_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (test_enable),
        .gated_clk   (p0_clk)
    );

    hre_clock_gate u_p1_clock_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (test_enable),
        .gated_clk   (p1_clk)
    );

    // MACRO
    wire [31:0] dout0;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (p0_clk),
        .csb0   (~request_enable | test_mode),
        .web0   (~request_we),
        .wmask0 (4'hF),
        .addr0  (request_addr),
        .din0   (request_wdata),
        .dout0  (dout0),
        .clk1   (p1_clk),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    // CAPTURE REGISTER
    reg [31:0] capture;

    always @(posedge clk) begin
        capture <= dout0;
    end

    assign rdata = capture;

endmodule
