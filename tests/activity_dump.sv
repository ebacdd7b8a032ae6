module activity_dump;
    string path;

    initial begin
        if ($value$plusargs("dump=%s", path)) begin
            $dumpfile(path);
            $dumpvars(0, pune_hre_tb.dut);
        end
    end
endmodule

bind pune_hre_tb activity_dump u_activity_dump();
