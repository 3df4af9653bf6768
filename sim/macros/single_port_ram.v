module single_port_ram #(
    parameter WIDTH = 64,
    parameter DEPTH = 256,
    parameter ADDRESS_WIDTH = 8
) (
    input  wire                     clk,
    input  wire                     chip_enable,
    input  wire                     write_enable,
    input  wire [ADDRESS_WIDTH-1:0] address,
    input  wire [WIDTH-1:0]         write_data,
    output reg  [WIDTH-1:0]         read_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    always @(posedge clk) begin
        if (chip_enable && write_enable) begin
            memory[address] <= write_data;
        end
    end

    // read data is defined only after an enabled read, as the macro gives
    always @(posedge clk) begin
        if (chip_enable && !write_enable) begin
            read_data <= memory[address];
        end else begin
            read_data <= {WIDTH{1'bx}};
        end
    end

endmodule
