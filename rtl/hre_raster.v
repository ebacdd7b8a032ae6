// Column buffers, window interleave and the raster port's skid buffer.
module hre_raster (
    input             clk,
    input             reset_n,
    input             test_enable,

    // COLUMNS FROM THE RESAMPLERS
    input             column_main,
    input             first_main,
    input             last_main,
    input  [63:0]     data_main,
    input             column_zoom,
    input             first_zoom,
    input             last_zoom,
    input  [63:0]     data_zoom,
    output            taken_main,
    output            taken_zoom,

    // EVENTS
    output reg        done_main,
    output reg        done_zoom,
    output reg        ras_stall,

    // RASTER PORT
    output reg        ras_valid,
    input             ras_ready,
    output reg [63:0] ras_data,
    output reg        ras_window,
    output reg        ras_first,
    output reg        ras_last
);

    genvar s;
    genvar e;

    wire [1:0]   column_in;
    wire [131:0] entry_in;
    wire [1:0]   ready;
    wire [1:0]   taken;
    wire [131:0] head;

    assign column_in = {column_zoom, column_main};
    assign entry_in = {first_zoom, last_zoom, data_zoom, first_main, last_main, data_main};

    // COLUMN BUFFERS
    generate
        for (s = 0; s < 2; s = s + 1) begin : stream
            reg  [1:0]   write_pointer;
            reg  [1:0]   read_pointer;
            reg  [2:0]   count;
            wire [263:0] entries;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    count <= 3'd0;
                end else begin
                    write_pointer <= write_pointer + {1'b0, column_in[s]};
                    read_pointer <= read_pointer + {1'b0, taken[s]};
                    count <= count + {2'd0, column_in[s]} - {2'd0, taken[s]};
                end
            end

            for (e = 0; e < 4; e = e + 1) begin : entry
                wire        entry_clk;
                reg  [65:0] column;

                hre_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (column_in[s] && (write_pointer == e)),
                    .test_enable (test_enable),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    column <= entry_in[66*s+65:66*s];
                end

                assign entries[66*e+65:66*e] = column;
            end

            assign ready[s] = (count != 3'd0);
            assign head[66*s+65:66*s] = entries[66*read_pointer +: 66];
        end
    endgenerate

    // WINDOW INTERLEAVE, MAIN FIRST AFTER RESET
    reg  last_zoom_sent;
    reg  skid_valid;

    wire send = !skid_valid && (ready != 2'b00);
    wire send_zoom = ready[1] && (!ready[0] || !last_zoom_sent);

    assign taken[0] = send && !send_zoom;
    assign taken[1] = send && send_zoom;
    assign taken_main = taken[0];
    assign taken_zoom = taken[1];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_zoom_sent <= 1'b1;
        end else if (send) begin
            last_zoom_sent <= send_zoom;
        end
    end

    wire [66:0] offer = send_zoom ? {1'b1, head[131:66]} : {1'b0, head[65:0]};

    // SKID BUFFER
    // The port's ready reaches only the two registers below, and the column buffers
    // see the registered skid state, so ras_ready is registered once.
    reg  [66:0] skid;
    wire        transfer = ras_valid && ras_ready;
    wire        out_load = send ? (!ras_valid || transfer) : (skid_valid && transfer);
    wire        skid_load = send && ras_valid && !ras_ready;
    wire        skid_clk;
    wire        out_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
            ras_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid ? !transfer : skid_load;
            ras_valid <= skid_valid || send || (ras_valid && !ras_ready);
        end
    end

    hre_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid <= offer;
    end

    hre_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load | ~reset_n),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge reset_n) begin
        if (!reset_n) begin
            ras_window <= 1'b0;
            ras_first <= 1'b0;
            ras_last <= 1'b0;
            ras_data <= 64'd0;
        end else if (skid_valid) begin
            ras_window <= skid[66];
            ras_first <= skid[65];
            ras_last <= skid[64];
            ras_data <= skid[63:0];
        end else begin
            ras_window <= offer[66];
            ras_first <= offer[65];
            ras_last <= offer[64];
            ras_data <= offer[63:0];
        end
    end

    // EVENTS, ONE CYCLE AFTER THE TRANSFER
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            done_main <= 1'b0;
            done_zoom <= 1'b0;
            ras_stall <= 1'b0;
        end else begin
            done_main <= transfer && ras_last && !ras_window;
            done_zoom <= transfer && ras_last && ras_window;
            ras_stall <= ras_valid && !ras_ready;
        end
    end

endmodule
