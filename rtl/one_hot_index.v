module one_hot_index #(
  parameter WIDTH = 16,
  parameter INDEX_BITS = 5
) (
  input  wire [WIDTH-1:0]      one_hot,
  output reg  [INDEX_BITS-1:0] index
);

  integer position;

  always @(*) begin
    index = {INDEX_BITS{1'b0}};
    for (position = 0; position < WIDTH; position = position + 1)
      if (one_hot[position])
        index = index | position[INDEX_BITS-1:0];
  end

endmodule
