module array_channel #(
    parameter GROUP_BITS = 0,
    parameter DATA_BITS  = 51
) (
    input  wire                   clk,
    input  wire [46-GROUP_BITS:0] tag_read0,
    input  wire [46-GROUP_BITS:0] tag_read1,
    input  wire [DATA_BITS-1:0]   data_read0,
    input  wire [DATA_BITS-1:0]   data_read1,
    input  wire [15:0]            key_vmid,
    input  wire [1:0]             key_plane,
    input  wire [27-GROUP_BITS:0] key_ipa,
    input  wire [7:0]             scan_set,
    input  wire [2:0]             scope_kind,
    input  wire [35-GROUP_BITS:0] scope_first,
    input  wire [35-GROUP_BITS:0] scope_last,
    output reg                    hit,
    output reg                    hit_way,
    output reg  [1:0]             way_valid,
    output reg  [DATA_BITS-1:0]   entry,
    output reg  [1:0]             way_clear
);

    // S2 read registers
    reg [46-GROUP_BITS:0] tag0_q;
    reg [46-GROUP_BITS:0] tag1_q;
    reg [DATA_BITS-1:0]   data0_q;
    reg [DATA_BITS-1:0]   data1_q;

    always @(posedge clk) begin
        tag0_q <= tag_read0;
        tag1_q <= tag_read1;
        data0_q <= data_read0;
        data1_q <= data_read1;
    end

    // S3 compare
    wire valid0;
    wire valid1;
    wire match0;
    wire match1;
    wire scope0;
    wire scope1;

    tag_match #(.GROUP_BITS(GROUP_BITS)) way0 (
        .tag         (tag0_q),
        .key_vmid    (key_vmid),
        .key_plane   (key_plane),
        .key_ipa     (key_ipa),
        .scan_set    (scan_set),
        .scope_kind  (scope_kind),
        .scope_first (scope_first),
        .scope_last  (scope_last),
        .valid       (valid0),
        .match       (match0),
        .in_scope    (scope0)
    );

    tag_match #(.GROUP_BITS(GROUP_BITS)) way1 (
        .tag         (tag1_q),
        .key_vmid    (key_vmid),
        .key_plane   (key_plane),
        .key_ipa     (key_ipa),
        .scan_set    (scan_set),
        .scope_kind  (scope_kind),
        .scope_first (scope_first),
        .scope_last  (scope_last),
        .valid       (valid1),
        .match       (match1),
        .in_scope    (scope1)
    );

    // way select, an AND-OR since fills never leave two matching ways
    always @(posedge clk) begin
        hit <= match0 | match1;
        hit_way <= match1;
        way_valid <= {valid1, valid0};
        entry <= ({DATA_BITS{match0}} & data0_q) | ({DATA_BITS{match1}} & data1_q);
        way_clear <= {scope1, scope0};
    end

endmodule
