`timescale 1ns/1ps

module scan_shift_tb;

    reg         clk = 0;
    reg         hclk = 0;
    reg  [23:0] scan_in = 0;
    wire [23:0] scan_out;
    integer     cycles;
    integer     cycle;
    integer     seed = 1;
    integer     log;

    // Only the clocks, resets and scan ports are driven. With scan_en high every flop loads its
    // scan input and every clock gate is open, so the other inputs cannot matter.
    delphinium_mmu dut (
        .clk         (clk),
        .hclk        (hclk),
        .rst_n       (1'b1),
        .ahb_hresetn (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // shift clocks in phase at 100 MHz
    always #5 clk = ~clk;
    always #5 hclk = ~hclk;

    // Each line holds the scan inputs set up for a rising edge and the scan outputs seen just before it.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL no +cycles given");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        log = $fopen("shift.txt", "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            scan_in = $random(seed);
            $fdisplay(log, "%b %b", scan_in, scan_out);
        end
        $fclose(log);
        $finish;
    end

endmodule
