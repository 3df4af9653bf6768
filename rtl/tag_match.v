module tag_match #(
    parameter GROUP_BITS = 0
) (
    input  wire [46-GROUP_BITS:0] tag,
    input  wire [15:0]            key_vmid,
    input  wire [1:0]             key_plane,
    input  wire [27-GROUP_BITS:0] key_ipa,
    input  wire [7:0]             scan_set,
    input  wire [2:0]             scope_kind,
    input  wire [35-GROUP_BITS:0] scope_first,
    input  wire [35-GROUP_BITS:0] scope_last,
    output wire                   valid,
    output wire                   match,
    output wire                   in_scope
);

    wire [15:0]            vmid = tag[16:1];
    wire [1:0]             plane = tag[18:17];
    wire [27-GROUP_BITS:0] ipa = tag[46-GROUP_BITS:19];

    assign valid = tag[0];

    wire vmid_equal = vmid == key_vmid;
    wire plane_equal = plane == key_plane;

    assign match = valid & vmid_equal & plane_equal & (ipa == key_ipa);

    // page (or 64 KB group) number, the bits below the tag recovered by undoing the set hash
    wire [7:0]             set_bits = scan_set ^ vmid[7:0] ^ {plane, 6'b000000};
    wire [35-GROUP_BITS:0] number = {ipa, set_bits};
    wire                   in_range = (number >= scope_first) & (number <= scope_last);

    wire kind_vmid = scope_kind == 3'd2;
    wire kind_plane = scope_kind == 3'd3;
    wire kind_range = scope_kind == 3'd4;
    wire kind_all = scope_kind == 3'd5;
    wire selected = kind_vmid | (kind_plane & plane_equal) | (kind_range & in_range);

    assign in_scope = kind_all | (valid & vmid_equal & selected);

endmodule
