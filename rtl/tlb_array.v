module tlb_array (
    input  wire        clk,
    input  wire [7:0]  address,
    input  wire        tag_read,
    input  wire        data_read,
    input  wire [3:0]  fill_way,
    input  wire [3:0]  clear_way,
    input  wire [46:0] tag_write_data,
    input  wire [50:0] data_write_data,
    input  wire [15:0] key_vmid,
    input  wire [1:0]  key_plane,
    input  wire [27:0] key_ipa,
    input  wire [7:0]  scan_set,
    input  wire [2:0]  scope_kind,
    input  wire [35:0] scope_first,
    input  wire [35:0] scope_last,
    output wire        pair0_hit,
    output wire        pair0_way,
    output wire [1:0]  pair0_valid,
    output wire [50:0] pair0_entry,
    output wire [1:0]  pair0_clear,
    output wire        pair1_hit,
    output wire        pair1_way,
    output wire [1:0]  pair1_valid,
    output wire [50:0] pair1_entry,
    output wire [1:0]  pair1_clear
);

    wire [3:0]  tag_enable = {4{tag_read}} | fill_way | clear_way;
    wire [3:0]  tag_write = fill_way | clear_way;
    wire [3:0]  data_enable = {4{data_read}} | fill_way;
    wire [63:0] tag_word = {17'd0, tag_write_data};
    wire [63:0] data_word = {13'd0, data_write_data};

    // bits above the tag and data fields are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] tag_read0;
    wire [63:0] tag_read1;
    wire [63:0] tag_read2;
    wire [63:0] tag_read3;
    wire [63:0] data_read0;
    wire [63:0] data_read1;
    wire [63:0] data_read2;
    wire [63:0] data_read3;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_256x64 tlb_tag_way0 (
        .clk          (clk),
        .chip_enable  (tag_enable[0]),
        .write_enable (tag_write[0]),
        .address      (address),
        .write_data   (tag_word),
        .read_data    (tag_read0)
    );

    sram_256x64 tlb_tag_way1 (
        .clk          (clk),
        .chip_enable  (tag_enable[1]),
        .write_enable (tag_write[1]),
        .address      (address),
        .write_data   (tag_word),
        .read_data    (tag_read1)
    );

    sram_256x64 tlb_tag_way2 (
        .clk          (clk),
        .chip_enable  (tag_enable[2]),
        .write_enable (tag_write[2]),
        .address      (address),
        .write_data   (tag_word),
        .read_data    (tag_read2)
    );

    sram_256x64 tlb_tag_way3 (
        .clk          (clk),
        .chip_enable  (tag_enable[3]),
        .write_enable (tag_write[3]),
        .address      (address),
        .write_data   (tag_word),
        .read_data    (tag_read3)
    );

    sram_256x64 tlb_data_way0 (
        .clk          (clk),
        .chip_enable  (data_enable[0]),
        .write_enable (fill_way[0]),
        .address      (address),
        .write_data   (data_word),
        .read_data    (data_read0)
    );

    sram_256x64 tlb_data_way1 (
        .clk          (clk),
        .chip_enable  (data_enable[1]),
        .write_enable (fill_way[1]),
        .address      (address),
        .write_data   (data_word),
        .read_data    (data_read1)
    );

    sram_256x64 tlb_data_way2 (
        .clk          (clk),
        .chip_enable  (data_enable[2]),
        .write_enable (fill_way[2]),
        .address      (address),
        .write_data   (data_word),
        .read_data    (data_read2)
    );

    sram_256x64 tlb_data_way3 (
        .clk          (clk),
        .chip_enable  (data_enable[3]),
        .write_enable (fill_way[3]),
        .address      (address),
        .write_data   (data_word),
        .read_data    (data_read3)
    );

    // ways 0 and 1 in the west channel, ways 2 and 3 in the middle one
    array_channel #(.GROUP_BITS(0), .DATA_BITS(51)) pair0 (
        .clk         (clk),
        .tag_read0   (tag_read0[46:0]),
        .tag_read1   (tag_read1[46:0]),
        .data_read0  (data_read0[50:0]),
        .data_read1  (data_read1[50:0]),
        .key_vmid    (key_vmid),
        .key_plane   (key_plane),
        .key_ipa     (key_ipa),
        .scan_set    (scan_set),
        .scope_kind  (scope_kind),
        .scope_first (scope_first),
        .scope_last  (scope_last),
        .hit         (pair0_hit),
        .hit_way     (pair0_way),
        .way_valid   (pair0_valid),
        .entry       (pair0_entry),
        .way_clear   (pair0_clear)
    );

    array_channel #(.GROUP_BITS(0), .DATA_BITS(51)) pair1 (
        .clk         (clk),
        .tag_read0   (tag_read2[46:0]),
        .tag_read1   (tag_read3[46:0]),
        .data_read0  (data_read2[50:0]),
        .data_read1  (data_read3[50:0]),
        .key_vmid    (key_vmid),
        .key_plane   (key_plane),
        .key_ipa     (key_ipa),
        .scan_set    (scan_set),
        .scope_kind  (scope_kind),
        .scope_first (scope_first),
        .scope_last  (scope_last),
        .hit         (pair1_hit),
        .hit_way     (pair1_way),
        .way_valid   (pair1_valid),
        .entry       (pair1_entry),
        .way_clear   (pair1_clear)
    );

endmodule
