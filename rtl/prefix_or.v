module prefix_or #(
  parameter WIDTH = 16
) (
  input  wire [WIDTH-1:0] bits,
  output reg  [WIDTH-1:0] below
);

  // bit i is the OR of bits 0 to i-1, in log2(WIDTH) levels
  integer shift;

  always @(*) begin
    below = bits << 1;
    for (shift = 1; shift < WIDTH; shift = shift * 2)
      below = below | (below << shift);
  end

endmodule
