`timescale 1ns / 1ps

module power_shift_tb;

    scan_sim_tb bench ();

    string saif_file;

    // from the first shift cycle after reset to the end of the unload
    initial begin
        if (!$value$plusargs("saif=%s", saif_file))
            $fatal(1, "power_window: +saif is needed");
        $dumpfile(saif_file);
        @(posedge bench.scan_en);
        $display("POWER_WINDOW from_ps %0d", $realtime * 1000);
        $dumpvars(0, bench.dut);
    end

    final
        $display("POWER_WINDOW to_ps %0d", $realtime * 1000);

endmodule
