module round_robin #(
  parameter WIDTH = 16
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] above;
  wire [WIDTH-1:0] request_above = request & above;
  wire [WIDTH-1:0] below_above;
  wire [WIDTH-1:0] below_any;
  wire             wrap = ~|request_above;

  prefix_or #(.WIDTH(WIDTH)) scan_above (
    .bits  (request_above),
    .below (below_above)
  );

  prefix_or #(.WIDTH(WIDTH)) scan_any (
    .bits  (request),
    .below (below_any)
  );

  assign grant = wrap ? request & ~below_any : request_above & ~below_above;

  // the bits below a lowest set bit mark every position above it
  always @(posedge clk) begin
    if (reset)
      above <= {WIDTH{1'b0}};
    else if (advance && |request)
      above <= wrap ? below_any : below_above;
  end

endmodule
