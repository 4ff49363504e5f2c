// Switching activity of a bench run, written from time 0 for the power analysis
/* verilator tracing_off */
`timescale 1ns / 1ps

module power_activity_dump;

    string file;
    real   stop_ns;

    // A second run that stops at the start of a window gives the part to
    // subtract, so the window's own activity is exact.
    initial begin
        if ($value$plusargs("activity=%s", file)) begin
            $dumpfile(file);
            $dumpvars;
        end
        if ($value$plusargs("activity_stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $display("ACTIVITY stop at %0.3f ns", $realtime);
            $finish;
        end
    end

endmodule

bind babbitt_dpd power_activity_dump power_activity_dump ();
