// One history bank with its request registers, capture registers and read tag pipeline.
module hre_bank_ram #(
    parameter BANK = 0
) (
    input          clk,
    input          test_mode,
    input          test_enable,
    input          block_n,

    // GRANTS FROM THE SCHEDULER
    input  [8:0]   main_row,
    input  [1:0]   main_seq,
    input  [8:0]   zoom_row,
    input  [1:0]   zoom_seq,
    input  [3:0]   p0_grant,      // main, zoom, parked write, new write
    input  [1:0]   p1_grant,      // main, zoom
    input          park_load,
    input  [2:0]   new_bank,
    input  [8:0]   new_row,
    input  [31:0]  new_data,

    // RETURNED READS
    output         p0_ret_valid,
    output [2:0]   p0_ret_tag,
    output [31:0]  p0_ret_data,
    output         p1_ret_valid,
    output [2:0]   p1_ret_tag,
    output [31:0]  p1_ret_data
);

    // PARKED WRITE
    // Loaded only when the scheduler parks a write on this bank, and read only under its parked-write grant in the next cycle.
    wire       park_clk;
    reg [8:0]  park_row;
    reg [31:0] park_data;

    hre_clock_gate u_park_gate (
        .clk         (clk),
        .enable      (park_load & (new_bank == BANK)),
        .test_enable (test_enable),
        .gated_clk   (park_clk)
    );

    always @(posedge park_clk) begin
        park_row <= new_row;
        park_data <= new_data;
    end

    // REQUEST SELECTION
    wire        p0_any = |p0_grant;
    wire        p0_write = p0_grant[2] | p0_grant[3];
    wire [8:0]  p0_row = ({9{p0_grant[0]}} & main_row) | ({9{p0_grant[1]}} & zoom_row) | ({9{p0_grant[2]}} & park_row) | ({9{p0_grant[3]}} & new_row);
    wire [31:0] p0_data = ({32{p0_grant[2]}} & park_data) | ({32{p0_grant[3]}} & new_data);
    wire        p0_stream = p0_grant[1];
    wire [1:0]  p0_seq = ({2{p0_grant[0]}} & main_seq) | ({2{p0_grant[1]}} & zoom_seq);

    wire        p1_any = |p1_grant;
    wire [8:0]  p1_row = ({9{p1_grant[0]}} & main_row) | ({9{p1_grant[1]}} & zoom_row);
    wire        p1_stream = p1_grant[1];
    wire [1:0]  p1_seq = ({2{p1_grant[0]}} & main_seq) | ({2{p1_grant[1]}} & zoom_seq);

    // REQUEST REGISTERS
    // Address, data and write enable have no reset, so a reset can never reach a macro pin near its clock edge.
    reg        p0_enable;
    reg        p0_we;
    reg [8:0]  p0_addr;
    reg [31:0] p0_wdata;
    reg [2:0]  p0_tag;
    reg        p1_enable;
    reg [8:0]  p1_addr;
    reg [2:0]  p1_tag;

    always @(posedge clk) begin
        p0_enable <= block_n & p0_any;
        p0_we <= p0_write;
        p0_addr <= p0_row;
        p0_wdata <= p0_data;
        p0_tag <= {p0_stream, p0_seq};
        p1_enable <= block_n & p1_any;
        p1_addr <= p1_row;
        p1_tag <= {p1_stream, p1_seq};
    end

    // MACRO CLOCK GATES
    // Each port clock passes the edge at which its chip select is low and the edge after it, at which the macro
    // samples the chip select high, so the macro never stops with a selected port latched. The enable is the request
    // register that drives the chip select, ORed with its copy from one edge before.
    reg  p0_enable_last;
    reg  p1_enable_last;
    wire p0_clk;
    wire p1_clk;

    always @(posedge clk) begin
        p0_enable_last <= p0_enable;
        p1_enable_last <= p1_enable;
    end

    hre_clock_gate u_p0_clock_gate (
        .clk         (clk),
        .enable      (p0_enable | p0_enable_last),
        .test_enable (test_enable),
        .gated_clk   (p0_clk)
    );

    hre_clock_gate u_p1_clock_gate (
        .clk         (clk),
        .enable      (p1_enable | p1_enable_last),
        .test_enable (test_enable),
        .gated_clk   (p1_clk)
    );

    // MACRO
    wire [31:0] dout0;
    wire [31:0] dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (p0_clk),
        .csb0   (~p0_enable | test_mode),
        .web0   (~p0_we),
        .wmask0 (4'hF),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (p1_clk),
        .csb1   (~p1_enable | test_mode),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // TAG PIPELINE
    reg        p0_read_macro;
    reg [2:0]  p0_tag_macro;
    reg        p1_read_macro;
    reg [2:0]  p1_tag_macro;
    reg        p0_read_capture;
    reg [2:0]  p0_tag_capture;
    reg        p1_read_capture;
    reg [2:0]  p1_tag_capture;

    always @(posedge clk) begin
        p0_read_macro <= block_n & p0_enable & ~p0_we;
        p0_tag_macro <= p0_tag;
        p1_read_macro <= block_n & p1_enable;
        p1_tag_macro <= p1_tag;
        p0_read_capture <= block_n & p0_read_macro;
        p0_tag_capture <= p0_tag_macro;
        p1_read_capture <= block_n & p1_read_macro;
        p1_tag_capture <= p1_tag_macro;
    end

    // CAPTURE REGISTERS
    // Read data changes after the falling edge, so these sit beside the dout pins. Each loads only at the edge after
    // a read edge of its port, through a clock gate enabled by the read flag of the tag pipeline; a read edge that
    // samples block_n low sets no flag, and its word is neither loaded nor returned. Between reads the register holds
    // the last word read, which the valid bit marks as unused.
    wire       p0_capture_clk;
    wire       p1_capture_clk;
    reg [31:0] p0_capture;
    reg [31:0] p1_capture;

    hre_clock_gate u_p0_capture_gate (
        .clk         (clk),
        .enable      (p0_read_macro),
        .test_enable (test_enable),
        .gated_clk   (p0_capture_clk)
    );

    hre_clock_gate u_p1_capture_gate (
        .clk         (clk),
        .enable      (p1_read_macro),
        .test_enable (test_enable),
        .gated_clk   (p1_capture_clk)
    );

    always @(posedge p0_capture_clk) begin
        p0_capture <= dout0;
    end

    always @(posedge p1_capture_clk) begin
        p1_capture <= dout1;
    end

    assign p0_ret_valid = p0_read_capture;
    assign p0_ret_tag = p0_tag_capture;
    assign p0_ret_data = p0_capture;
    assign p1_ret_valid = p1_read_capture;
    assign p1_ret_tag = p1_tag_capture;
    assign p1_ret_data = p1_capture;

endmodule
