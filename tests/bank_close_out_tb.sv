`timescale 1ns/1ps

module bank_close_out_tb;

localparam real PERIOD_NS = 12.5;
localparam int  WATCHDOG  = 20000;

int trials = 6;

// CLOCK
bit clk = 1'b0;
int cycle = 0;

always #(PERIOD_NS / 2) clk = ~clk;

always @(posedge clk) begin
    cycle <= cycle + 1;
end

// REQUEST BUSES AND GRANTS
logic        block_n = 1'b0;
logic [8:0]  main_row = '0;
logic [1:0]  main_seq = '0;
logic [8:0]  zoom_row = '0;
logic [1:0]  zoom_seq = '0;
logic [3:0]  p0_grant [0:7];
logic [1:0]  p1_grant [0:7];
logic        park_load = 1'b0;
logic [2:0]  new_bank = '0;
logic [8:0]  new_row = '0;
logic [31:0] new_data = '0;

wire         p0_ret_valid [0:7];
wire  [2:0]  p0_ret_tag [0:7];
wire  [31:0] p0_ret_data [0:7];
wire         p1_ret_valid [0:7];
wire  [2:0]  p1_ret_tag [0:7];
wire  [31:0] p1_ret_data [0:7];

initial begin
    foreach (p0_grant[bank]) begin
        p0_grant[bank] = '0;
        p1_grant[bank] = '0;
    end
end

// BANK SLICES
for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    hre_bank_ram #(.BANK(bank)) u_bank (
        .clk          (clk),
        .test_mode    (1'b0),
        .test_enable  (1'b0),
        .block_n      (block_n),
        .main_row     (main_row),
        .main_seq     (main_seq),
        .zoom_row     (zoom_row),
        .zoom_seq     (zoom_seq),
        .p0_grant     (p0_grant[bank]),
        .p1_grant     (p1_grant[bank]),
        .park_load    (park_load),
        .new_bank     (new_bank),
        .new_row      (new_row),
        .new_data     (new_data),
        .p0_ret_valid (p0_ret_valid[bank]),
        .p0_ret_tag   (p0_ret_tag[bank]),
        .p0_ret_data  (p0_ret_data[bank]),
        .p1_ret_valid (p1_ret_valid[bank]),
        .p1_ret_tag   (p1_ret_tag[bank]),
        .p1_ret_data  (p1_ret_data[bank])
    );
end

// RESULT
int errors = 0;
int reached [0:7];

task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
endtask

// GRANT CYCLES
// Inputs change at the falling edge, so each cycle's grants stand at its closing rising edge
task automatic next_cycle();
    @(negedge clk);
    foreach (p0_grant[bank]) begin
        p0_grant[bank] = '0;
        p1_grant[bank] = '0;
    end
endtask

task automatic grant_write(input int bank, input bit [8:0] row, input bit [31:0] data);
    p0_grant[bank] = 4'b1000;
    new_bank = bank[2:0];
    new_row = row;
    new_data = data;
endtask

task automatic grant_read(input int bank, input bit port, input bit stream, input bit [8:0] row, input bit [1:0] seq);
    if (stream) begin
        zoom_row = row;
        zoom_seq = seq;
    end else begin
        main_row = row;
        main_seq = seq;
    end
    if (port) begin
        p1_grant[bank] = stream ? 2'b10 : 2'b01;
    end else begin
        p0_grant[bank] = stream ? 4'b0010 : 4'b0001;
    end
endtask

// The read returns three rising edges after its grant cycle, beside the capture register
task automatic expect_return(input int bank, input bit port, input bit stream, input bit [1:0] seq,
                             input bit [31:0] expected, input string what, output bit ok);
    bit        valid;
    bit [2:0]  tag;
    bit [31:0] data;
    repeat (2) begin
        @(negedge clk);
    end
    @(negedge clk);
    valid = port ? p1_ret_valid[bank] : p0_ret_valid[bank];
    tag = port ? p1_ret_tag[bank] : p0_ret_tag[bank];
    data = port ? p1_ret_data[bank] : p0_ret_data[bank];
    ok = 1'b0;
    if (valid !== 1'b1 || tag !== {stream, seq}) begin
        fail($sformatf("bank %0d %s: port %0d return valid %b tag %b, expected valid with tag %b", bank, what, port, valid,
                       tag, {stream, seq}));
    end else if (data !== expected) begin
        fail($sformatf("bank %0d %s: port %0d returned %08h, expected the written word %08h", bank, what, port, data,
                       expected));
    end else begin
        ok = 1'b1;
    end
endtask

// One write of a row through port 0, and in the next cycle a read of that row through port 1 while port 0 is idle,
// so the macro's port-1 read edge is port 0's close-out edge
task automatic close_out_read(input int bank, input bit stream, input bit [8:0] row, input bit [31:0] old_word,
                              input bit [31:0] new_word, input bit [1:0] seq);
    bit ok;
    next_cycle();
    grant_write(bank, row, old_word);
    repeat (3) begin
        next_cycle();
    end
    grant_write(bank, row, new_word);
    next_cycle();
    grant_read(bank, 1'b1, stream, row, seq);
    fork
        begin
            next_cycle();
        end
        expect_return(bank, 1'b1, stream, seq, new_word, "read of the row written in the cycle before", ok);
    join
    if (ok) begin
        reached[bank]++;
    end

    // the word stays in the row once port 0 has closed
    grant_read(bank, 1'b0, stream, row, seq + 2'd1);
    fork
        begin
            next_cycle();
        end
        expect_return(bank, 1'b0, stream, seq + 2'd1, new_word, "port-0 read of the written row", ok);
    join
endtask

// The same with port 0 writing another row in the read's cycle, which closes it through an access
task automatic busy_port_read(input int bank, input bit [8:0] row, input bit [31:0] new_word, input bit [31:0] other_word);
    bit ok;
    next_cycle();
    grant_write(bank, row, new_word);
    next_cycle();
    grant_read(bank, 1'b1, 1'b0, row, 2'd3);
    grant_write(bank, row ^ 9'h155, other_word);
    fork
        begin
            next_cycle();
        end
        expect_return(bank, 1'b1, 1'b0, 2'd3, new_word, "read beside a write of another row", ok);
    join
endtask

// MAIN
initial begin
    bit [8:0] row;
    bit [31:0] word;
    int missing;

    fork
        begin
            repeat (WATCHDOG) begin
                @(posedge clk);
            end
            fail("watchdog");
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    join_none

    // The request registers have no reset, and block_n low clears their chip selects first
    void'($value$plusargs("trials=%d", trials));
    if (trials < 1) begin
        fail($sformatf("+trials=%0d leaves no read to check", trials));
    end
    foreach (reached[bank]) begin
        reached[bank] = 0;
    end
    repeat (4) begin
        next_cycle();
    end
    block_n = 1'b1;
    repeat (2) begin
        next_cycle();
    end

    for (int trial = 0; trial < trials; trial++) begin
        for (int bank = 0; bank < 8; bank++) begin
            row = $urandom;
            word = $urandom;
            close_out_read(bank, trial % 2 == 1, row, ~word, word, trial[1:0]);
            busy_port_read(bank, row + 9'd1, word ^ 32'h5A5A_0F0F, $urandom);
        end
    end

    missing = 0;
    for (int bank = 0; bank < 8; bank++) begin
        $display("CLOSE-OUT bank %0d: %0d of %0d port-1 reads of the row written at the edge before returned the written word",
                 bank, reached[bank], trials);
        if (reached[bank] != trials) begin
            missing++;
        end
    end
    if (missing != 0) begin
        fail($sformatf("%0d of 8 banks returned a wrong or missing word on a read at port 0's close-out edge", missing));
    end
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
end

endmodule
