module scheduler_bound (
    input         clk,
    input         core_rst_n,

    input         wr_valid,
    input  [11:0] wr_addr,
    input  [31:0] wr_data,

    input         main_rd0_valid,
    input  [11:0] main_rd0_addr,
    input  [1:0]  main_rd0_seq,
    input         main_rd0_lost,
    input         main_rd1_valid,
    input  [11:0] main_rd1_addr,
    input  [1:0]  main_rd1_seq,
    input         main_rd1_lost,

    input         zoom_rd0_valid,
    input  [11:0] zoom_rd0_addr,
    input  [1:0]  zoom_rd0_seq,
    input         zoom_rd0_lost,
    input         zoom_rd1_valid,
    input  [11:0] zoom_rd1_addr,
    input  [1:0]  zoom_rd1_seq,
    input         zoom_rd1_lost
);

    // RESET
    // The core's synchroniser, started from any value, so that reset_n follows block_n by one edge as in the block
    wire block_n;
    wire reset_n;

    hre_reset_sync #(.STAGES(3)) u_reset (
        .clk        (clk),
        .test_mode  (1'b0),
        .reset_n_in (core_rst_n),
        .early_n    (block_n),
        .reset_n    (reset_n)
    );

    // SCHEDULER
    wire        main_gnt0;
    wire        main_gnt1;
    wire        zoom_gnt0;
    wire        zoom_gnt1;
    wire [8:0]  main_row;
    wire [1:0]  main_seq;
    wire [8:0]  zoom_row;
    wire [1:0]  zoom_seq;
    wire [31:0] p0_grant;
    wire [15:0] p1_grant;
    wire        park_load;
    wire [2:0]  new_bank;
    wire [8:0]  new_row;
    wire [31:0] new_data;
    wire [1:0]  lost_grant;
    wire [3:0]  lost_seqs;
    wire [1:0]  grant_valid;
    wire [3:0]  grant_seqs;

    hre_scheduler u_scheduler (
        .clk            (clk),
        .reset_n        (reset_n),
        .block_n        (block_n),
        .wr_valid       (wr_valid),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .main_rd0_valid (main_rd0_valid),
        .main_rd0_addr  (main_rd0_addr),
        .main_rd0_seq   (main_rd0_seq),
        .main_rd0_lost  (main_rd0_lost),
        .main_rd1_valid (main_rd1_valid),
        .main_rd1_addr  (main_rd1_addr),
        .main_rd1_seq   (main_rd1_seq),
        .main_rd1_lost  (main_rd1_lost),
        .main_gnt0      (main_gnt0),
        .main_gnt1      (main_gnt1),
        .zoom_rd0_valid (zoom_rd0_valid),
        .zoom_rd0_addr  (zoom_rd0_addr),
        .zoom_rd0_seq   (zoom_rd0_seq),
        .zoom_rd0_lost  (zoom_rd0_lost),
        .zoom_rd1_valid (zoom_rd1_valid),
        .zoom_rd1_addr  (zoom_rd1_addr),
        .zoom_rd1_seq   (zoom_rd1_seq),
        .zoom_rd1_lost  (zoom_rd1_lost),
        .zoom_gnt0      (zoom_gnt0),
        .zoom_gnt1      (zoom_gnt1),
        .main_row       (main_row),
        .main_seq       (main_seq),
        .zoom_row       (zoom_row),
        .zoom_seq       (zoom_seq),
        .p0_grant       (p0_grant),
        .p1_grant       (p1_grant),
        .park_load      (park_load),
        .new_bank       (new_bank),
        .new_row        (new_row),
        .new_data       (new_data),
        .lost_grant     (lost_grant),
        .lost_seqs      (lost_seqs),
        .grant_valid    (grant_valid),
        .grant_seqs     (grant_seqs)
    );

    // CHECK WINDOW
    // The scheduler's flops hold any value until the first cycle in reset.
    reg reset_seen = 1'b0;
    reg past_valid = 1'b0;

    always @(posedge clk) begin
        past_valid <= 1'b1;
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    wire checking = reset_seen & reset_n;

    // REQUEST DECODE
    wire [2:0] main_bank0 = main_rd0_addr[2:0];
    wire [2:0] main_bank1 = main_rd1_addr[2:0];
    wire [2:0] zoom_bank0 = zoom_rd0_addr[2:0];
    wire [2:0] zoom_bank1 = zoom_rd1_addr[2:0];
    wire [2:0] write_bank = wr_addr[2:0];

    wire main_offered = block_n & main_rd0_valid;
    wire zoom_offered = block_n & zoom_rd0_valid;
    wire main_waiting = main_offered & ~main_gnt0;
    wire zoom_waiting = zoom_offered & ~zoom_gnt0;

    // The parked and the new write both stand on zoom's bank
    wire zoom_bank_writes = p0_grant[4*zoom_bank0+2] & wr_valid & (write_bank == zoom_bank0);

    reg [3:0] main_ports;
    reg [3:0] zoom_ports;
    integer bank;

    always @* begin
        main_ports = 4'd0;
        zoom_ports = 4'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            main_ports = main_ports + p0_grant[4*bank] + p1_grant[2*bank];
            zoom_ports = zoom_ports + p0_grant[4*bank+1] + p1_grant[2*bank+1];
        end
    end

    // ENVIRONMENT
    always @(posedge clk) begin
        // The packer and both controllers are cleared by the same synchronised reset
        if (!reset_n) begin
            idle_in_reset: assume (!wr_valid && !main_rd0_valid && !main_rd1_valid && !zoom_rd0_valid && !zoom_rd1_valid);
        end

        // Slot 1 fills only behind slot 0, and both offers share the credit check
        main_window: assume (!main_rd1_valid || main_rd0_valid);
        zoom_window: assume (!zoom_rd1_valid || zoom_rd0_valid);

        // A window slot changes only on its grant or a start, and a start is ignored while the stream is busy
        if (past_valid && reset_n && $past(main_rd0_valid && !main_gnt0)) begin
            main_held: assume (main_rd0_valid && main_rd0_addr == $past(main_rd0_addr) && main_rd0_seq == $past(main_rd0_seq));
        end
        if (past_valid && reset_n && $past(zoom_rd0_valid && !zoom_gnt0)) begin
            zoom_held: assume (zoom_rd0_valid && zoom_rd0_addr == $past(zoom_rd0_addr) && zoom_rd0_seq == $past(zoom_rd0_seq));
        end

        // A read passed by its younger neighbour keeps its lost verdict until its own grant
        if (past_valid && reset_n && $past(main_gnt1)) begin
            main_verdict: assume (main_rd0_lost == $past(main_rd0_lost));
        end
        if (past_valid && reset_n && $past(zoom_gnt1)) begin
            zoom_verdict: assume (zoom_rd0_lost == $past(zoom_rd0_lost));
        end

