// One module for each family of the kit's sequential cells that the flow uses, copied under the
// name of every cell of that family. Outputs change by nonblocking assignment, so that a clock
// that passes a clock gate or buffer in zero time still sees the values from before the edge.

module SDFH (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK)
        QN <= SE ? !SI : !D;
endmodule

// SETN wins when both are low, as the kit's Liberty gives it.
module DFFASRHQN (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= !D;

    // The cell starts reset, since a reset that is low from time zero has no falling edge. The flow uses it only
    // in the reset synchronizer, whose set input is tied high.
    initial QN = 1'b1;
endmodule

module DLL (Q, D, CLK);
    output reg Q;
    input D, CLK;
    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module ICG (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;
    always @(CLK or ENA or SE)
        if (!CLK)
            open <= ENA | SE;
    assign GCLK = CLK & open;
endmodule
