module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_n_out
);

    reg stage1_q;
    reg stage2_q;

    // the only asynchronous reset in the design, so reset reaches the core domain while clk is stopped
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign reset_n_out = stage2_q;

endmodule
