`timescale 1ns/1ps

module idle_power_window;

    delphinium_mmu_tb bench ();

    // Activity is recorded from the start of the window to its end, where the run stops.
    // Without a window the bench runs to its own end and prints the window it uses.
    initial begin
        longint begin_ns;
        longint end_ns;
        if ($value$plusargs("window_begin_ns=%d", begin_ns) && $value$plusargs("window_end_ns=%d", end_ns)) begin
            #(begin_ns * 1ns);
            $dumpfile("activity.saif");
            $dumpvars(0, bench.dut);
            #((end_ns - begin_ns) * 1ns);
            $display("WINDOW %0d %0d", begin_ns, end_ns);
            $finish;
        end
    end

endmodule
