module fakeram7_64x256 (
    output wire [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    single_port_ram #(.WIDTH(256), .DEPTH(64), .ADDRESS_WIDTH(6)) array (
        .clk          (clk),
        .chip_enable  (ce_in),
        .write_enable (we_in),
        .address      (addr_in),
        .write_data   (wd_in),
        .read_data    (rd_out)
    );

endmodule