`ifdef PACKER_ORDER
        // Packer writes in a row go up one bank or to the next segment's base in bank 0, which never closes its segment
        if (past_valid && $past(wr_valid) && wr_valid) begin
            packer_bank_order: assume (write_bank == $past(write_bank) + 3'd1 || write_bank == 3'd0);
            packer_one_base: assume (!(write_bank == 3'd0 && $past(write_bank) == 3'd0 && $past(wr_valid, 2) && $past(write_bank, 2) == 3'd0));
        end
`endif
    end

    // ONE GRANT A STREAM
    always @(posedge clk) begin
        if (checking) begin
            main_one_grant: assert (!(main_gnt0 && main_gnt1));
            zoom_one_grant: assert (!(zoom_gnt0 && zoom_gnt1));
            main_one_port: assert (main_ports <= 4'd1);
            zoom_one_port: assert (zoom_ports <= 4'd1);
        end
    end

    // BANK PORTS
    // Port 1 has no write bit, so each of its bits must name a granted read of its own stream on that bank.
    reg [7:0] port0_double;
    reg [7:0] port1_double;
    reg [7:0] port1_main_stray;
    reg [7:0] port1_zoom_stray;
    reg [7:0] new_write_stray;
    reg [3:0] port0;
    reg [1:0] port1;
    integer port_bank;

    always @* begin
        for (port_bank = 0; port_bank < 8; port_bank = port_bank + 1) begin
            port0 = p0_grant[4*port_bank +: 4];
            port1 = p1_grant[2*port_bank +: 2];
            port0_double[port_bank] = (port0 & (port0 - 4'd1)) != 4'd0;
            port1_double[port_bank] = port1 == 2'b11;
            port1_main_stray[port_bank] = port1[0] & ~(main_gnt0 & ~main_rd0_lost & (main_bank0 == port_bank))
                                                   & ~(main_gnt1 & (main_bank1 == port_bank));
            port1_zoom_stray[port_bank] = port1[1] & ~(zoom_gnt0 & ~zoom_rd0_lost & (zoom_bank0 == port_bank))
                                                   & ~(zoom_gnt1 & (zoom_bank1 == port_bank));
            new_write_stray[port_bank] = port0[3] & ~(block_n & wr_valid & (write_bank == port_bank));
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            port0_single: assert (port0_double == 8'd0);
            port1_single: assert (port1_double == 8'd0);
            port1_main_read: assert (port1_main_stray == 8'd0);
            port1_zoom_read: assert (port1_zoom_stray == 8'd0);
            new_write_port0: assert (new_write_stray == 8'd0);
        end
    end

    // PARKED WRITES
    // The bank named by new_bank loads new_row and new_data under park_load and writes them under its parked-write
    // grant in the next cycle. Any other parked-write grant would write that bank's stale copy.
    wire       displaced = block_n & wr_valid & ~p0_grant[4*write_bank+3];
    wire [7:0] parked_grants;

    genvar grant_bank;
    generate
        for (grant_bank = 0; grant_bank < 8; grant_bank = grant_bank + 1) begin : g_parked
            assign parked_grants[grant_bank] = p0_grant[4*grant_bank+2];
        end
    endgenerate

    always @(posedge clk) begin
        if (checking) begin
            park_load_displaced: assert (park_load == displaced);
        end
        if (checking && past_valid && block_n && $past(checking && displaced)) begin
            write_drained: assert (p0_grant[4*$past(write_bank)+2] && $past(park_load) && $past(new_bank) == $past(write_bank)
                                   && $past(new_row) == $past(wr_addr[11:3]) && $past(new_data) == $past(wr_data));
        end
        if (checking && past_valid) begin
            parked_write_origin: assert (parked_grants == 8'd0 || (block_n && $past(displaced)
                                                                  && parked_grants == 8'd1 << $past(write_bank)));
        end
    end

    // SKIPPED READS
    always @(posedge clk) begin
        if (checking && past_valid && block_n && $past(checking && main_gnt1)) begin
            main_skip_granted: assert (main_gnt0 && !main_gnt1 && p1_grant[2*$past(main_bank0)]
                                       && main_row == $past(main_rd0_addr[11:3]) && main_seq == $past(main_rd0_seq));
        end
        if (checking && past_valid && block_n && $past(checking && zoom_gnt1)) begin
            zoom_skip_granted: assert (zoom_gnt0 && !zoom_gnt1 && p1_grant[2*$past(zoom_bank0)+1]
                                       && zoom_row == $past(zoom_rd0_addr[11:3]) && zoom_seq == $past(zoom_rd0_seq));
        end
    end

    // WAIT OF THE OLDEST READ
    // Zoom's oldest read can find port 0 held by a parked write twice in a row, when two writes in a row hit its bank.
    always @(posedge clk) begin
        if (checking && past_valid && block_n && $past(checking && main_waiting)) begin
            main_wait_one: assert (main_gnt0);
        end
        if (checking && past_valid && block_n && $past(checking && zoom_waiting && !zoom_bank_writes)) begin
            zoom_wait_one: assert (zoom_gnt0);
        end
    end

`ifdef PACKER_ORDER
    // With the packer's order no three writes in a row share a bank
    always @(posedge clk) begin
        if (checking && past_valid && block_n && $past(checking && block_n && zoom_waiting) && $past(checking && zoom_waiting, 2)) begin
            zoom_wait_two: assert (zoom_gnt0);
        end
    end

`endif
    // LOST READS
    always @(posedge clk) begin
        if (checking) begin
            main_lost_at_once: assert (!(main_offered && main_rd0_lost) || (main_gnt0 && lost_grant[0]));
            zoom_lost_at_once: assert (!(zoom_offered && zoom_rd0_lost) || (zoom_gnt0 && lost_grant[1]));
            main_lost_no_port: assert (!lost_grant[0] || main_ports == 4'd0);
            zoom_lost_no_port: assert (!lost_grant[1] || zoom_ports == 4'd0);
            main_second_order: assert (!main_gnt1 || (main_offered && !main_rd0_lost && main_rd1_valid && !main_rd1_lost));
            zoom_second_order: assert (!zoom_gnt1 || (zoom_offered && !zoom_rd0_lost && zoom_rd1_valid && !zoom_rd1_lost));
            main_grant_offered: assert (!main_gnt0 || main_offered);
            zoom_grant_offered: assert (!zoom_gnt0 || zoom_offered);
        end
    end

    // REACHED CASES
    always @(posedge clk) begin
        if (checking && past_valid) begin
            main_skip_seen: cover ($past(checking && main_gnt1) && main_gnt0);
            zoom_skip_seen: cover ($past(checking && zoom_gnt1) && zoom_gnt0);
            main_wait_seen: cover ($past(checking && main_waiting) && main_gnt0);
            zoom_wait_seen: cover ($past(checking && zoom_waiting) && zoom_gnt0);
            zoom_wait_twice: cover ($past(checking && zoom_waiting) && zoom_waiting);
            write_parked_seen: cover ($past(checking && wr_valid && !p0_grant[4*write_bank+3]) && block_n);
            lost_seen: cover (lost_grant == 2'b11);
        end
    end

endmodule
