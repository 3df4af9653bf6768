module fakeram_256x64 (
    output wire [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    single_port_ram #(.WIDTH(64), .DEPTH(256), .ADDRESS_WIDTH(8)) array (
        .clk          (clk),
        .chip_enable  (ce_in),
        .write_enable (we_in),
        .address      (addr_in),
        .write_data   (wd_in),
        .read_data    (rd_out)
    );

endmodule
