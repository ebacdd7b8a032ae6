// Arbiter of index port 0 between the packer, both look-ups and the AXI window.
module hre_index_port (
    input         clk,
    input         reset_n,
    input         pk_req,
    input  [7:0]  pk_addr,
    input  [31:0] pk_wdata,
    input         main_req,
    input  [7:0]  main_addr,
    output        main_gnt,
    input         zoom_req,
    input  [7:0]  zoom_addr,
    output        zoom_gnt,
    input         axi_req,
    input  [7:0]  axi_addr,
    output        axi_gnt,
    output        ram_req,
    output        ram_we,
    output [7:0]  ram_addr,
    output [31:0] ram_wdata,
    input  [31:0] ram_rdata,
    output        valid_main,
    output        valid_zoom,
    output        valid_axi,
    output [31:0] rdata
);

    // GRANT
    assign main_gnt = main_req & ~pk_req;
    assign zoom_gnt = zoom_req & ~pk_req & ~main_req;
    assign axi_gnt = axi_req & ~pk_req & ~main_req & ~zoom_req;

    assign ram_req = pk_req | main_req | zoom_req | axi_req;
    assign ram_we = pk_req;
    assign ram_addr = pk_req ? pk_addr : main_req ? main_addr : zoom_req ? zoom_addr : axi_addr;
    assign ram_wdata = pk_wdata;

    // READ RETURN
    // Request register, macro and capture register put the data three edges after the grant
    reg [2:0] stage1;
    reg [2:0] stage2;
    reg [2:0] stage3;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 3'd0;
            stage2 <= 3'd0;
            stage3 <= 3'd0;
        end else begin
            stage1 <= {axi_gnt, zoom_gnt, main_gnt};
            stage2 <= stage1;
            stage3 <= stage2;
        end
    end

    assign valid_main = stage3[0];
    assign valid_zoom = stage3[1];
    assign valid_axi = stage3[2];
    assign rdata = ram_rdata;

endmodule
