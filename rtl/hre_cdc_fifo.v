// Crossing FIFO of 16 words from acq_clk to core_clk with Gray pointers and a drop count.
module hre_cdc_fifo (
    input         wr_clk,
    input         wr_reset_n,
    input         test_enable,
    input         push,
    input  [32:0] push_data,
    input         rd_clk,
    input         rd_reset_n,
    input         pop,
    output        head_valid,
    output [32:0] head_data,
    output [4:0]  level,
    output [7:0]  drop_count
);

    // WRITE SIDE
    reg  [4:0] rd_gray;
    reg  [4:0] wr_binary;
    reg  [4:0] wr_gray;
    reg  [7:0] drop_gray;
    wire [4:0] rd_gray_synced;
    wire [4:0] wr_binary_next;
    wire       full;
    wire       accept;
    wire       drop;
    wire [7:0] drop_binary;
    wire [7:0] drop_binary_next;
    wire       wr_gated_clk;
    wire       drop_gated_clk;

    hre_sync #(.WIDTH(5)) u_rd_pointer_sync (
        .clk     (wr_clk),
        .reset_n (wr_reset_n),
        .d       (rd_gray),
        .q       (rd_gray_synced)
    );

    assign full = (wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]});
    assign accept = push & ~full;
    assign wr_binary_next = wr_binary + 5'd1;

    hre_clock_gate u_wr_pointer_gate (
        .clk         (wr_clk),
        .enable      (accept | ~wr_reset_n),
        .test_enable (test_enable),
        .gated_clk   (wr_gated_clk)
    );

    always @(posedge wr_gated_clk or negedge wr_reset_n) begin
        if (!wr_reset_n) begin
            wr_binary <= 5'd0;
            wr_gray <= 5'd0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[4:1]};
        end
    end

    // DROP COUNT
    // Kept in Gray code so that the read side can sample it through a plain synchroniser
    assign drop_binary[7] = drop_gray[7];
    assign drop_binary[6] = drop_binary[7] ^ drop_gray[6];
    assign drop_binary[5] = drop_binary[6] ^ drop_gray[5];
    assign drop_binary[4] = drop_binary[5] ^ drop_gray[4];
    assign drop_binary[3] = drop_binary[4] ^ drop_gray[3];
    assign drop_binary[2] = drop_binary[3] ^ drop_gray[2];
    assign drop_binary[1] = drop_binary[2] ^ drop_gray[1];
    assign drop_binary[0] = drop_binary[1] ^ drop_gray[0];
    assign drop_binary_next = drop_binary + 8'd1;
    assign drop = push & full & (drop_binary != 8'hFF);

    hre_clock_gate u_drop_gate (
        .clk         (wr_clk),
        .enable      (drop | ~wr_reset_n),
        .test_enable (test_enable),
        .gated_clk   (drop_gated_clk)
    );

    always @(posedge drop_gated_clk or negedge wr_reset_n) begin
        if (!wr_reset_n) begin
            drop_gray <= 8'd0;
        end else begin
            drop_gray <= drop_binary_next ^ {1'b0, drop_binary_next[7:1]};
        end
    end

    // STORAGE
    wire [527:0] entries;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_entry
            reg  [32:0] word;
            wire        entry_clk;

            hre_clock_gate u_entry_gate (
                .clk         (wr_clk),
                .enable      (accept & (wr_binary[3:0] == index)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= push_data;
            end

            assign entries[33*index+32:33*index] = word;
        end
    endgenerate

    // READ SIDE
    reg  [4:0] rd_binary;
    reg  [4:0] level_reg;
    reg  [7:0] drop_count_reg;
    wire [4:0] wr_gray_synced;
    wire [4:0] wr_binary_synced;
    wire [4:0] rd_binary_next;
    wire [7:0] drop_gray_synced;
    wire [7:0] drop_synced_binary;
    wire       take;
    wire       rd_gated_clk;

    hre_sync #(.WIDTH(5)) u_wr_pointer_sync (
        .clk     (rd_clk),
        .reset_n (rd_reset_n),
        .d       (wr_gray),
        .q       (wr_gray_synced)
    );

    assign head_valid = (rd_gray != wr_gray_synced);
    assign take = pop & head_valid;
    assign rd_binary_next = rd_binary + 5'd1;

    hre_clock_gate u_rd_pointer_gate (
        .clk         (rd_clk),
        .enable      (take | ~rd_reset_n),
        .test_enable (test_enable),
        .gated_clk   (rd_gated_clk)
    );

    always @(posedge rd_gated_clk or negedge rd_reset_n) begin
        if (!rd_reset_n) begin
            rd_binary <= 5'd0;
            rd_gray <= 5'd0;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[4:1]};
        end
    end

    // The entry is stable here because the synchronised write pointer passed it two edges ago
    assign head_data = entries[33*rd_binary[3:0] +: 33];

    // OCCUPANCY
    assign wr_binary_synced[4] = wr_gray_synced[4];
    assign wr_binary_synced[3] = wr_binary_synced[4] ^ wr_gray_synced[3];
    assign wr_binary_synced[2] = wr_binary_synced[3] ^ wr_gray_synced[2];
    assign wr_binary_synced[1] = wr_binary_synced[2] ^ wr_gray_synced[1];
    assign wr_binary_synced[0] = wr_binary_synced[1] ^ wr_gray_synced[0];

    always @(posedge rd_clk or negedge rd_reset_n) begin
        if (!rd_reset_n) begin
            level_reg <= 5'd0;
        end else begin
            level_reg <= wr_binary_synced - rd_binary;
        end
    end

    assign level = level_reg;

    // DROP COUNT ON THE READ SIDE
    hre_sync #(.WIDTH(8)) u_drop_sync (
        .clk     (rd_clk),
        .reset_n (rd_reset_n),
        .d       (drop_gray),
        .q       (drop_gray_synced)
    );

    assign drop_synced_binary[7] = drop_gray_synced[7];
    assign drop_synced_binary[6] = drop_synced_binary[7] ^ drop_gray_synced[6];
    assign drop_synced_binary[5] = drop_synced_binary[6] ^ drop_gray_synced[5];
    assign drop_synced_binary[4] = drop_synced_binary[5] ^ drop_gray_synced[4];
    assign drop_synced_binary[3] = drop_synced_binary[4] ^ drop_gray_synced[3];
    assign drop_synced_binary[2] = drop_synced_binary[3] ^ drop_gray_synced[2];
    assign drop_synced_binary[1] = drop_synced_binary[2] ^ drop_gray_synced[1];
    assign drop_synced_binary[0] = drop_synced_binary[1] ^ drop_gray_synced[0];

    always @(posedge rd_clk or negedge rd_reset_n) begin
        if (!rd_reset_n) begin
            drop_count_reg <= 8'd0;
        end else begin
            drop_count_reg <= drop_synced_binary;
        end
    end

    assign drop_count = drop_count_reg;

endmodule
