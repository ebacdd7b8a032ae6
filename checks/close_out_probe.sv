module close_out_probe #(
    parameter BANK = 0
) (
    input       clk,
    input       p0_clk,
    input       p0_enable,
    input       p0_we,
    input [8:0] p0_addr,
    input       p1_enable,
    input [8:0] p1_addr
);
    int p0_edges = 0;
    int p0_writes = 0;
    int p1_reads = 0;
    int p1_after_write = 0;
    int shortest_gap = -1;
    int edge_count = 0;
    int written_at [0:511];
    bit last_write = 1'b0;
    bit [8:0] last_row;

    initial begin
        foreach (written_at[row]) begin
            written_at[row] = -1;
        end
    end

    always @(posedge p0_clk) begin
        p0_edges++;
    end

    // The request registers are read before this edge's updates, so they hold the access that the macro takes at it
    always @(posedge clk) begin
        edge_count++;
        if (p1_enable === 1'b1) begin
            p1_reads++;
            if (last_write && last_row == p1_addr) begin
                p1_after_write++;
            end
            if (written_at[p1_addr] >= 0 && (shortest_gap < 0 || edge_count - written_at[p1_addr] < shortest_gap)) begin
                shortest_gap = edge_count - written_at[p1_addr];
            end
        end
        last_write = p0_enable === 1'b1 && p0_we === 1'b1;
        last_row = p0_addr;
        if (last_write) begin
            p0_writes++;
            written_at[p0_addr] = edge_count;
        end
    end

    final begin
        $display("PROBE bank %0d port 0: %0d clock edges, %0d writes; port 1: %0d reads, %0d of the row written at the edge before, shortest gap from a write %0d edges",
                 BANK, p0_edges, p0_writes, p1_reads, p1_after_write, shortest_gap);
    end
endmodule

bind hre_bank_ram close_out_probe #(.BANK(BANK)) u_close_out_probe (
    .clk       (clk),
    .p0_clk    (p0_clk),
    .p0_enable (p0_enable),
    .p0_we     (p0_we),
    .p0_addr   (p0_addr),
    .p1_enable (p1_enable),
    .p1_addr   (p1_addr)
);
