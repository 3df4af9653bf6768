module permission_cache (
    input  wire        clk,
    input  wire [7:0]  address,
    input  wire        tag_read,
    input  wire        data_read,
    input  wire [1:0]  fill_way,
    input  wire [1:0]  clear_way,
    input  wire [42:0] tag_write_data,
    input  wire [55:0] data_write_data,
    input  wire [15:0] key_vmid,
    input  wire [1:0]  key_plane,
    input  wire [23:0] key_ipa,
    input  wire [7:0]  scan_set,
    input  wire [2:0]  scope_kind,
    input  wire [31:0] scope_first,
    input  wire [31:0] scope_last,
    output wire        hit,
    output wire        hit_way,
    output wire [1:0]  way_valid,
    output wire [55:0] entry,
    output wire [1:0]  way_clear
);

    wire [1:0]  tag_enable = {2{tag_read}} | fill_way | clear_way;
    wire [1:0]  tag_write = fill_way | clear_way;
    wire [1:0]  data_enable = {2{data_read}} | fill_way;
    wire [63:0] tag_word = {21'd0, tag_write_data};
    wire [63:0] data_word = {8'd0, data_write_data};

    // bits above the tag and data fields are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] tag_read0;
    wire [63:0] tag_read1;
    wire [63:0] data_read0;
    wire [63:0] data_read1;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_256x64 perm_tag_way0 (
        .clk          (clk),
        .chip_enable  (tag_enable[0]),
        .write_enable (tag_write[0]),
        .address      (address),
        .write_data   (tag_word),
        .read_data    (tag_read0)
    );

    sram_256x64 perm_tag_way1 (
        .clk          (clk),
        .chip_enable  (tag_enable[1]),
        .write_enable (tag_write[1]),
        .address      (address),
        .write_data   (tag_word),
        .read_data    (tag_read1)
    );

    sram_256x64 perm_data_way0 (
        .clk          (clk),
        .chip_enable  (data_enable[0]),
        .write_enable (fill_way[0]),
        .address      (address),
        .write_data   (data_word),
        .read_data    (data_read0)
    );

    sram_256x64 perm_data_way1 (
        .clk          (clk),
        .chip_enable  (data_enable[1]),
        .write_enable (fill_way[1]),
        .address      (address),
        .write_data   (data_word),
        .read_data    (data_read1)
    );

    array_channel #(.GROUP_BITS(4), .DATA_BITS(56)) channel (
        .clk         (clk),
        .tag_read0   (tag_read0[42:0]),
        .tag_read1   (tag_read1[42:0]),
        .data_read0  (data_read0[55:0]),
        .data_read1  (data_read1[55:0]),
        .key_vmid    (key_vmid),
        .key_plane   (key_plane),
        .key_ipa     (key_ipa),
        .scan_set    (scan_set),
        .scope_kind  (scope_kind),
        .scope_first (scope_first),
        .scope_last  (scope_last),
        .hit         (hit),
        .hit_way     (hit_way),
        .way_valid   (way_valid),
        .entry       (entry),
        .way_clear   (way_clear)
    );

endmodule
