// Bank scheduler that grants the parked write, the reads of both streams and the new write to bank ports.
module hre_scheduler (
    input          clk,
    input          reset_n,
    input          block_n,

    // NEW WRITE
    input          wr_valid,
    input  [11:0]  wr_addr,
    input  [31:0]  wr_data,

    // MAIN WINDOW
    input          main_rd0_valid,
    input  [11:0]  main_rd0_addr,
    input  [1:0]   main_rd0_seq,
    input          main_rd0_lost,
    input          main_rd1_valid,
    input  [11:0]  main_rd1_addr,
    input  [1:0]   main_rd1_seq,
    input          main_rd1_lost,
    output         main_gnt0,
    output         main_gnt1,

    // ZOOM WINDOW
    input          zoom_rd0_valid,
    input  [11:0]  zoom_rd0_addr,
    input  [1:0]   zoom_rd0_seq,
    input          zoom_rd0_lost,
    input          zoom_rd1_valid,
    input  [11:0]  zoom_rd1_addr,
    input  [1:0]   zoom_rd1_seq,
    input          zoom_rd1_lost,
    output         zoom_gnt0,
    output         zoom_gnt1,

    // BANK REQUESTS
    output [8:0]   main_row,
    output [1:0]   main_seq,
    output [8:0]   zoom_row,
    output [1:0]   zoom_seq,
    output [31:0]  p0_grant,
    output [15:0]  p1_grant,
    output         park_load,     // the new write is parked at its bank
    output [2:0]   new_bank,
    output [8:0]   new_row,
    output [31:0]  new_data,

    // LOST READS
    output [1:0]   lost_grant,
    output [3:0]   lost_seqs,

    // GRANTS, READ ONLY BY THE RETURN PATH'S ASSERTIONS
    output [1:0]   grant_valid,
    output [3:0]   grant_seqs
);

    // STATE
    reg         park_valid;
    reg  [11:0] park_addr;
    reg         main_skipped;
    reg         zoom_skipped;

    // REQUESTS
    wire [2:0] park_bank = park_addr[2:0];
    wire [2:0] write_bank = wr_addr[2:0];
    wire [2:0] main_bank0 = main_rd0_addr[2:0];
    wire [2:0] main_bank1 = main_rd1_addr[2:0];
    wire [2:0] zoom_bank0 = zoom_rd0_addr[2:0];
    wire [2:0] zoom_bank1 = zoom_rd1_addr[2:0];

    wire park_request = block_n & park_valid;
    wire new_request = block_n & wr_valid;
    wire main_read0 = block_n & main_rd0_valid & ~main_rd0_lost;
    wire main_read1 = block_n & main_rd0_valid & main_rd1_valid & ~main_rd1_lost;
    wire zoom_read0 = block_n & zoom_rd0_valid & ~zoom_rd0_lost;
    wire zoom_read1 = block_n & zoom_rd0_valid & zoom_rd1_valid & ~zoom_rd1_lost;

    // BANK COMPARISONS
    wire main0_zoom0 = main_bank0 == zoom_bank0;
    wire main0_park = main_bank0 == park_bank;
    wire zoom0_park = zoom_bank0 == park_bank;
    wire main1_zoom0 = main_bank1 == zoom_bank0;
    wire main1_park = main_bank1 == park_bank;
    wire zoom1_main0 = zoom_bank1 == main_bank0;
    wire zoom1_park = zoom_bank1 == park_bank;
    wire new_park = write_bank == park_bank;
    wire new_main0 = write_bank == main_bank0;
    wire new_main1 = write_bank == main_bank1;
    wire new_zoom0 = write_bank == zoom_bank0;
    wire new_zoom1 = write_bank == zoom_bank1;

    // SKIPPED OLDEST READS
    wire main_retry = main_read0 & main_skipped;
    wire zoom_retry = zoom_read0 & zoom_skipped;

    // OLDEST READ OF MAIN
    wire main0_port1_taken = zoom_retry & main0_zoom0;
    wire main0_port0_taken = park_request & main0_park;
    wire main0_first = main_read0 & ~main_skipped;
    wire main0_port1 = main_retry | (main0_first & ~main0_port1_taken);
    wire main0_port0 = main0_first & main0_port1_taken & ~main0_port0_taken;
    wire main_blocked = main0_first & main0_port1_taken & main0_port0_taken;

    // OLDEST READ OF ZOOM
    wire zoom0_port1_taken = main0_port1 & main0_zoom0;
    wire zoom0_port0_taken = (park_request & zoom0_park) | (main0_port0 & main0_zoom0);
    wire zoom0_first = zoom_read0 & ~zoom_skipped;
    wire zoom0_port1 = zoom_retry | (zoom0_first & ~zoom0_port1_taken);
    wire zoom0_port0 = zoom0_first & zoom0_port1_taken & ~zoom0_port0_taken;
    wire zoom_blocked = zoom0_first & zoom0_port1_taken & zoom0_port0_taken;

    // SECOND READS
    // Only one stream can be blocked in a cycle, because a blocked oldest read always has the other stream's oldest read on its port 1.
    wire main1_port1_taken = zoom0_port1 & main1_zoom0;
    wire main1_port0_taken = (park_request & main1_park) | (zoom0_port0 & main1_zoom0);
    wire main1_port1 = main_blocked & main_read1 & ~main1_port1_taken;
    wire main1_port0 = main_blocked & main_read1 & main1_port1_taken & ~main1_port0_taken;

    wire zoom1_port1_taken = main0_port1 & zoom1_main0;
    wire zoom1_port0_taken = (park_request & zoom1_park) | (main0_port0 & zoom1_main0);
    wire zoom1_port1 = zoom_blocked & zoom_read1 & ~zoom1_port1_taken;
    wire zoom1_port0 = zoom_blocked & zoom_read1 & zoom1_port1_taken & ~zoom1_port0_taken;

    // NEW WRITE
    wire new_port0_taken = (park_request & new_park) | (main0_port0 & new_main0) | (main1_port0 & new_main1) | (zoom0_port0 & new_zoom0) | (zoom1_port0 & new_zoom1);
    wire new_port0 = new_request & ~new_port0_taken;
    wire new_parked = new_request & new_port0_taken;

    // LOST READS
    assign lost_grant[0] = block_n & main_rd0_valid & main_rd0_lost;
    assign lost_grant[1] = block_n & zoom_rd0_valid & zoom_rd0_lost;
    assign lost_seqs = {zoom_rd0_seq, main_rd0_seq};

    // GRANTS TO THE STREAMS
    assign main_gnt0 = main0_port1 | main0_port0 | lost_grant[0];
    assign main_gnt1 = main1_port1 | main1_port0;
    assign zoom_gnt0 = zoom0_port1 | zoom0_port0 | lost_grant[1];
    assign zoom_gnt1 = zoom1_port1 | zoom1_port0;
    assign grant_valid = {zoom_gnt0 | zoom_gnt1, main_gnt0 | main_gnt1};
    assign grant_seqs = {zoom_seq, main_seq};

    // GRANTED READ OF EACH STREAM
    // A stream takes at most one grant a cycle, so one bus per stream carries it past every bank.
    assign main_row = main_gnt1 ? main_rd1_addr[11:3] : main_rd0_addr[11:3];
    assign main_seq = main_gnt1 ? main_rd1_seq : main_rd0_seq;
    assign zoom_row = zoom_gnt1 ? zoom_rd1_addr[11:3] : zoom_rd0_addr[11:3];
    assign zoom_seq = zoom_gnt1 ? zoom_rd1_seq : zoom_rd0_seq;

    // BANK GRANTS
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            assign p0_grant[4*bank] = (main0_port0 & (main_bank0 == bank)) | (main1_port0 & (main_bank1 == bank));
            assign p0_grant[4*bank+1] = (zoom0_port0 & (zoom_bank0 == bank)) | (zoom1_port0 & (zoom_bank1 == bank));
            assign p0_grant[4*bank+2] = park_request & (park_bank == bank);
            assign p0_grant[4*bank+3] = new_port0 & (write_bank == bank);
            assign p1_grant[2*bank] = (main0_port1 & (main_bank0 == bank)) | (main1_port1 & (main_bank1 == bank));
            assign p1_grant[2*bank+1] = (zoom0_port1 & (zoom_bank0 == bank)) | (zoom1_port1 & (zoom_bank1 == bank));
        end
    endgenerate

    // NEW WRITE AND PARK STROBE
    // Each bank keeps its own copy of a parked write's row and data, so only the strobe and the bank leave here.
    assign new_bank = write_bank;
    assign new_row = wr_addr[11:3];
    assign new_data = wr_data;
    assign park_load = new_parked;

    // PARK STATE
    // The parked write always drains in the next cycle, so the address takes the new write every cycle and only the valid bit says whether one is parked.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            park_valid <= 1'b0;
        end else begin
            park_valid <= new_parked;
        end
    end

    always @(posedge clk) begin
        park_addr <= wr_addr;
    end

    // SKIP FLAGS
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            main_skipped <= 1'b0;
            zoom_skipped <= 1'b0;
        end else begin
            main_skipped <= main_gnt1;
            zoom_skipped <= zoom_gnt1;
        end
    end

