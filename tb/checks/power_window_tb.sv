`timescale 1ps / 1ps

module power_window_tb;

    radome_fsi_tb bench ();

    string saif_file;
    string mode;
    longint from_ns;
    longint to_ns;

    initial begin
        if (!$value$plusargs("saif=%s", saif_file) || !$value$plusargs("power_mode=%s", mode))
            $fatal(1, "power_window: +saif and +power_mode are needed");
        $dumpfile(saif_file);
        if (mode == "func") begin
            if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns))
                $fatal(1, "power_window: func needs +from_ns and +to_ns");
            #(from_ns * 1000);
            $display("POWER_WINDOW from_ps %0d", $time);
            $dumpvars(0, bench.dut);
            // one more nanosecond, so that the bench reports the end of its window first
            #((to_ns + 1 - from_ns) * 1000);
        end
        else if (mode == "bist") begin
            // the march runs while the BIST controller holds the memories' test enable
            @(posedge bench.dut.u_core.\u_mbist.bist_en_reg );
            $display("POWER_WINDOW from_ps %0d", $time);
            $dumpvars(0, bench.dut);
            @(negedge bench.dut.u_core.\u_mbist.bist_en_reg );
        end
        else
            $fatal(1, "power_window: unknown mode %s", mode);
        $display("POWER_WINDOW to_ps %0d", $time);
        $finish;
    end

endmodule
