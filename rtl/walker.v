module walker #(
  parameter WALK_TRACKERS = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         core_clearing,

  input  wire         s4_valid,
  input  wire [15:0]  s4_vmid,
  input  wire [1:0]   s4_plane,
  input  wire [35:0]  s4_page,
  input  wire         s5_miss,
  input  wire [1:0]   s5_core,
  input  wire [3:0]   s5_id,
  input  wire [1:0]   s5_access,
  input  wire [15:0]  s5_vmid,
  input  wire [1:0]   s5_plane,
  input  wire [35:0]  s5_page,
  input  wire         s5_perm_hit,
  input  wire [55:0]  s5_perm_entry,
  input  wire         fill_ready,
  input  wire         fill_done,

  output wire [5:0]   miss_table_free,
  output reg          fill_valid,
  output reg  [15:0]  fill_vmid,
  output reg  [1:0]   fill_plane,
  output reg  [35:0]  fill_page,
  output reg  [50:0]  fill_tlb_data,
  output reg          fill_perm_valid,
  output reg  [55:0]  fill_perm_data,
  output reg          answer_valid,
  output reg  [1:0]   answer_core,
  output reg  [3:0]   answer_id,
  output reg  [31:0]  answer_pa,
  output reg  [7:0]   answer_attr,
  output reg  [2:0]   answer_perm,
  output reg  [1:0]   answer_fault,

  input  wire         scan_start,
  input  wire [2:0]   scope_kind,
  input  wire [15:0]  scope_vmid,
  input  wire [1:0]   scope_plane,
  input  wire [35:0]  scope_first,
  input  wire [35:0]  scope_last,
  input  wire         scan_abort,
  input  wire         mark_trackers,
  output wire         walk_scan_done,
  output reg          marked_busy,

  output reg          context_request,
  output reg  [15:0]  context_vmid,
  input  wire         context_grant,
  input  wire         context_valid,
  input  wire         context_found,
  input  wire [255:0] context_word,

  output wire         desc_req_valid,
  input  wire         desc_req_ready,
  output wire [40:0]  desc_req_addr,
  output wire [4:0]   desc_req_id,
  input  wire         desc_rsp_valid,
  output wire         desc_rsp_ready,
  input  wire [63:0]  desc_rsp_data,
  input  wire [4:0]   desc_rsp_id,
  input  wire         desc_rsp_error
);

  localparam T = WALK_TRACKERS;
  localparam integer LAST = T - 1;
  localparam integer ENTRIES = 2 * T;
  localparam [4:0] LAST_TRACKER = LAST[4:0];
  localparam [5:0] TABLE_SIZE = ENTRIES[5:0];

  localparam FAULT_NONE        = 2'd0;
  localparam FAULT_TRANSLATION = 2'd1;
  localparam FAULT_PERMISSION  = 2'd2;
  localparam FAULT_TREE_SYNC   = 2'd3;

  localparam KIND_VMID  = 3'd2;
  localparam KIND_PLANE = 3'd3;
  localparam KIND_RANGE = 3'd4;
  localparam KIND_ALL   = 3'd5;

  wire walker_clk;
  wire walker_enable;

  clock_gate walker_gate (
    .clk         (clk),
    .enable      (walker_enable),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  // tracker buses
  wire [T-1:0]    tracker_match;
  wire [T-1:0]    allocated;
  wire [T-1:0]    marked;
  wire [T-1:0]    need_setup;
  wire [T-1:0]    request_pending;
  wire [T-1:0]    done;
  wire [T-1:0]    tlb_fill;
  wire [T-1:0]    walk_fill;
  wire [T-1:0]    retire;
  wire [T-1:0]    waiting_response;
  wire [2*T-1:0]  level;
  wire [T-1:0]    skip_candidate;
  wire [9*T-1:0]  bypass_index;
  wire [41*T-1:0] request_address;
  wire [16*T-1:0] vmid;
  wire [2*T-1:0]  plane;
  wire [36*T-1:0] page;
  wire [8*T-1:0]  generation;
  wire [2*T-1:0]  fault;
  wire [32*T-1:0] physical_page;
  wire [8*T-1:0]  attributes;
  wire [3*T-1:0]  primary_permission;
  wire [3*T-1:0]  aux_permission;
  wire [T-1:0]    permission_valid;
  wire [48*T-1:0] permission_bits;
  wire [32*T-1:0] primary_pointer;

  wire [T-1:0] allocate_direct;
  wire [T-1:0] allocate_queued;
  wire [T-1:0] setup_pick;
  wire [T-1:0] setup_finish;
  wire [T-1:0] request_grant;
  wire [T-1:0] response_select;
  wire [T-1:0] fill_load;
  wire [T-1:0] fill_finish;
  wire [T-1:0] fill_drop;
  wire [T-1:0] walk_fill_start;
  wire [T-1:0] walk_fill_finish;
  wire [T-1:0] mark;
  wire [T-1:0] waiting;
  wire [T-1:0] joining;
  wire [T-1:0] answering;

  // shared buses into the trackers
  reg  [2:0]  direct_skip_permission;
  wire [15:0] queued_vmid;
  wire [1:0]  queued_plane;
  wire [35:0] queued_page;
  reg  [1:0]  finish_fault;
  reg  [31:0] finish_primary_base;
  reg         finish_level3;
  reg  [31:0] finish_aux_base;
  reg  [7:0]  finish_generation;
  reg         finish_skip;
  reg  [T-1:0] bypass_sent;
  wire        response_valid;
  wire [4:0]  response_id;
  wire [63:0] response_data;
  wire        response_error;

  integer group_page;

  always @(*) begin
    direct_skip_permission = 3'b000;
    for (group_page = 0; group_page < 16; group_page = group_page + 1)
      if (s5_page[3:0] == group_page[3:0])
        direct_skip_permission = direct_skip_permission | s5_perm_entry[3 * group_page +: 3];
  end

  genvar index;
  generate
    for (index = 0; index < T; index = index + 1) begin : tracker
      walk_tracker walk (
        .clk                    (walker_clk),
        .reset                  (reset),
        .s4_vmid                (s4_vmid),
        .s4_plane               (s4_plane),
        .s4_page                (s4_page),
        .s4_match               (tracker_match[index]),
        .allocate_direct        (allocate_direct[index]),
        .direct_vmid            (s5_vmid),
        .direct_plane           (s5_plane),
        .direct_page            (s5_page),
        .direct_skip_candidate  (s5_perm_hit),
        .direct_skip_generation (s5_perm_entry[55:48]),
        .direct_skip_permission (direct_skip_permission),
        .allocate_queued        (allocate_queued[index]),
        .queued_vmid            (queued_vmid),
        .queued_plane           (queued_plane),
        .queued_page            (queued_page),
        .setup_pick             (setup_pick[index]),
        .setup_finish           (setup_finish[index]),
        .finish_fault           (finish_fault),
        .finish_primary_base    (finish_primary_base),
        .finish_level3          (finish_level3),
        .finish_aux_base        (finish_aux_base),
        .finish_generation      (finish_generation),
        .finish_skip            (finish_skip),
        .request_grant          (request_grant[index] || bypass_sent[index]),
        .response_select        (response_select[index]),
        .response_data          (response_data),
        .response_error         (response_error),
        .waiting_response       (waiting_response[index]),
        .level                  (level[2 * index +: 2]),
        .bypass_index           (bypass_index[9 * index +: 9]),
        .request_address        (request_address[41 * index +: 41]),
        .fill_load              (fill_load[index]),
        .fill_done              (fill_finish[index]),
        .fill_drop              (fill_drop[index]),
        .walk_fill_start        (walk_fill_start[index]),
        .walk_fill_done         (walk_fill_finish[index]),
        .mark                   (mark[index]),
        .waiting                (waiting[index]),
        .joining                (joining[index]),
        .answering              (answering[index]),
        .allocated              (allocated[index]),
        .marked                 (marked[index]),
        .need_setup             (need_setup[index]),
        .request_pending        (request_pending[index]),
        .done                   (done[index]),
        .tlb_fill               (tlb_fill[index]),
        .walk_fill              (walk_fill[index]),
        .retire                 (retire[index]),
        .vmid                   (vmid[16 * index +: 16]),
        .plane                  (plane[2 * index +: 2]),
        .page                   (page[36 * index +: 36]),
        .skip_candidate         (skip_candidate[index]),
        .generation             (generation[8 * index +: 8]),
        .fault                  (fault[2 * index +: 2]),
        .physical_page          (physical_page[32 * index +: 32]),
        .attributes             (attributes[8 * index +: 8]),
        .primary_permission     (primary_permission[3 * index +: 3]),
        .aux_permission         (aux_permission[3 * index +: 3]),
        .permission_valid       (permission_valid[index]),
        .permission_bits        (permission_bits[48 * index +: 48]),
        .primary_pointer        (primary_pointer[32 * index +: 32])
      );
    end
  endgenerate

  // miss table and the S5 registers of the page match
  reg       match_valid;
  reg       match_tracker_hit;
  reg [4:0] match_tracker;
  reg       match_leader_hit;
  reg [5:0] match_leader;
  reg [2*T-1:0] match_leader_select;
  reg       match_previous;
  reg       previous_tracker;
  reg       previous_new;
  reg [5:0] previous_number;

  wire       leader_hit;
  wire [5:0] leader_index;
  wire [2*T-1:0] leader_select;
  wire       resolve_assigned;
  wire [4:0] resolve_tracker;
  wire       resolve_candidate;
  wire       write_assigned;
  wire       write_leader;
  wire [5:0] write_link;
  wire [5:0] write_index;
  wire       candidate_valid;
  wire       queued_allocate;
  wire [4:0] queued_tracker;
  wire       pick_valid;
  wire [1:0] pick_core;
  wire [3:0] pick_id;
  wire [1:0] pick_access;
  wire [4:0] pick_tracker;

  miss_table #(.TRACKERS(T)) misses (
    .clk              (walker_clk),
    .reset            (reset),
    .s4_vmid          (s4_vmid),
    .s4_plane         (s4_plane),
    .s4_page          (s4_page),
    .s4_leader_hit    (leader_hit),
    .s4_leader        (leader_index),
    .s4_leader_select (leader_select),
    .resolve_select   (match_leader_select),
    .resolve_assigned (resolve_assigned),
    .resolve_tracker  (resolve_tracker),
    .resolve_candidate (resolve_candidate),
    .write_valid      (s5_miss),
    .write_core       (s5_core),
    .write_id         (s5_id),
    .write_access     (s5_access),
    .write_vmid       (s5_vmid),
    .write_plane      (s5_plane),
    .write_page       (s5_page),
    .write_assigned   (write_assigned),
    .write_leader     (write_leader),
    .write_link       (write_link),
    .write_index      (write_index),
    .candidate_valid  (candidate_valid),
    .candidate_vmid   (queued_vmid),
    .candidate_plane  (queued_plane),
    .candidate_page   (queued_page),
    .allocate         (queued_allocate),
    .allocate_tracker (queued_tracker),
    .tracker_done     (done),
    .tracker_waiting  (waiting),
    .pick_valid       (pick_valid),
    .pick_core        (pick_core),
    .pick_id          (pick_id),
    .pick_access      (pick_access),
    .pick_tracker     (pick_tracker),
    .free_count       (miss_table_free)
  );

  // S4 page match, registered for S5
  wire [4:0] tracker_match_index;
  wire       s5_key_match = s5_miss && s4_vmid == s5_vmid && s4_plane == s5_plane && s4_page == s5_page;

  one_hot_index #(.WIDTH(T), .INDEX_BITS(5)) match_encode (
    .one_hot (tracker_match),
    .index   (tracker_match_index)
  );

  always @(posedge walker_clk) begin
    if (reset) begin
      match_valid <= 1'b0;
      match_tracker_hit <= 1'b0;
      match_leader_hit <= 1'b0;
      match_previous <= 1'b0;
    end else begin
      match_valid <= s4_valid;
      match_tracker_hit <= s4_valid && |tracker_match;
      match_leader_hit <= s4_valid && leader_hit;
      match_previous <= s4_valid && s5_key_match;
    end
  end

  always @(posedge walker_clk) begin
    match_tracker <= tracker_match_index;
    match_leader <= leader_index;
    match_leader_select <= leader_select;
  end

  // free trackers reserved a cycle ahead, one for the miss table and one for a miss at S5
  reg  [T-1:0] queued_reserve;
  reg  [T-1:0] direct_reserve;
  wire [T-1:0] available = ~allocated & ~queued_reserve & ~direct_reserve;
  wire [T-1:0] available_reversed;
  wire [T-1:0] available_below;
  wire [T-1:0] available_above_reversed;
  wire [T-1:0] available_above;
  wire [T-1:0] available_lowest = available & ~available_below;
  wire [T-1:0] available_highest = available & ~available_above;
  wire         available_two = available_lowest != available_highest;
  wire [4:0]   direct_tracker;

  generate
    for (index = 0; index < T; index = index + 1) begin : reverse
      assign available_reversed[index] = available[T - 1 - index];
      assign available_above[index] = available_above_reversed[T - 1 - index];
    end
  endgenerate

  prefix_or #(.WIDTH(T)) available_low_scan (
    .bits  (available),
    .below (available_below)
  );

  prefix_or #(.WIDTH(T)) available_high_scan (
    .bits  (available_reversed),
    .below (available_above_reversed)
  );

  one_hot_index #(.WIDTH(T), .INDEX_BITS(5)) queued_encode (
    .one_hot (queued_reserve),
    .index   (queued_tracker)
  );

  one_hot_index #(.WIDTH(T), .INDEX_BITS(5)) direct_encode (
    .one_hot (direct_reserve),
    .index   (direct_tracker)
  );

  wire direct_available = |direct_reserve;

  assign queued_allocate = candidate_valid && |queued_reserve;
  assign allocate_queued = queued_allocate ? queued_reserve : {T{1'b0}};

  // S5: join a tracker or a waiting group, or start one. Only a leader matched at S4
  // can have been given a tracker since; a group reached through the previous miss
  // was opened by it in the last cycle and cannot be the miss table's candidate yet.
  reg       join_tracker;
  reg       new_tracker;
  reg       new_leader;
  reg [4:0] destination;
  reg [5:0] group_leader;

  always @(*) begin
    join_tracker = 1'b0;
    new_tracker = 1'b0;
    new_leader = 1'b0;
    destination = match_tracker;
    group_leader = match_leader;
    if (match_tracker_hit) begin
      join_tracker = 1'b1;
    end else if (match_leader_hit && resolve_assigned) begin
      join_tracker = 1'b1;
      destination = resolve_tracker;
    end else if (match_leader_hit && queued_allocate && resolve_candidate) begin
      join_tracker = 1'b1;
      destination = queued_tracker;
    end else if (match_leader_hit) begin
      group_leader = match_leader;
    end else if (match_previous && previous_tracker && previous_new) begin
      // a tracker that the previous miss merely joined is matched at S4 while it is
      // open, so following the previous miss there would join a closed tracker
      join_tracker = 1'b1;
      destination = previous_number[4:0];
    end else if (match_previous && !previous_tracker) begin
      group_leader = previous_number;
    end else if (direct_available) begin
      new_tracker = 1'b1;
      destination = direct_tracker;
    end else begin
      new_leader = 1'b1;
    end
  end

  assign write_assigned = join_tracker || new_tracker;
  assign write_leader = new_leader;
  assign write_link = write_assigned ? {1'b0, destination} : group_leader;
  assign allocate_direct = s5_miss && new_tracker ? direct_reserve : {T{1'b0}};

  wire queued_refill = !(|queued_reserve) || queued_allocate;
  wire direct_refill = !(|direct_reserve) || (s5_miss && new_tracker);

  always @(posedge walker_clk) begin
    if (reset) begin
      queued_reserve <= {{T-1{1'b0}}, 1'b1};
      direct_reserve <= {1'b1, {T-1{1'b0}}};
    end else begin
      if (queued_refill)
        queued_reserve <= available_lowest;
      if (direct_refill && queued_refill)
        direct_reserve <= available_two ? available_highest : {T{1'b0}};
      else if (direct_refill)
        direct_reserve <= available_highest;
    end
  end

  assign joining = match_valid && match_tracker_hit ? {{T-1{1'b0}}, 1'b1} << match_tracker : {T{1'b0}};

  always @(posedge walker_clk) begin
    if (s5_miss) begin
      previous_new <= new_tracker;
      previous_tracker <= write_assigned;
      previous_number <= new_leader ? write_index : write_link;
    end
  end

  // key read port, shared by the setup and the marking sweep
  reg          sweep_scan;
  reg  [4:0]   sweep_index;
  wire [T-1:0] sweep_select = {{T-1{1'b0}}, 1'b1} << sweep_index;
  wire [T-1:0] setup_grant;
  wire [T-1:0] key_select = sweep_scan ? sweep_select : setup_grant;
  reg  [15:0]  key_vmid;
  reg  [1:0]   key_plane;
  reg  [26:0]  key_span;
  reg          key_skip_candidate;
  reg  [7:0]   key_generation;

  integer position;

  always @(*) begin
    key_vmid = 16'd0;
    key_plane = 2'd0;
    key_span = 27'd0;
    key_skip_candidate = 1'b0;
    key_generation = 8'd0;
    for (position = 0; position < T; position = position + 1) begin
      key_vmid = key_vmid | ({16{key_select[position]}} & vmid[16 * position +: 16]);
      key_plane = key_plane | ({2{key_select[position]}} & plane[2 * position +: 2]);
      key_span = key_span | ({27{key_select[position]}} & page[36 * position + 9 +: 27]);
      key_skip_candidate = key_skip_candidate | (key_select[position] & skip_candidate[position]);
      key_generation = key_generation | ({8{key_select[position]}} & generation[8 * position +: 8]);
    end
  end

  // setup: context read with the walk-cache lookup beside it, one tracker at a time
  reg        setup_busy;
  reg        setup_granted;
  reg [4:0]  setup_owner;
  reg [26:0] setup_span;
  reg [1:0]  setup_plane;
  reg        setup_skip_candidate;
  reg [7:0]  setup_skip_generation;
  reg        lookup_start;

  wire        lookup_hit;
  wire [7:0]  lookup_generation;
  wire [31:0] lookup_base;
  wire [4:0]  setup_index;

  wire setup_done = setup_granted && context_valid;
  wire setup_take = (!setup_busy || setup_done) && !sweep_scan && |need_setup;

  round_robin #(.WIDTH(T)) setup_arbiter (
    .clk     (walker_clk),
    .reset   (reset),
    .request (need_setup),
    .advance (setup_take),
    .grant   (setup_grant)
  );

  one_hot_index #(.WIDTH(T), .INDEX_BITS(5)) setup_encode (
    .one_hot (setup_grant),
    .index   (setup_index)
  );

  assign setup_pick = setup_take ? setup_grant : {T{1'b0}};

  always @(posedge walker_clk) begin
    if (reset) begin
      setup_busy <= 1'b0;
      setup_granted <= 1'b0;
      context_request <= 1'b0;
      lookup_start <= 1'b0;
    end else begin
      lookup_start <= setup_take;
      if (setup_take) begin
        setup_busy <= 1'b1;
        setup_granted <= 1'b0;
        context_request <= 1'b1;
      end else begin
        if (context_request && context_grant) begin
          context_request <= 1'b0;
          setup_granted <= 1'b1;
        end
        if (setup_done) begin
          setup_busy <= 1'b0;
          setup_granted <= 1'b0;
        end
      end
    end
  end

  always @(posedge walker_clk) begin
    if (setup_take) begin
      setup_owner <= setup_index;
      context_vmid <= key_vmid;
      setup_span <= key_span;
      setup_plane <= key_plane;
      setup_skip_candidate <= key_skip_candidate;
      setup_skip_generation <= key_generation;
    end
  end

  // context word fields
  reg  [39:0] plane_field;

  always @(*) begin
    case (setup_plane)
      2'd0: plane_field = context_word[135:96];
      2'd1: plane_field = context_word[175:136];
      2'd2: plane_field = context_word[215:176];
      default: plane_field = context_word[255:216];
    endcase
  end

  wire [7:0]  aux_generation = plane_field[39:32];
  wire [7:0]  primary_generation = context_word[39:32];
  wire        walk_cache_usable = lookup_hit && lookup_generation == primary_generation;

  wire [1:0] context_fault = !context_found ? FAULT_TRANSLATION : aux_generation != primary_generation ? FAULT_TREE_SYNC : FAULT_NONE;

  // the context result is applied to its tracker a cycle later
  reg        finish_valid;
  reg  [4:0] finish_owner;

  always @(posedge walker_clk) begin
    if (reset)
      finish_valid <= 1'b0;
    else
      finish_valid <= setup_done;
  end

  always @(posedge walker_clk) begin
    if (setup_done) begin
      finish_owner <= setup_owner;
      finish_fault <= context_fault;
      finish_primary_base <= walk_cache_usable ? lookup_base : context_word[95:64];
      finish_level3 <= walk_cache_usable;
      finish_aux_base <= plane_field[31:0];
      finish_generation <= primary_generation;
      finish_skip <= setup_skip_candidate && setup_skip_generation == aux_generation;
    end
  end

  assign setup_finish = finish_valid ? {{T-1{1'b0}}, 1'b1} << finish_owner : {T{1'b0}};

  // descriptor channel: a table descriptor that needs no other tracker's turn goes straight out
  reg  [1:0]  response_level;
  reg         response_waiting;
  reg  [8:0]  bypass_next_index;
  wire        bypass_grant;

  always @(*) begin
    response_level = 2'd0;
    response_waiting = 1'b0;
    bypass_next_index = 9'd0;
    for (position = 0; position < T; position = position + 1) begin
      response_level = response_level | ({2{response_select[position]}} & level[2 * position +: 2]);
      response_waiting = response_waiting | (response_select[position] & waiting_response[position]);
      bypass_next_index = bypass_next_index | ({9{response_select[position]}} & bypass_index[9 * position +: 9]);
    end
  end

  wire bypass_request = response_waiting && !response_error && response_data[0] && response_data[1] && response_level != 2'd3;

  assign response_select = response_valid ? {{T-1{1'b0}}, 1'b1} << response_id : {T{1'b0}};

  // a tracker sent by the bypass is told a cycle later and kept from the arbiter meanwhile
  always @(posedge walker_clk) begin
    if (reset)
      bypass_sent <= {T{1'b0}};
    else
      bypass_sent <= bypass_grant ? response_select : {T{1'b0}};
  end

  descriptor_port #(.TRACKERS(T)) descriptors (
    .clk             (walker_clk),
    .reset           (reset),
    .core_clearing   (core_clearing),
    .pending         (request_pending & ~bypass_sent),
    .pending_address (request_address),
    .grant           (request_grant),
    .bypass_request  (bypass_request),
    .bypass_address  ({response_data[43:12], bypass_next_index}),
    .bypass_id       (response_id),
    .bypass_grant    (bypass_grant),
    .desc_req_valid  (desc_req_valid),
    .desc_req_ready  (desc_req_ready),
    .desc_req_addr   (desc_req_addr),
    .desc_req_id     (desc_req_id),
    .desc_rsp_valid  (desc_rsp_valid),
    .desc_rsp_ready  (desc_rsp_ready),
    .desc_rsp_data   (desc_rsp_data),
    .desc_rsp_id     (desc_rsp_id),
    .desc_rsp_error  (desc_rsp_error),
    .response_valid  (response_valid),
    .response_id     (response_id),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // invalidation window: no fill starts from scan_start until the sweep has marked
  reg          scan_window;
  reg          sweep_check;
  reg          sweep_mark;
  reg  [4:0]   sweep_check_index;
  reg  [15:0]  sweep_vmid;
  reg  [1:0]   sweep_plane;
  reg  [26:0]  sweep_span;
  reg  [T-1:0] sweep_snapshot;

  wire scan_window_next = (scan_window || (scan_start && !core_clearing)) && !mark_trackers && !scan_abort;
  wire sweep_active = sweep_scan || sweep_check || sweep_mark;
  wire window = scan_window || sweep_active;
  wire window_next = scan_window_next || mark_trackers || sweep_scan || sweep_check;
  wire fill_allowed = !window && !scan_start && !mark_trackers;
  wire sweep_last = sweep_index == LAST_TRACKER;

  always @(posedge walker_clk) begin
    if (reset) begin
      scan_window <= 1'b0;
      sweep_scan <= 1'b0;
      sweep_check <= 1'b0;
      sweep_snapshot <= {T{1'b0}};
      marked_busy <= 1'b0;
    end else begin
      scan_window <= scan_window_next;
      sweep_check <= sweep_scan && |(sweep_snapshot & sweep_select);
      marked_busy <= mark_trackers || sweep_active || |(allocated & marked);
      if (mark_trackers) begin
        sweep_scan <= 1'b1;
        sweep_snapshot <= allocated & ~retire;
      end else begin
        if (sweep_scan && sweep_last)
          sweep_scan <= 1'b0;
        sweep_snapshot <= sweep_snapshot & ~retire;
      end
    end
  end

  always @(posedge walker_clk) begin
    if (mark_trackers)
      sweep_index <= 5'd0;
    else if (sweep_scan && !sweep_last)
      sweep_index <= sweep_index + 5'd1;
  end

  always @(posedge walker_clk) begin
    sweep_check_index <= sweep_index;
    sweep_vmid <= key_vmid;
    sweep_plane <= key_plane;
    sweep_span <= key_span;
  end

  // scope of a tracker: its VMID, plane and 2 MB span
  wire sweep_vmid_match = sweep_vmid == scope_vmid;
  wire sweep_span_match = sweep_span >= scope_first[35:9] && sweep_span <= scope_last[35:9];
  reg  sweep_in_scope;

  always @(*) begin
    case (scope_kind)
      KIND_VMID:  sweep_in_scope = sweep_vmid_match;
      KIND_PLANE: sweep_in_scope = sweep_vmid_match && sweep_plane == scope_plane;
      KIND_RANGE: sweep_in_scope = sweep_vmid_match && sweep_span_match;
      KIND_ALL:   sweep_in_scope = 1'b1;
      default:    sweep_in_scope = 1'b0;
    endcase
  end

  reg [4:0] sweep_mark_index;

  always @(posedge walker_clk) begin
    if (reset)
      sweep_mark <= 1'b0;
    else
      sweep_mark <= sweep_check && sweep_in_scope;
  end

  always @(posedge walker_clk) begin
    sweep_mark_index <= sweep_check_index;
  end

  wire [T-1:0] sweep_target = {{T-1{1'b0}}, 1'b1} << sweep_mark_index;

  assign mark = sweep_mark ? sweep_target & sweep_snapshot : {T{1'b0}};

  // TLB and permission-cache fill request
  reg         fill_loaded;
  reg         fill_taken;
  reg  [4:0]  fill_owner;
  wire [T-1:0] fill_grant;
  wire [4:0]   fill_index;
  wire [T-1:0] fill_owner_select = {{T-1{1'b0}}, 1'b1} << fill_owner;

  wire fill_load_now = !fill_loaded && fill_allowed && |tlb_fill;
  wire fill_taken_now = fill_valid && fill_ready;
  wire fill_finished = fill_loaded && fill_done;
  wire fill_dropped = fill_loaded && !fill_taken && !fill_taken_now && |(mark & fill_owner_select);
  wire fill_loaded_next = fill_load_now || (fill_loaded && !fill_finished && !fill_dropped);
  wire fill_taken_next = fill_loaded_next && !fill_load_now && (fill_taken || fill_taken_now);

  round_robin #(.WIDTH(T)) fill_arbiter (
    .clk     (walker_clk),
    .reset   (reset),
    .request (tlb_fill),
    .advance (fill_load_now),
    .grant   (fill_grant)
  );

  one_hot_index #(.WIDTH(T), .INDEX_BITS(5)) fill_encode (
    .one_hot (fill_grant),
    .index   (fill_index)
  );

  assign fill_load = fill_load_now ? fill_grant : {T{1'b0}};
  assign fill_finish = fill_finished ? fill_owner_select : {T{1'b0}};
  assign fill_drop = fill_dropped ? fill_owner_select : {T{1'b0}};

  // a fill not yet taken is withdrawn while the window is open
  always @(posedge walker_clk) begin
    if (reset) begin
      fill_loaded <= 1'b0;
      fill_taken <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fill_loaded <= fill_loaded_next;
      fill_taken <= fill_taken_next;
      fill_valid <= fill_loaded_next && (fill_taken_next || !window_next);
    end
  end

  reg [15:0] fill_mux_vmid;
  reg [1:0]  fill_mux_plane;
  reg [35:0] fill_mux_page;
  reg [50:0] fill_mux_tlb;
  reg        fill_mux_perm_valid;
  reg [55:0] fill_mux_perm;

  always @(*) begin
    fill_mux_vmid = 16'd0;
    fill_mux_plane = 2'd0;
    fill_mux_page = 36'd0;
    fill_mux_tlb = 51'd0;
    fill_mux_perm_valid = 1'b0;
    fill_mux_perm = 56'd0;
    for (position = 0; position < T; position = position + 1) begin
      fill_mux_vmid = fill_mux_vmid | ({16{fill_grant[position]}} & vmid[16 * position +: 16]);
      fill_mux_plane = fill_mux_plane | ({2{fill_grant[position]}} & plane[2 * position +: 2]);
      fill_mux_page = fill_mux_page | ({36{fill_grant[position]}} & page[36 * position +: 36]);
      fill_mux_tlb = fill_mux_tlb | ({51{fill_grant[position]}} & {generation[8 * position +: 8], primary_permission[3 * position +: 3], attributes[8 * position +: 8], physical_page[32 * position +: 32]});
      fill_mux_perm_valid = fill_mux_perm_valid | (fill_grant[position] & permission_valid[position]);
      fill_mux_perm = fill_mux_perm | ({56{fill_grant[position]}} & {generation[8 * position +: 8], permission_bits[48 * position +: 48]});
    end
  end

  always @(posedge walker_clk) begin
    if (fill_load_now) begin
      fill_owner <= fill_index;
      fill_vmid <= fill_mux_vmid;
      fill_plane <= fill_mux_plane;
      fill_page <= fill_mux_page;
      fill_tlb_data <= fill_mux_tlb;
      fill_perm_valid <= fill_mux_perm_valid;
      fill_perm_data <= fill_mux_perm;
    end
  end

  // walk-cache fill
  wire         walk_fill_busy;
  wire         walk_fill_done;
  wire [T-1:0] walk_fill_grant;
  wire [4:0]   walk_fill_index;
  reg  [4:0]   walk_fill_owner;
  wire         walk_fill_now = fill_allowed && !walk_fill_busy && |walk_fill;

  round_robin #(.WIDTH(T)) walk_fill_arbiter (
    .clk     (walker_clk),
    .reset   (reset),
    .request (walk_fill),
    .advance (walk_fill_now),
    .grant   (walk_fill_grant)
  );

  one_hot_index #(.WIDTH(T), .INDEX_BITS(5)) walk_fill_encode (
    .one_hot (walk_fill_grant),
    .index   (walk_fill_index)
  );

  assign walk_fill_start = walk_fill_now ? walk_fill_grant : {T{1'b0}};
  assign walk_fill_finish = walk_fill_done ? {{T-1{1'b0}}, 1'b1} << walk_fill_owner : {T{1'b0}};

  always @(posedge walker_clk) begin
    if (walk_fill_now)
      walk_fill_owner <= walk_fill_index;
  end

  reg [15:0] walk_fill_vmid;
  reg [26:0] walk_fill_span;
  reg [7:0]  walk_fill_generation;
  reg [31:0] walk_fill_base;

  always @(*) begin
    walk_fill_vmid = 16'd0;
    walk_fill_span = 27'd0;
    walk_fill_generation = 8'd0;
    walk_fill_base = 32'd0;
    for (position = 0; position < T; position = position + 1) begin
      walk_fill_vmid = walk_fill_vmid | ({16{walk_fill_grant[position]}} & vmid[16 * position +: 16]);
      walk_fill_span = walk_fill_span | ({27{walk_fill_grant[position]}} & page[36 * position + 9 +: 27]);
      walk_fill_generation = walk_fill_generation | ({8{walk_fill_grant[position]}} & generation[8 * position +: 8]);
      walk_fill_base = walk_fill_base | ({32{walk_fill_grant[position]}} & primary_pointer[32 * position +: 32]);
    end
  end

  wire walk_cache_active;

  walk_cache walk_cache (
    .clk               (walker_clk),
    .reset             (reset),
    .lookup_start      (lookup_start),
    .lookup_vmid       (context_vmid),
    .lookup_span       (setup_span),
    .lookup_hit        (lookup_hit),
    .lookup_generation (lookup_generation),
    .lookup_base       (lookup_base),
    .fill_start        (walk_fill_now),
    .fill_vmid         (walk_fill_vmid),
    .fill_span         (walk_fill_span),
    .fill_generation   (walk_fill_generation),
    .fill_base         (walk_fill_base),
    .fill_busy         (walk_fill_busy),
    .fill_done         (walk_fill_done),
    .scan_start        (scan_start),
    .scope_kind        (scope_kind),
    .scope_vmid        (scope_vmid),
    .scope_first_span  (scope_first[35:9]),
    .scope_last_span   (scope_last[35:9]),
    .scan_abort        (scan_abort),
    .walk_scan_done    (walk_scan_done),
    .active            (walk_cache_active)
  );

  // answers: each request checked against its own access type
  wire [T-1:0] pick_select = {{T-1{1'b0}}, 1'b1} << pick_tracker;
  reg  [1:0]   pick_fault;
  reg  [31:0]  pick_pa;
  reg  [7:0]   pick_attr;
  reg  [2:0]   pick_perm;
  reg  [2:0]   needed;

  always @(*) begin
    pick_fault = 2'd0;
    pick_pa = 32'd0;
    pick_attr = 8'd0;
    pick_perm = 3'd0;
    for (position = 0; position < T; position = position + 1) begin
      pick_fault = pick_fault | ({2{pick_select[position]}} & fault[2 * position +: 2]);
      pick_pa = pick_pa | ({32{pick_select[position]}} & physical_page[32 * position +: 32]);
      pick_attr = pick_attr | ({8{pick_select[position]}} & attributes[8 * position +: 8]);
      pick_perm = pick_perm | ({3{pick_select[position]}} & primary_permission[3 * position +: 3] & aux_permission[3 * position +: 3]);
    end
  end

  always @(*) begin
    case (pick_access)
      2'd0: needed = 3'b001;
      2'd1: needed = 3'b010;
      2'd2: needed = 3'b100;
      default: needed = 3'b011;
    endcase
  end

  wire [1:0] answer_code = pick_fault != FAULT_NONE ? pick_fault : (pick_perm & needed) == needed ? FAULT_NONE : FAULT_PERMISSION;
  wire       answer_clean = answer_code == FAULT_NONE;

  assign answering = pick_valid ? pick_select : {T{1'b0}};

  always @(posedge walker_clk) begin
    if (reset)
      answer_valid <= 1'b0;
    else
      answer_valid <= pick_valid;
  end

  always @(posedge walker_clk) begin
    answer_core <= pick_core;
    answer_id <= pick_id;
    answer_fault <= answer_code;
    answer_pa <= answer_clean ? pick_pa : 32'd0;
    answer_attr <= answer_clean ? pick_attr : 8'd0;
    answer_perm <= answer_clean ? pick_perm : 3'd0;
  end

  // clock gate enable: every event that changes a register behind the gate
  wire table_busy = miss_table_free != TABLE_SIZE;
  wire ready_change = desc_rsp_ready == core_clearing;

  assign walker_enable = reset || s4_valid || s5_miss || match_valid || scan_start || scan_abort || mark_trackers || |allocated || table_busy || pick_valid || answer_valid || sweep_active || marked_busy || walk_cache_active || ready_change;

endmodule