`ifndef SYNTHESIS
    // ASSERTIONS
    // The reset synchroniser starts from any value, so its output is trusted only after three low edges in a row.
    reg [1:0] reset_low_edges = 2'd0;
    wire      checking = reset_n && reset_low_edges == 2'd3;

    always @(posedge clk) begin
        if (reset_low_edges == 2'd3) begin
            reset_low_edges <= 2'd3;
        end else if (!reset_n) begin
            reset_low_edges <= reset_low_edges + 2'd1;
        end else begin
            reset_low_edges <= 2'd0;
        end
    end

    function pending_write;
        input [11:0] address;
        begin
            pending_write = (wr_valid && address == wr_addr) || (park_valid && address == park_addr);
        end
    endfunction

    function port0_double;
        input [2:0] index;
        reg   [3:0] grant;
        begin
            grant = p0_grant[4*index +: 4];
            port0_double = (grant & (grant - 4'd1)) != 4'd0;
        end
    endfunction

    function port1_double;
        input [2:0] index;
        reg   [1:0] grant;
        begin
            grant = p1_grant[2*index +: 2];
            port1_double = grant == 2'b11;
        end
    endfunction

    function row_collision;
        input [2:0] index;
        reg   [8:0] write_row;
        reg   [8:0] read_row;
        begin
            write_row = p0_grant[4*index+3] ? new_row : park_addr[11:3];
            read_row = ({9{p1_grant[2*index]}} & main_row) | ({9{p1_grant[2*index+1]}} & zoom_row);
            row_collision = (p0_grant[4*index+2] | p0_grant[4*index+3]) & (|p1_grant[2*index +: 2]) & (write_row == read_row);
        end
    endfunction

    function bank_full;
        input [2:0] index;
        begin
            bank_full = (|p0_grant[4*index +: 4]) & (|p1_grant[2*index +: 2]);
        end
    endfunction

    // The grant bits merge both reads of a stream, so a stream holding two ports shows only in their count.
    function [4:0] stream_ports;
        input zoom;
        integer count_bank;
        begin
            stream_ports = 5'd0;
            for (count_bank = 0; count_bank < 8; count_bank = count_bank + 1) begin
                stream_ports = stream_ports + {4'd0, p0_grant[4*count_bank+zoom]} + {4'd0, p1_grant[2*count_bank+zoom]};
            end
        end
    endfunction

    integer index;

    always @(posedge clk) begin
        if (checking) begin
            // Work conservation, read from the grants alone: a read or write left waiting found its ports in use.
            assert (!(block_n && main_rd0_valid && !main_rd0_lost && !main_gnt0 && !bank_full(main_bank0))) else $error("main oldest read left waiting on a free port");
            assert (!(block_n && zoom_rd0_valid && !zoom_rd0_lost && !zoom_gnt0 && !bank_full(zoom_bank0))) else $error("zoom oldest read left waiting on a free port");
            assert (!(block_n && main_rd0_valid && !main_rd0_lost && !main_gnt0 && main_rd1_valid && !main_rd1_lost && !main_gnt1 && !bank_full(main_bank1))) else $error("main second read left waiting on a free port");
            assert (!(block_n && zoom_rd0_valid && !zoom_rd0_lost && !zoom_gnt0 && zoom_rd1_valid && !zoom_rd1_lost && !zoom_gnt1 && !bank_full(zoom_bank1))) else $error("zoom second read left waiting on a free port");
            assert (!(block_n && wr_valid && !p0_grant[4*write_bank+3] && !(|p0_grant[4*write_bank +: 3]))) else $error("new write parked on a free port 0");
            assert (!(park_valid && block_n && !p0_grant[4*park_bank+2])) else $error("parked write not drained");
            assert (!(park_valid && new_parked && !park_request)) else $error("park buffer overflow");
            assert (!(main_skipped && block_n && !main_gnt0)) else $error("skipped main read not granted");
            assert (!(zoom_skipped && block_n && !zoom_gnt0)) else $error("skipped zoom read not granted");
            assert (!(main_skipped && zoom_skipped && main0_zoom0)) else $error("two skipped reads on one bank");
            assert (!(main_gnt0 && main_gnt1)) else $error("two grants to main in one cycle");
            assert (!(zoom_gnt0 && zoom_gnt1)) else $error("two grants to zoom in one cycle");
            assert (!(main_gnt1 && !main_read1)) else $error("main second read granted without request");
            assert (!(zoom_gnt1 && !zoom_read1)) else $error("zoom second read granted without request");
            assert (stream_ports(1'b0) <= 5'd1) else $error("main read granted on two ports");
            assert (stream_ports(1'b1) <= 5'd1) else $error("zoom read granted on two ports");
            assert (!((main0_port0 || main0_port1) && pending_write(main_rd0_addr))) else $error("main read at a pending write address");
            assert (!((main1_port0 || main1_port1) && pending_write(main_rd1_addr))) else $error("main read at a pending write address");
            assert (!((zoom0_port0 || zoom0_port1) && pending_write(zoom_rd0_addr))) else $error("zoom read at a pending write address");
            assert (!((zoom1_port0 || zoom1_port1) && pending_write(zoom_rd1_addr))) else $error("zoom read at a pending write address");
            for (index = 0; index < 8; index = index + 1) begin
                assert (!port0_double(index[2:0])) else $error("bank %0d port 0 granted twice", index);
                assert (!port1_double(index[2:0])) else $error("bank %0d port 1 granted twice", index);
                assert (!row_collision(index[2:0])) else $error("read and write on one address of bank %0d in one cycle", index);
            end
        end
    end
`endif

endmodule
