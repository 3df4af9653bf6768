module lookup_pipeline (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         core_clearing,
    input  wire         core0_req_valid,
    output wire         core0_req_ready,
    input  wire [3:0]   core0_req_id,
    input  wire [35:0]  core0_req_ipa,
    input  wire [15:0]  core0_req_vmid,
    input  wire [1:0]   core0_req_plane,
    input  wire [1:0]   core0_req_access,
    output wire         core0_rsp_valid,
    input  wire         core0_rsp_ready,
    output wire [3:0]   core0_rsp_id,
    output wire [31:0]  core0_rsp_pa,
    output wire [7:0]   core0_rsp_attr,
    output wire [2:0]   core0_rsp_perm,
    output wire [1:0]   core0_rsp_fault,
    input  wire         core1_req_valid,
    output wire         core1_req_ready,
    input  wire [3:0]   core1_req_id,
    input  wire [35:0]  core1_req_ipa,
    input  wire [15:0]  core1_req_vmid,
    input  wire [1:0]   core1_req_plane,
    input  wire [1:0]   core1_req_access,
    output wire         core1_rsp_valid,
    input  wire         core1_rsp_ready,
    output wire [3:0]   core1_rsp_id,
    output wire [31:0]  core1_rsp_pa,
    output wire [7:0]   core1_rsp_attr,
    output wire [2:0]   core1_rsp_perm,
    output wire [1:0]   core1_rsp_fault,
    input  wire         core2_req_valid,
    output wire         core2_req_ready,
    input  wire [3:0]   core2_req_id,
    input  wire [35:0]  core2_req_ipa,
    input  wire [15:0]  core2_req_vmid,
    input  wire [1:0]   core2_req_plane,
    input  wire [1:0]   core2_req_access,
    output wire         core2_rsp_valid,
    input  wire         core2_rsp_ready,
    output wire [3:0]   core2_rsp_id,
    output wire [31:0]  core2_rsp_pa,
    output wire [7:0]   core2_rsp_attr,
    output wire [2:0]   core2_rsp_perm,
    output wire [1:0]   core2_rsp_fault,
    input  wire         core3_req_valid,
    output wire         core3_req_ready,
    input  wire [3:0]   core3_req_id,
    input  wire [35:0]  core3_req_ipa,
    input  wire [15:0]  core3_req_vmid,
    input  wire [1:0]   core3_req_plane,
    input  wire [1:0]   core3_req_access,
    output wire         core3_rsp_valid,
    input  wire         core3_rsp_ready,
    output wire [3:0]   core3_rsp_id,
    output wire [31:0]  core3_rsp_pa,
    output wire [7:0]   core3_rsp_attr,
    output wire [2:0]   core3_rsp_perm,
    output wire [1:0]   core3_rsp_fault,
    output reg          s4_valid,
    output reg  [15:0]  s4_vmid,
    output reg  [1:0]   s4_plane,
    output reg  [35:0]  s4_page,
    output reg          s5_miss,
    output reg  [1:0]   s5_core,
    output reg  [3:0]   s5_id,
    output reg  [1:0]   s5_access,
    output reg  [15:0]  s5_vmid,
    output reg  [1:0]   s5_plane,
    output reg  [35:0]  s5_page,
    output reg          s5_perm_hit,
    output reg  [55:0]  s5_perm_entry,
    input  wire [5:0]   miss_table_free,
    input  wire         fill_valid,
    input  wire [15:0]  fill_vmid,
    input  wire [1:0]   fill_plane,
    input  wire [35:0]  fill_page,
    input  wire [50:0]  fill_tlb_data,
    input  wire         fill_perm_valid,
    input  wire [55:0]  fill_perm_data,
    output reg          fill_ready,
    output reg          fill_done,
    input  wire         answer_valid,
    input  wire [1:0]   answer_core,
    input  wire [3:0]   answer_id,
    input  wire [31:0]  answer_pa,
    input  wire [7:0]   answer_attr,
    input  wire [2:0]   answer_perm,
    input  wire [1:0]   answer_fault,
    input  wire         scan_start,
    input  wire [2:0]   scope_kind,
    input  wire [15:0]  scope_vmid,
    input  wire [1:0]   scope_plane,
    input  wire [35:0]  scope_first,
    input  wire [35:0]  scope_last,
    input  wire         scan_abort,
    input  wire         mark_trackers,
    output reg          array_scan_done,
    input  wire         drain_snapshot,
    output wire [3:0]   drain_busy
);

    // core ports gathered by core number
    wire [3:0]   req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
    wire [15:0]  req_id = {core3_req_id, core2_req_id, core1_req_id, core0_req_id};
    wire [143:0] req_ipa = {core3_req_ipa, core2_req_ipa, core1_req_ipa, core0_req_ipa};
    wire [63:0]  req_vmid = {core3_req_vmid, core2_req_vmid, core1_req_vmid, core0_req_vmid};
    wire [7:0]   req_plane = {core3_req_plane, core2_req_plane, core1_req_plane, core0_req_plane};
    wire [7:0]   req_access = {core3_req_access, core2_req_access, core1_req_access, core0_req_access};
    wire [3:0]   req_ready;
    wire [3:0]   rsp_ready = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};
    wire [3:0]   rsp_valid;
    wire [15:0]  rsp_id;
    wire [127:0] rsp_pa;
    wire [31:0]  rsp_attr;
    wire [11:0]  rsp_perm;
    wire [7:0]   rsp_fault;

    assign {core3_req_ready, core2_req_ready, core1_req_ready, core0_req_ready} = req_ready;
    assign {core3_rsp_valid, core2_rsp_valid, core1_rsp_valid, core0_rsp_valid} = rsp_valid;
    assign {core3_rsp_id, core2_rsp_id, core1_rsp_id, core0_rsp_id} = rsp_id;
    assign {core3_rsp_pa, core2_rsp_pa, core1_rsp_pa, core0_rsp_pa} = rsp_pa;
    assign {core3_rsp_attr, core2_rsp_attr, core1_rsp_attr, core0_rsp_attr} = rsp_attr;
    assign {core3_rsp_perm, core2_rsp_perm, core1_rsp_perm, core0_rsp_perm} = rsp_perm;
    assign {core3_rsp_fault, core2_rsp_fault, core1_rsp_fault, core0_rsp_fault} = rsp_fault;

    // pipeline registers
    reg         s2_lookup;
    reg         s2_fill;
    reg         s2_scan;
    reg  [1:0]  s2_core;
    reg  [3:0]  s2_id;
    reg  [1:0]  s2_access;
    reg  [15:0] s2_vmid;
    reg  [1:0]  s2_plane;
    reg  [35:0] s2_page;
    reg         s3_lookup;
    reg         s3_fill;
    reg         s3_scan;
    reg  [1:0]  s3_core;
    reg  [3:0]  s3_id;
    reg  [1:0]  s3_access;
    reg  [15:0] s3_vmid;
    reg  [1:0]  s3_plane;
    reg  [35:0] s3_page;
    reg         s4_fill;
    reg         s4_scan;
    reg  [1:0]  s4_core;
    reg  [3:0]  s4_id;
    reg  [1:0]  s4_access;
    reg  [3:0]  s5_hit_core;
    reg  [48:0] s5_response;
    reg         s6_miss;
    reg         s7_miss;
    reg         miss_credit;

    // fill and scan state
    reg         fill_taken;
    reg         fill_busy;
    reg         fill_hold;
    reg         fill_write_pending;
    reg  [1:0]  fill_tlb_way;
    reg         fill_perm_way;
    reg  [1:0]  tlb_replace;
    reg         perm_replace;
    reg         scan_pending;
    reg         scan_active;
    reg         scan_phase;
    reg         scan_reads_done;
    reg  [7:0]  scan_set;

    // request ports and response queues
    wire [3:0]   head_valid;
    wire [239:0] head_word;
    wire [31:0]  head_tlb_set;
    wire [31:0]  head_perm_set;
    wire [3:0]   grant;
    wire [3:0]   slot_free;
    wire [48:0]  answer_response = {answer_fault, answer_perm, answer_attr, answer_pa, answer_id};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : core
            request_port request (
                .clk           (clk),
                .reset         (reset),
                .scan_en       (scan_en),
                .core_clearing (core_clearing),
                .req_valid     (req_valid[n]),
                .req_ready     (req_ready[n]),
                .req_id        (req_id[4*n +: 4]),
                .req_ipa       (req_ipa[36*n +: 36]),
                .req_vmid      (req_vmid[16*n +: 16]),
                .req_plane     (req_plane[2*n +: 2]),
                .req_access    (req_access[2*n +: 2]),
                .take          (grant[n]),
                .head_valid    (head_valid[n]),
                .head_word     (head_word[60*n +: 60]),
                .head_tlb_set  (head_tlb_set[8*n +: 8]),
                .head_perm_set (head_perm_set[8*n +: 8])
            );

            response_queue response (
                .clk             (clk),
                .reset           (reset),
                .scan_en         (scan_en),
                .rsp_valid       (rsp_valid[n]),
                .rsp_ready       (rsp_ready[n]),
                .rsp_id          (rsp_id[4*n +: 4]),
                .rsp_pa          (rsp_pa[32*n +: 32]),
                .rsp_attr        (rsp_attr[8*n +: 8]),
                .rsp_perm        (rsp_perm[3*n +: 3]),
                .rsp_fault       (rsp_fault[2*n +: 2]),
                .request_pending (head_valid[n]),
                .reserve         (grant[n]),
                .slot_free       (slot_free[n]),
                .hit_write       (s5_hit_core[n]),
                .hit_response    (s5_response),
                .answer_write    (answer_valid && answer_core == n),
                .answer_response (answer_response),
                .drain_snapshot  (drain_snapshot),
                .drain_busy      (drain_busy[n])
            );
        end
    endgenerate

    // lookup clock gate
    wire lookup_clk;
    wire stages_busy = s2_lookup | s2_fill | s2_scan | s3_lookup | s3_fill | s3_scan | s4_valid | s4_fill | s4_scan;
    wire misses_recent = s5_miss | s6_miss | s7_miss | ~miss_credit;
    wire fill_activity = fill_valid | fill_taken | fill_busy | fill_write_pending | fill_done;
    wire scan_activity = scan_start | scan_pending | scan_active | array_scan_done | scan_abort | mark_trackers;
    wire lookup_enable = reset | (|head_valid) | stages_busy | (|s5_hit_core) | misses_recent | fill_activity | scan_activity;

    clock_gate lookup_gate (
        .clk         (clk),
        .enable      (lookup_enable),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    // S1 arbitration
    wire op_scan_read;
    wire op_scan_write;
    wire op_fill_write;
    wire op_fill_read;
    wire op_lookup = |grant;

    request_arbiter arbiter (
        .clk                (lookup_clk),
        .reset              (reset),
        .port_valid         (head_valid),
        .slot_free          (slot_free),
        .miss_credit        (miss_credit),
        .lookup_hold        (scan_pending | scan_active),
        .scan_read_request  (scan_active & ~scan_phase & ~scan_reads_done),
        .scan_write_request (scan_active & s4_scan),
        .fill_write_request (fill_write_pending),
        .fill_read_request  (fill_taken),
        .scan_read          (op_scan_read),
        .scan_write         (op_scan_write),
        .fill_write         (op_fill_write),
        .fill_read          (op_fill_read),
        .grant              (grant)
    );

    // S1 operands
    reg [59:0] lookup_word;
    reg [7:0]  lookup_tlb_set;
    reg [7:0]  lookup_perm_set;
    integer i;

    always @(*) begin
        lookup_word = 60'd0;
        lookup_tlb_set = 8'd0;
        lookup_perm_set = 8'd0;
        for (i = 0; i < 4; i = i + 1) begin
            lookup_word = lookup_word | ({60{grant[i]}} & head_word[60*i +: 60]);
            lookup_tlb_set = lookup_tlb_set | ({8{grant[i]}} & head_tlb_set[8*i +: 8]);
            lookup_perm_set = lookup_perm_set | ({8{grant[i]}} & head_perm_set[8*i +: 8]);
        end
    end

    wire [1:0]  lookup_core = {grant[3] | grant[2], grant[3] | grant[1]};
    wire        fill_operation = op_fill_read | op_fill_write;
    wire [7:0]  fill_tlb_set = fill_page[7:0] ^ fill_vmid[7:0] ^ {fill_plane, 6'b000000};
    wire [7:0]  fill_perm_set = fill_page[11:4] ^ fill_vmid[7:0] ^ {fill_plane, 6'b000000};
    wire [7:0]  scan_address = ({8{op_scan_read}} & scan_set) | ({8{op_scan_write}} & s4_page[7:0]);
    wire [7:0]  tlb_address = lookup_tlb_set | ({8{fill_operation}} & fill_tlb_set) | scan_address;
    wire [7:0]  perm_address = lookup_perm_set | ({8{fill_operation}} & fill_perm_set) | scan_address;

    wire [15:0] s1_vmid = lookup_word[55:40] | ({16{op_fill_read}} & fill_vmid) | ({16{op_scan_read}} & scope_vmid);
    wire [1:0]  s1_plane = lookup_word[57:56] | ({2{op_fill_read}} & fill_plane) | ({2{op_scan_read}} & scope_plane);
    wire [35:0] s1_page = lookup_word[39:4] | ({36{op_fill_read}} & fill_page) | {28'd0, {8{op_scan_read}} & scan_set};

    // array access
    wire        pair0_hit;
    wire        pair0_way;
    wire [1:0]  pair0_valid;
    wire [50:0] pair0_entry;
    wire [1:0]  pair0_clear;
    wire        pair1_hit;
    wire        pair1_way;
    wire [1:0]  pair1_valid;
    wire [50:0] pair1_entry;
    wire [1:0]  pair1_clear;
    wire        perm_hit;
    wire        perm_way;
    wire [1:0]  perm_valid;
    wire [55:0] perm_entry;
    wire [1:0]  perm_clear;

    wire        tag_read = op_lookup | op_fill_read | op_scan_read;
    wire [3:0]  tlb_fill_way = {4{op_fill_write}} & (4'b0001 << fill_tlb_way);
    wire [1:0]  perm_fill_way = {2{op_fill_write & fill_perm_valid}} & (2'b01 << fill_perm_way);
    wire [46:0] tlb_tag_word = {47{op_fill_write}} & {fill_page[35:8], fill_plane, fill_vmid, 1'b1};
    wire [42:0] perm_tag_word = {43{op_fill_write}} & {fill_page[35:12], fill_plane, fill_vmid, 1'b1};

    tlb_array tlb_array (
        .clk             (lookup_clk),
        .address         (tlb_address),
        .tag_read        (tag_read),
        .data_read       (op_lookup),
        .fill_way        (tlb_fill_way),
        .clear_way       ({4{op_scan_write}} & {pair1_clear, pair0_clear}),
        .tag_write_data  (tlb_tag_word),
        .data_write_data (fill_tlb_data),
        .key_vmid        (s3_vmid),
        .key_plane       (s3_plane),
        .key_ipa         (s3_page[35:8]),
        .scan_set        (s3_page[7:0]),
        .scope_kind      (scope_kind),
        .scope_first     (scope_first),
        .scope_last      (scope_last),
        .pair0_hit       (pair0_hit),
        .pair0_way       (pair0_way),
        .pair0_valid     (pair0_valid),
        .pair0_entry     (pair0_entry),
        .pair0_clear     (pair0_clear),
        .pair1_hit       (pair1_hit),
        .pair1_way       (pair1_way),
        .pair1_valid     (pair1_valid),
        .pair1_entry     (pair1_entry),
        .pair1_clear     (pair1_clear)
    );

    permission_cache permission_cache (
        .clk             (lookup_clk),
        .address         (perm_address),
        .tag_read        (tag_read),
        .data_read       (op_lookup),
        .fill_way        (perm_fill_way),
        .clear_way       ({2{op_scan_write}} & perm_clear),
        .tag_write_data  (perm_tag_word),
        .data_write_data (fill_perm_data),
        .key_vmid        (s3_vmid),
        .key_plane       (s3_plane),
        .key_ipa         (s3_page[35:12]),
        .scan_set        (s3_page[7:0]),
        .scope_kind      (scope_kind),
        .scope_first     (scope_first[35:4]),
        .scope_last      (scope_last[35:4]),
        .hit             (perm_hit),
        .hit_way         (perm_way),
        .way_valid       (perm_valid),
        .entry           (perm_entry),
        .way_clear       (perm_clear)
    );

    // S4 merge
    wire [42:0] tlb_entry = ({43{pair0_hit}} & pair0_entry[42:0]) | ({43{pair1_hit}} & pair1_entry[42:0]);
    wire [7:0]  perm_generation = perm_entry[55:48];
    wire        generation_match = (pair0_hit & (pair0_entry[50:43] == perm_generation)) | (pair1_hit & (pair1_entry[50:43] == perm_generation));
    wire        hit = perm_hit & generation_match;
    wire [2:0]  auxiliary = perm_entry[3*s4_page[3:0] +: 3];
    wire [2:0]  merged = tlb_entry[42:40] & auxiliary;
    reg         allowed;

    always @(*) begin
        case (s4_access)
            2'd0: allowed = merged[0];
            2'd1: allowed = merged[1];
            2'd2: allowed = merged[2];
            default: allowed = merged[0] & merged[1];
        endcase
    end

    wire [48:0] response = {~allowed, 1'b0, {43{allowed}} & {merged, tlb_entry[39:0]}, s4_id};

    // way for a fill: the matching way, else the lowest invalid one, else the replacement counter
    wire [3:0] tlb_valid = {pair1_valid, pair0_valid};
    reg  [1:0] tlb_way_choice;

    always @(*) begin
        if (pair0_hit) begin
            tlb_way_choice = {1'b0, pair0_way};
        end else if (pair1_hit) begin
            tlb_way_choice = {1'b1, pair1_way};
        end else if (!tlb_valid[0]) begin
            tlb_way_choice = 2'd0;
        end else if (!tlb_valid[1]) begin
            tlb_way_choice = 2'd1;
        end else if (!tlb_valid[2]) begin
            tlb_way_choice = 2'd2;
        end else if (!tlb_valid[3]) begin
            tlb_way_choice = 2'd3;
        end else begin
            tlb_way_choice = tlb_replace;
        end
    end

    wire perm_way_choice = perm_hit ? perm_way : (perm_valid[0] & (~perm_valid[1] | perm_replace));

    // stage valid bits
    always @(posedge lookup_clk) begin
        if (reset) begin
            s2_lookup <= 1'b0;
            s2_fill <= 1'b0;
            s2_scan <= 1'b0;
            s3_lookup <= 1'b0;
            s3_fill <= 1'b0;
            s3_scan <= 1'b0;
            s4_valid <= 1'b0;
            s4_fill <= 1'b0;
            s4_scan <= 1'b0;
            s5_miss <= 1'b0;
            s5_hit_core <= 4'd0;
            s6_miss <= 1'b0;
            s7_miss <= 1'b0;
        end else begin
            s2_lookup <= op_lookup;
            s2_fill <= op_fill_read;
            s2_scan <= op_scan_read & ~scan_abort;
            s3_lookup <= s2_lookup;
            s3_fill <= s2_fill;
            s3_scan <= s2_scan & ~scan_abort;
            s4_valid <= s3_lookup;
            s4_fill <= s3_fill;
            s4_scan <= s3_scan & ~scan_abort;
            s5_miss <= s4_valid & ~hit;
            s5_hit_core <= {4{s4_valid & hit}} & (4'b0001 << s4_core);
            s6_miss <= s5_miss;
            s7_miss <= s6_miss;
        end
    end

    // stage contents
    always @(posedge lookup_clk) begin
        s2_core <= lookup_core;
        s2_id <= lookup_word[3:0];
        s2_access <= lookup_word[59:58];
        s2_vmid <= s1_vmid;
        s2_plane <= s1_plane;
        s2_page <= s1_page;
        s3_core <= s2_core;
        s3_id <= s2_id;
        s3_access <= s2_access;
        s3_vmid <= s2_vmid;
        s3_plane <= s2_plane;
        s3_page <= s2_page;
        s4_core <= s3_core;
        s4_id <= s3_id;
        s4_access <= s3_access;
        s4_vmid <= s3_vmid;
        s4_plane <= s3_plane;
        s4_page <= s3_page;
        s5_core <= s4_core;
        s5_id <= s4_id;
        s5_access <= s4_access;
        s5_vmid <= s4_vmid;
        s5_plane <= s4_plane;
        s5_page <= s4_page;
        s5_response <= response;
        s5_perm_hit <= perm_hit;
        s5_perm_entry <= perm_entry;
        fill_tlb_way <= tlb_way_choice;
        fill_perm_way <= perm_way_choice;
    end

    // miss-table credit, counting every lookup that may still take an entry the walker has not yet counted
    wire [2:0] unreflected = {2'b00, s2_lookup} + {2'b00, s3_lookup} + {2'b00, s4_valid} + {2'b00, s5_miss} + {2'b00, s6_miss} + {2'b00, s7_miss};
    wire [2:0] unreflected_with_issue = unreflected + 3'd1;
    wire       room_for_one = miss_table_free > {3'b000, unreflected};
    wire       room_for_two = miss_table_free > {3'b000, unreflected_with_issue};

    always @(posedge lookup_clk) begin
        if (reset) begin
            miss_credit <= 1'b0;
        end else begin
            miss_credit <= op_lookup ? room_for_two : room_for_one;
        end
    end

    // scan sequence, a read and a write of cleared tags per set
    wire scan_begin = scan_pending & ~fill_busy & ~fill_taken & ~scan_abort;
    wire scan_finish = op_scan_write & (s4_page[7:0] == 8'hff);
    wire scan_stop = scan_abort & (scan_pending | scan_active);
    wire scan_pending_next = scan_start | (scan_pending & ~scan_begin & ~scan_abort);
    wire scan_active_next = scan_begin | (scan_active & ~scan_finish & ~scan_abort);

    always @(posedge lookup_clk) begin
        if (reset) begin
            scan_pending <= 1'b0;
            scan_active <= 1'b0;
            scan_phase <= 1'b0;
            scan_reads_done <= 1'b0;
            scan_set <= 8'd0;
            array_scan_done <= 1'b0;
        end else begin
            scan_pending <= scan_pending_next;
            scan_active <= scan_active_next;
            scan_phase <= ~scan_begin & ~scan_phase;
            scan_reads_done <= ~scan_begin & (scan_reads_done | (op_scan_read & (scan_set == 8'hff)));
            scan_set <= scan_begin ? 8'd0 : scan_set + {7'd0, op_scan_read};
            array_scan_done <= scan_finish | scan_stop;
        end
    end

    // fill sequence; a fill taken in the cycle of a scan start is still written before the scan begins
    wire fill_take = fill_valid & fill_ready;
    wire fill_busy_next = (fill_busy | op_fill_read) & ~op_fill_write;

    // no fill is taken from a scan start until the walker has marked the trackers in scope
    wire fill_release = mark_trackers | scan_abort | (scan_finish & core_clearing);
    wire fill_hold_next = scan_start | (fill_hold & ~fill_release);

    always @(posedge lookup_clk) begin
        if (reset) begin
            fill_taken <= 1'b0;
            fill_busy <= 1'b0;
            fill_hold <= 1'b0;
            fill_write_pending <= 1'b0;
            fill_done <= 1'b0;
            fill_ready <= 1'b0;
            tlb_replace <= 2'd0;
            perm_replace <= 1'b0;
        end else begin
            fill_taken <= fill_take;
            fill_busy <= fill_busy_next;
            fill_hold <= fill_hold_next;
            fill_write_pending <= s4_fill;
            fill_done <= op_fill_write;
            fill_ready <= ~fill_take & ~fill_busy_next & ~op_fill_write & ~fill_hold_next;
            tlb_replace <= tlb_replace + 2'd1;
            perm_replace <= ~perm_replace;
        end
    end

endmodule
