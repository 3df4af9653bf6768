module request_port (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        core_clearing,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [3:0]  req_id,
    input  wire [35:0] req_ipa,
    input  wire [15:0] req_vmid,
    input  wire [1:0]  req_plane,
    input  wire [1:0]  req_access,
    input  wire        take,
    output wire        head_valid,
    output wire [59:0] head_word,
    output wire [7:0]  head_tlb_set,
    output wire [7:0]  head_perm_set
);

    reg       ready_q;
    reg [1:0] entry_valid;
    reg       write_pointer;
    reg       read_pointer;

    wire accept = req_valid & ready_q;
    wire load0 = accept & ~write_pointer;
    wire load1 = accept & write_pointer;

    // skid entries, each behind a leaf gate opened by the handshake
    wire entry0_clk;
    wire entry1_clk;

    clock_gate entry0_gate (
        .clk         (clk),
        .enable      (load0 | reset),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    clock_gate entry1_gate (
        .clk         (clk),
        .enable      (load1 | reset),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    wire [59:0] request_word = {req_access, req_plane, req_vmid, req_ipa, req_id};
    reg  [59:0] entry0;
    reg  [59:0] entry1;

    always @(posedge entry0_clk) begin
        entry0 <= request_word;
    end

    always @(posedge entry1_clk) begin
        entry1 <= request_word;
    end

    // occupancy and ready
    wire [1:0] valid_next;
    assign valid_next[0] = (entry_valid[0] & ~(take & ~read_pointer)) | load0;
    assign valid_next[1] = (entry_valid[1] & ~(take & read_pointer)) | load1;

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            entry_valid <= valid_next;
            write_pointer <= write_pointer ^ accept;
            read_pointer <= read_pointer ^ take;
            ready_q <= ~(valid_next[0] & valid_next[1]) & ~core_clearing;
        end
    end

    // ready falls with the asynchronous assertion of reset, not one edge later
    assign req_ready = ready_q & ~reset;

    // head of the buffer and its set indices
    assign head_valid = |entry_valid;
    assign head_word = read_pointer ? entry1 : entry0;

    wire [7:0] page_low = head_word[11:4];
    wire [7:0] group_low = head_word[15:8];
    wire [7:0] vmid_low = head_word[47:40];
    wire [1:0] plane = head_word[57:56];

    assign head_tlb_set = page_low ^ vmid_low ^ {plane, 6'b000000};
    assign head_perm_set = group_low ^ vmid_low ^ {plane, 6'b000000};

endmodule
