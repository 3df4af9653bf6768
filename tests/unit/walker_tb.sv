`timescale 1ns / 1ps

module walker_tb;

  parameter TRACKERS = 16;
  localparam ENTRIES = 2 * TRACKERS;
  localparam PRIMARY_TABLES = 32'h0010_0000;
  localparam AUX_TABLES = 32'h0020_0000;

  bit clk = 1'b0;
  always #0.5555 clk = ~clk;

  bit reset = 1'b1;
  bit core_clearing = 1'b0;

  // lookup pipeline side
  bit         s4_valid;
  bit [15:0]  s4_vmid;
  bit [1:0]   s4_plane;
  bit [35:0]  s4_page;
  bit         s5_miss;
  bit [1:0]   s5_core;
  bit [3:0]   s5_id;
  bit [1:0]   s5_access;
  bit [15:0]  s5_vmid;
  bit [1:0]   s5_plane;
  bit [35:0]  s5_page;
  bit         s5_perm_hit;
  bit [55:0]  s5_perm_entry;
  bit         fill_ready;
  bit         fill_done;
  wire [5:0]  miss_table_free;
  wire        fill_valid;
  wire [15:0] fill_vmid;
  wire [1:0]  fill_plane;
  wire [35:0] fill_page;
  wire [50:0] fill_tlb_data;
  wire        fill_perm_valid;
  wire [55:0] fill_perm_data;
  wire        answer_valid;
  wire [1:0]  answer_core;
  wire [3:0]  answer_id;
  wire [31:0] answer_pa;
  wire [7:0]  answer_attr;
  wire [2:0]  answer_perm;
  wire [1:0]  answer_fault;

  // maintenance side
  bit         scan_start;
  bit [2:0]   scope_kind;
  bit [15:0]  scope_vmid;
  bit [1:0]   scope_plane;
  bit [35:0]  scope_first;
  bit [35:0]  scope_last;
  bit         scan_abort;
  bit         mark_trackers;
  wire        walk_scan_done;
  wire        marked_busy;

  // realm context side
  wire         context_request;
  wire [15:0]  context_vmid;
  bit          grant_allowed;
  wire         context_grant = context_request && grant_allowed;
  bit          context_valid;
  bit          context_found;
  bit [255:0]  context_word;

  // descriptor channel
  wire        desc_req_valid;
  bit         desc_req_ready;
  wire [40:0] desc_req_addr;
  wire [4:0]  desc_req_id;
  bit         desc_rsp_valid;
  wire        desc_rsp_ready;
  bit [63:0]  desc_rsp_data;
  bit [4:0]   desc_rsp_id;
  bit         desc_rsp_error;

  walker #(.WALK_TRACKERS(TRACKERS)) dut (
    .clk (clk), .reset (reset), .scan_en (1'b0), .core_clearing (core_clearing),
    .s4_valid (s4_valid), .s4_vmid (s4_vmid), .s4_plane (s4_plane), .s4_page (s4_page),
    .s5_miss (s5_miss), .s5_core (s5_core), .s5_id (s5_id), .s5_access (s5_access),
    .s5_vmid (s5_vmid), .s5_plane (s5_plane), .s5_page (s5_page),
    .s5_perm_hit (s5_perm_hit), .s5_perm_entry (s5_perm_entry),
    .fill_ready (fill_ready), .fill_done (fill_done),
    .miss_table_free (miss_table_free), .fill_valid (fill_valid), .fill_vmid (fill_vmid),
    .fill_plane (fill_plane), .fill_page (fill_page), .fill_tlb_data (fill_tlb_data),
    .fill_perm_valid (fill_perm_valid), .fill_perm_data (fill_perm_data),
    .answer_valid (answer_valid), .answer_core (answer_core), .answer_id (answer_id),
    .answer_pa (answer_pa), .answer_attr (answer_attr), .answer_perm (answer_perm),
    .answer_fault (answer_fault),
    .scan_start (scan_start), .scope_kind (scope_kind), .scope_vmid (scope_vmid),
    .scope_plane (scope_plane), .scope_first (scope_first), .scope_last (scope_last),
    .scan_abort (scan_abort), .mark_trackers (mark_trackers),
    .walk_scan_done (walk_scan_done), .marked_busy (marked_busy),
    .context_request (context_request), .context_vmid (context_vmid),
    .context_grant (context_grant), .context_valid (context_valid),
    .context_found (context_found), .context_word (context_word),
    .desc_req_valid (desc_req_valid), .desc_req_ready (desc_req_ready),
    .desc_req_addr (desc_req_addr), .desc_req_id (desc_req_id),
    .desc_rsp_valid (desc_rsp_valid), .desc_rsp_ready (desc_rsp_ready),
    .desc_rsp_data (desc_rsp_data), .desc_rsp_id (desc_rsp_id), .desc_rsp_error (desc_rsp_error)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // memory, realm contexts and the reference translation

  bit [63:0] memory [bit [40:0]];
  bit        read_error [bit [40:0]];
  bit [31:0] next_primary_table = PRIMARY_TABLES;
  bit [31:0] next_aux_table = AUX_TABLES;

  typedef struct {
    bit        valid;
    bit [7:0]  primary_generation;
    bit [31:0] primary_root;
    bit [31:0] aux_root [4];
    bit [7:0]  aux_generation [4];
  } realm_t;

  realm_t realms [bit [15:0]];

  function automatic bit [8:0] level_index(bit [35:0] page, int level, bit aux);
    case (level)
      0: return page[35:27];
      1: return page[26:18];
      2: return page[17:9];
      default: return aux ? {4'd0, page[8:4]} : page[8:0];
    endcase
  endfunction

  function automatic bit [63:0] table_descriptor(bit [31:0] base);
    return {20'd0, base, 10'd0, 2'b11};
  endfunction

  function automatic bit [63:0] page_descriptor(bit [31:0] pa, bit [7:0] attr, bit [2:0] perm);
    return {attr, 12'd0, pa, 7'd0, perm, 2'b11};
  endfunction

  function automatic bit [63:0] permission_descriptor(bit [47:0] perms);
    return {1'b1, 15'd0, perms};
  endfunction

  function automatic bit [31:0] new_table(bit aux);
    bit [31:0] base;
    if (aux) begin
      base = next_aux_table;
      next_aux_table++;
    end else begin
      base = next_primary_table;
      next_primary_table++;
    end
    return base;
  endfunction

  // descriptor address of a leaf, building the tables above it
  function automatic bit [40:0] leaf_address(bit [31:0] root, bit [35:0] page, bit aux);
    bit [31:0] base = root;
    bit [40:0] address;
    for (int level = 0; level < 3; level++) begin
      address = {base, level_index(page, level, aux)};
      if (!memory.exists(address) || memory[address][1:0] != 2'b11)
        memory[address] = table_descriptor(new_table(aux));
      base = memory[address][43:12];
    end
    return {base, level_index(page, 3, aux)};
  endfunction

  function automatic bit [40:0] table_address(bit [31:0] root, bit [35:0] page, bit aux, int depth);
    bit [31:0] base = root;
    bit [40:0] address;
    for (int level = 0; level < depth; level++) begin
      address = {base, level_index(page, level, aux)};
      base = memory[address][43:12];
    end
    return {base, level_index(page, depth, aux)};
  endfunction

  function automatic void map_page(bit [15:0] vmid, bit [35:0] page, bit [31:0] pa, bit [7:0] attr, bit [2:0] perm);
    memory[leaf_address(realms[vmid].primary_root, page, 1'b0)] = page_descriptor(pa, attr, perm);
  endfunction

  function automatic void map_permission(bit [15:0] vmid, bit [1:0] plane, bit [35:0] page, bit [47:0] perms);
    memory[leaf_address(realms[vmid].aux_root[plane], page, 1'b1)] = permission_descriptor(perms);
  endfunction

  function automatic void add_realm(bit [15:0] vmid, bit [7:0] generation);
    realm_t realm;
    realm.valid = 1'b1;
    realm.primary_generation = generation;
    realm.primary_root = new_table(1'b0);
    for (int plane = 0; plane < 4; plane++) begin
      realm.aux_root[plane] = new_table(1'b1);
      realm.aux_generation[plane] = generation;
    end
    realms[vmid] = realm;
  endfunction

  function automatic bit [255:0] context_of(bit [15:0] vmid);
    bit [255:0] word = '0;
    realm_t realm = realms[vmid];
    word[15:0] = vmid;
    word[16] = realm.valid;
    word[39:32] = realm.primary_generation;
    word[95:64] = realm.primary_root;
    for (int plane = 0; plane < 4; plane++) begin
      word[96 + 40 * plane +: 32] = realm.aux_root[plane];
      word[96 + 40 * plane + 32 +: 8] = realm.aux_generation[plane];
    end
    return word;
  endfunction

  typedef struct {
    bit [1:0]  fault;
    bit [31:0] pa;
    bit [7:0]  attr;
    bit [2:0]  primary_perm;
    bit [2:0]  aux_perm;
    bit        perm_valid;
    bit [47:0] perm_bits;
    bit [7:0]  generation;
  } walk_t;

  function automatic walk_t reference_walk(bit [15:0] vmid, bit [1:0] plane, bit [35:0] page, bit skip, bit [2:0] skip_perm);
    walk_t result = '{default: 0};
    bit [31:0] base;
    bit [40:0] address;
    bit [63:0] data;
    if (!realms.exists(vmid) || !realms[vmid].valid) begin
      result.fault = 2'd1;
      return result;
    end
    if (realms[vmid].aux_generation[plane] != realms[vmid].primary_generation) begin
      result.fault = 2'd3;
      return result;
    end
    result.generation = realms[vmid].primary_generation;
    base = realms[vmid].primary_root;
    for (int level = 0; level < 4; level++) begin
      address = {base, level_index(page, level, 1'b0)};
      data = memory.exists(address) ? memory[address] : 64'd0;
      if (read_error.exists(address) || data[1:0] != 2'b11) begin
        result.fault = 2'd1;
        return result;
      end
      base = data[43:12];
      if (level == 3) begin
        result.pa = data[43:12];
        result.attr = data[63:56];
        result.primary_perm = data[4:2];
      end
    end
    if (skip) begin
      result.aux_perm = skip_perm;
      return result;
    end
    base = realms[vmid].aux_root[plane];
    for (int level = 0; level < 4; level++) begin
      address = {base, level_index(page, level, 1'b1)};
      data = memory.exists(address) ? memory[address] : 64'd0;
      if (read_error.exists(address)) begin
        result.fault = 2'd1;
        return result;
      end
      if (level < 3 && data[1:0] != 2'b11)
        return result;
      if (level == 3 && data[63]) begin
        result.aux_perm = data[3 * page[3:0] +: 3];
        result.perm_valid = 1'b1;
        result.perm_bits = data[47:0];
      end
      base = data[43:12];
    end
    return result;
  endfunction

  function automatic bit [2:0] needed_permission(bit [1:0] access);
    case (access)
      2'd0: return 3'b001;
      2'd1: return 3'b010;
      2'd2: return 3'b100;
      default: return 3'b011;
    endcase
  endfunction

  // lookups and the answer scoreboard

  typedef struct {
    bit        miss;
    bit [1:0]  core;
    bit [3:0]  id;
    bit [1:0]  access;
    bit [15:0] vmid;
    bit [1:0]  plane;
    bit [35:0] page;
    bit        perm_hit;
    bit [55:0] perm_entry;
  } lookup_t;

  typedef struct {
    bit [1:0]  fault;
    bit [31:0] pa;
    bit [7:0]  attr;
    bit [2:0]  perm;
  } answer_t;

  lookup_t issue_queue [$];
  lookup_t in_s4;
  bit      s4_full;
  answer_t expected [bit [5:0]];
  bit      tag_busy [bit [5:0]];
  int      answers_seen = 0;

  function automatic answer_t expected_answer(lookup_t lookup, bit skip);
    walk_t walk = reference_walk(lookup.vmid, lookup.plane, lookup.page, skip, lookup.perm_entry[3 * lookup.page[3:0] +: 3]);
    answer_t answer = '{default: 0};
    bit [2:0] merged = walk.primary_perm & walk.aux_perm;
    bit [2:0] needed = needed_permission(lookup.access);
    if (walk.fault != 0)
      answer.fault = walk.fault;
    else if ((merged & needed) != needed)
      answer.fault = 2'd2;
    if (answer.fault == 0) begin
      answer.pa = walk.pa;
      answer.attr = walk.attr;
      answer.perm = merged;
    end
    return answer;
  endfunction

  bit [5:0] next_tag = 6'd0;

  // queue a miss with a free core and ID, its answer computed now
  task automatic miss(bit [15:0] vmid, bit [1:0] plane, bit [35:0] page, bit [1:0] access, bit perm_hit = 0, bit [55:0] perm_entry = 0, bit skip = 0);
    lookup_t lookup;
    while (tag_busy.exists(next_tag))
      next_tag++;
    lookup.miss = 1'b1;
    {lookup.core, lookup.id} = next_tag;
    lookup.access = access;
    lookup.vmid = vmid;
    lookup.plane = plane;
    lookup.page = page;
    lookup.perm_hit = perm_hit;
    lookup.perm_entry = perm_entry;
    tag_busy[next_tag] = 1'b1;
    expected[next_tag] = expected_answer(lookup, skip);
    next_tag++;
    issue_queue.push_back(lookup);
  endtask

  task automatic hit(bit [15:0] vmid, bit [1:0] plane, bit [35:0] page);
    lookup_t lookup = '{default: 0};
    lookup.vmid = vmid;
    lookup.plane = plane;
    lookup.page = page;
    issue_queue.push_back(lookup);
  endtask

  // descriptor memory: random ready, responses in any order

  typedef struct {
    bit [4:0]  id;
    bit [40:0] address;
    int        due;
  } read_t;

  read_t     reads [$];
  bit        outstanding [bit [4:0]];
  int        latency_low = 2;
  int        latency_high = 24;
  bit        hold_responses = 1'b0;
  int        request_ready_percent = 80;
  int        primary_reads = 0;
  int        aux_reads = 0;
  int        read_count [bit [40:0]];
  bit        request_seen_valid = 1'b0;
  bit        response_taken = 1'b0;
  bit [45:0] request_seen;

  // context port
  bit [15:0] context_pipe_vmid [3];
  bit        context_pipe_valid [3];
  int        grant_percent = 70;

  // fill port
  typedef struct {
    bit [15:0] vmid;
    bit [1:0]  plane;
    bit [35:0] page;
    bit [50:0] tlb;
    bit        perm_valid;
    bit [55:0] perm;
  } fill_t;

  fill_t     fills [$];
  bit        array_scanning = 1'b0;
  bit        fill_in_progress = 1'b0;
  int        fill_done_at = 0;
  fill_t     fill_held;

  // per-cycle model, driven on the falling edge

  always @(negedge clk) begin
    cycle++;

    // S5 takes what was in S4
    s5_miss = s4_full && in_s4.miss && !reset;
    s5_core = in_s4.core;
    s5_id = in_s4.id;
    s5_access = in_s4.access;
    s5_vmid = in_s4.vmid;
    s5_plane = in_s4.plane;
    s5_page = in_s4.page;
    s5_perm_hit = in_s4.perm_hit;
    s5_perm_entry = in_s4.perm_entry;

    // S4, charged against the miss-table credit
    s4_full = 1'b0;
    if (!reset && !core_clearing && issue_queue.size() > 0) begin
      if (!issue_queue[0].miss || miss_table_free > (s5_miss ? 6'd1 : 6'd0)) begin
        in_s4 = issue_queue.pop_front();
        s4_full = 1'b1;
      end
    end
    s4_valid = s4_full;
    s4_vmid = in_s4.vmid;
    s4_plane = in_s4.plane;
    s4_page = in_s4.page;

    // realm context: a fixed three cycles after the grant
    context_valid = context_pipe_valid[2];
    context_found = context_pipe_valid[2] && realms.exists(context_pipe_vmid[2]) && realms[context_pipe_vmid[2]].valid;
    if (context_found)
      context_word = context_of(context_pipe_vmid[2]);
    context_pipe_valid[2] = context_pipe_valid[1];
    context_pipe_vmid[2] = context_pipe_vmid[1];
    context_pipe_valid[1] = context_pipe_valid[0];
    context_pipe_vmid[1] = context_pipe_vmid[0];
    grant_allowed = $urandom_range(99) < grant_percent;
    #0;
    context_pipe_valid[0] = context_grant && !reset;
    context_pipe_vmid[0] = context_vmid;

    // descriptor requests
    desc_req_ready = !reset && ($urandom_range(99) < request_ready_percent);
    if (request_seen_valid && !reset)
      check(desc_req_valid && {desc_req_addr, desc_req_id} == request_seen, "descriptor request held until ready");
    request_seen_valid = desc_req_valid && !desc_req_ready;
    request_seen = {desc_req_addr, desc_req_id};
    if (desc_req_valid && desc_req_ready && !reset) begin
      read_t read;
      check(!outstanding.exists(desc_req_id), "one read outstanding per tracker");
      outstanding[desc_req_id] = 1'b1;
      read.id = desc_req_id;
      read.address = desc_req_addr;
      read.due = cycle + $urandom_range(latency_high, latency_low);
      reads.push_back(read);
      if (desc_req_addr[40:9] >= AUX_TABLES)
        aux_reads++;
      else
        primary_reads++;
      if (read_count.exists(desc_req_addr))
        read_count[desc_req_addr]++;
      else
        read_count[desc_req_addr] = 1;
    end

    // descriptor responses, a random due one at a time
    if (response_taken) begin
      outstanding.delete(desc_rsp_id);
      desc_rsp_valid = 1'b0;
    end
    if (!desc_rsp_valid && !hold_responses && !reset) begin
      int due [$];
      due.delete();
      foreach (reads[position])
        if (reads[position].due <= cycle)
          due.push_back(position);
      if (due.size() > 0) begin
        int pick;
        read_t read;
        pick = due[$urandom_range(due.size() - 1)];
        read = reads[pick];
        reads.delete(pick);
        desc_rsp_valid = 1'b1;
        desc_rsp_id = read.id;
        desc_rsp_error = read_error.exists(read.address);
        desc_rsp_data = memory.exists(read.address) ? memory[read.address] : 64'd0;
      end
    end
    if (reset) begin
      desc_rsp_valid = 1'b0;
      reads.delete();
      outstanding.delete();
    end
    response_taken = desc_rsp_valid && desc_rsp_ready;

    // fill port: taken on valid and ready, done three cycles later
    fill_done = fill_in_progress && cycle == fill_done_at;
    if (fill_done)
      fill_in_progress = 1'b0;
    if (fill_in_progress)
      check(fill_valid && {fill_vmid, fill_plane, fill_page, fill_tlb_data, fill_perm_valid, fill_perm_data} == {fill_held.vmid, fill_held.plane, fill_held.page, fill_held.tlb, fill_held.perm_valid, fill_held.perm}, "taken fill held until fill_done");
    fill_ready = !reset && !array_scanning && !fill_in_progress && !fill_done && ($urandom_range(99) < 80);
    if (fill_valid && fill_ready) begin
      fill_held.vmid = fill_vmid;
      fill_held.plane = fill_plane;
      fill_held.page = fill_page;
      fill_held.tlb = fill_tlb_data;
      fill_held.perm_valid = fill_perm_valid;
      fill_held.perm = fill_perm_data;
      fills.push_back(fill_held);
      fill_in_progress = 1'b1;
      fill_done_at = cycle + 3;
    end
    if (reset)
      fill_in_progress = 1'b0;

    // answers
    if (answer_valid && !reset) begin
      bit [5:0] tag;
      tag = {answer_core, answer_id};
      answers_seen++;
      if (!expected.exists(tag)) begin
        check(1'b0, $sformatf("answer for core %0d id %0d was not expected", answer_core, answer_id));
      end else begin
        answer_t want;
        want = expected[tag];
        check({answer_fault, answer_pa, answer_attr, answer_perm} == {want.fault, want.pa, want.attr, want.perm},
              $sformatf("answer core %0d id %0d: fault %0d pa %h perm %b, expected fault %0d pa %h perm %b",
                        answer_core, answer_id, answer_fault, answer_pa, answer_perm, want.fault, want.pa, want.perm));
        expected.delete(tag);
        tag_busy.delete(tag);
      end
    end

    // at most one open tracker or waiting group per page
    if (s4_valid && !reset)
      check($countones(dut.tracker_match) + $countones(dut.misses.leader_match) <= 1, "one open walk per page");

    // a waiting request belongs to an allocated tracker or to a waiting leader
    if (!reset) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (dut.misses.valid[entry] && dut.misses.assigned[entry]) begin
          if (!dut.allocated[dut.misses.link[6 * entry +: 5]])
            check(1'b0, $sformatf("entry %0d waits for free tracker %0d", entry, dut.misses.link[6 * entry +: 5]));
        end else if (dut.misses.valid[entry]) begin
          if (!dut.misses.waiting_leader[dut.misses.link[6 * entry +: 6]])
            check(1'b0, $sformatf("entry %0d waits for entry %0d, which is no waiting leader", entry, dut.misses.link[6 * entry +: 6]));
        end
      end
    end
  end

  // helpers for the scenarios

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
    #0.01;
  endtask

  task automatic drain(string what, int limit = 3000);
    int start = cycle;
    while ((expected.size() > 0 || issue_queue.size() > 0 || dut.allocated != 0 || fill_in_progress || marked_busy) && cycle - start < limit)
      step();
    check(expected.size() == 0 && issue_queue.size() == 0, $sformatf("%s: every miss answered (%0d left)", what, expected.size()));
    step(12);
  endtask

  task automatic clear_counts();
    primary_reads = 0;
    aux_reads = 0;
    read_count.delete();
    fills.delete();
  endtask

  function automatic int fills_of(bit [15:0] vmid, bit [35:0] page);
    int count = 0;
    foreach (fills[position])
      if (fills[position].vmid == vmid && fills[position].page == page)
        count++;
    return count;
  endfunction

  task automatic pulse_scan(bit [2:0] kind, bit [15:0] vmid, bit [1:0] plane, bit [35:0] first, bit [35:0] last);
    scope_kind = kind;
    scope_vmid = vmid;
    scope_plane = plane;
    scope_first = first;
    scope_last = last;
    scan_start = 1'b1;
    step();
    scan_start = 1'b0;
  endtask

  // a walk of VMID 6 that ends with its fill requested while the arrays refuse fills
  task automatic walk_to_held_fill(bit [35:0] page);
    int start;
    clear_counts();
    array_scanning = 1'b1;
    map_page(16'h0006, page, {20'h0C00_0, page[11:0]}, 8'h02, 3'b111);
    map_permission(16'h0006, 2'd0, page, {16{3'b111}});
    miss(16'h0006, 2'd0, page, 2'd0);
    start = cycle;
    while (!fill_valid && cycle - start < 400)
      step();
  endtask

  task automatic pulse_mark();
    mark_trackers = 1'b1;
    step();
    mark_trackers = 1'b0;
  endtask

  task automatic do_reset(int cycles);
    reset = 1'b1;
    step(1);
    check(!desc_rsp_ready && !fill_valid && !answer_valid, "ports quiet in reset");
    step(cycles - 1);
    expected.delete();
    tag_busy.delete();
    issue_queue.delete();
    s4_full = 1'b0;
    reset = 1'b0;
    core_clearing = 1'b1;
    step(1);
    check(!desc_req_valid && !desc_rsp_ready && miss_table_free == ENTRIES, "walker empty after reset");
    pulse_scan(3'd5, 16'd0, 2'd0, 36'd0, 36'd0);
    while (!walk_scan_done)
      step();
    step(2);
    core_clearing = 1'b0;
    step(2);
    check(desc_rsp_ready, "descriptor responses taken after the clear");
  endtask

  // scenarios

  initial begin
    walk_t walk;
    bit [35:0] page;
    int start;

    step(4);
    do_reset(4);

    add_realm(16'h0005, 8'h21);
    add_realm(16'h0006, 8'h40);
    add_realm(16'h0007, 8'h11);
    add_realm(16'h0008, 8'h12);
    add_realm(16'h0009, 8'h50);
    realms[16'h0009].aux_generation[2] = 8'h51;

    for (int index = 0; index < 128; index++) begin
      page = 36'h1_2340_000 + index;
      map_page(16'h0005, page, 32'h0A00_0000 + index, 8'h44, 3'b111);
      map_permission(16'h0005, 2'd1, page, {16{3'b011}});
      map_permission(16'h0005, 2'd0, page, {16{3'b101}});
    end

    // single miss: answer, TLB and permission fill, walk-cache fill
    clear_counts();
    miss(16'h0005, 2'd1, 36'h1_2340_003, 2'd0);
    drain("single miss");
    check(primary_reads == 4 && aux_reads == 4, $sformatf("single miss reads both trees (%0d, %0d)", primary_reads, aux_reads));
    check(fills_of(16'h0005, 36'h1_2340_003) == 1, "single miss fills once");
    walk = reference_walk(16'h0005, 2'd1, 36'h1_2340_003, 1'b0, 3'd0);
    if (fills.size() > 0) begin
      check(fills[0].tlb == {walk.generation, walk.primary_perm, walk.attr, walk.pa}, "TLB fill data");
      check(fills[0].perm_valid && fills[0].perm == {walk.generation, walk.perm_bits}, "permission fill data");
    end

    // second page of the same 2 MB span: the walk cache gives level 3
    clear_counts();
    miss(16'h0005, 2'd1, 36'h1_2340_004, 2'd1);
    drain("walk-cache hit");
    check(primary_reads == 1 && aux_reads == 4, $sformatf("walk cache skips levels 0 to 2 (%0d primary reads)", primary_reads));

    // two misses to one page in consecutive cycles, then a third behind a hit
    clear_counts();
    miss(16'h0005, 2'd1, 36'h1_2340_010, 2'd0);
    miss(16'h0005, 2'd1, 36'h1_2340_010, 2'd1);
    hit(16'h0005, 2'd1, 36'h1_2340_010);
    miss(16'h0005, 2'd1, 36'h1_2340_010, 2'd2);
    drain("same page in consecutive cycles");
    check(read_count[leaf_address(realms[16'h0005].primary_root, 36'h1_2340_010, 1'b0)] == 1, "one walk for three misses of a page");
    check(fills_of(16'h0005, 36'h1_2340_010) == 1, "one fill for three misses of a page");

    // miss table full: all trackers busy, groups waiting without a tracker
    clear_counts();
    hold_responses = 1'b1;
    for (int index = 0; index < TRACKERS; index++)
      miss(16'h0005, 2'd1, 36'h1_2340_020 + index, index[1:0]);
    for (int index = 0; index < ENTRIES - TRACKERS; index++)
      miss(16'h0005, 2'd0, 36'h1_2340_020 + (index / 4), index[1:0], 1'b1, {8'h21, {16{3'b001}}}, 1'b0);
    miss(16'h0005, 2'd0, 36'h1_2340_030, 2'd0, 1'b1, {8'h21, {16{3'b101}}}, 1'b0);
    start = cycle;
    while (issue_queue.size() > 1 && cycle - start < 400)
      step();
    step(4);
    check(miss_table_free == 0, $sformatf("miss table full (%0d free)", miss_table_free));
    check(issue_queue.size() == 1, "the last miss waits for credit");
    check(&dut.allocated, "every tracker allocated");
    latency_low = 1;
    latency_high = 40;
    hold_responses = 1'b0;
    drain("miss table full", 6000);
    check(miss_table_free == ENTRIES, "miss table empty again");
    latency_low = 2;
    latency_high = 24;

    // descriptor errors on the primary and the auxiliary tree
    clear_counts();
    map_page(16'h0006, 36'h0_0040_00F, 32'h0C00_000F, 8'h02, 3'b111);
    read_error[table_address(realms[16'h0006].primary_root, 36'h0_0040_00F, 1'b0, 1)] = 1'b1;
    miss(16'h0006, 2'd0, 36'h0_0040_00F, 2'd0);
    drain("read error alone");
    check(fills.size() == 0 && primary_reads == 2, $sformatf("read error ends the walk (%0d reads, %0d fills)", primary_reads, fills.size()));
    page = 36'h1_2340_030;
    read_error[leaf_address(realms[16'h0005].primary_root, page, 1'b0)] = 1'b1;
    page = 36'h1_2340_035;
    read_error[leaf_address(realms[16'h0005].aux_root[1], page, 1'b1)] = 1'b1;
    miss(16'h0005, 2'd1, 36'h1_2340_030, 2'd0);
    miss(16'h0005, 2'd1, 36'h1_2340_035, 2'd0);
    miss(16'h0005, 2'd1, 36'h1_2340_035, 2'd3);
    drain("descriptor errors");
    check(fills_of(16'h0005, 36'h1_2340_030) == 0 && fills_of(16'h0005, 36'h1_2340_035) == 0, "no fill after a read error");
    read_error.delete();

    // tree-synchronization fault, unknown VMID
    clear_counts();
    map_page(16'h0009, 36'h0_0000_100, 32'h0B00_0000, 8'h01, 3'b111);
    map_permission(16'h0009, 2'd2, 36'h0_0000_100, {16{3'b111}});
    miss(16'h0009, 2'd2, 36'h0_0000_100, 2'd0);
    miss(16'h0777, 2'd0, 36'h0_0000_100, 2'd0);
    drain("tree-synchronization fault");
    check(primary_reads == 0 && aux_reads == 0 && fills.size() == 0, "context faults read and fill nothing");

    // permission-cache hit of the current generation skips the auxiliary walk
    clear_counts();
    miss(16'h0005, 2'd1, 36'h1_2340_040, 2'd1, 1'b1, {8'h21, {16{3'b010}}}, 1'b1);
    drain("permission-cache skip");
    check(aux_reads == 0, "no auxiliary read with a current permission entry");
    check(fills.size() == 1 && !fills[0].perm_valid, $sformatf("no permission fill from a skipped walk (%0d fills)", fills.size()));
    clear_counts();
    miss(16'h0005, 2'd1, 36'h1_2340_041, 2'd1, 1'b1, {8'h20, {16{3'b010}}}, 1'b0);
    drain("stale permission entry");
    check(aux_reads == 4, $sformatf("stale permission entry reads the auxiliary tree (%0d)", aux_reads));

    // permission fault still fills
    clear_counts();
    miss(16'h0005, 2'd0, 36'h1_2340_042, 2'd1);
    drain("permission fault");
    check(fills_of(16'h0005, 36'h1_2340_042) == 1, $sformatf("permission-fault walk fills (%0d fills)", fills.size()));

    // marking during a walk: answers given, nothing filled
    clear_counts();
    map_page(16'h0006, 36'h0_0040_001, 32'h0C00_0001, 8'h02, 3'b111);
    map_permission(16'h0006, 2'd0, 36'h0_0040_001, {16{3'b111}});
    map_page(16'h0007, 36'h0_0040_001, 32'h0D00_0001, 8'h03, 3'b111);
    map_permission(16'h0007, 2'd0, 36'h0_0040_001, {16{3'b111}});
    hold_responses = 1'b1;
    miss(16'h0006, 2'd0, 36'h0_0040_001, 2'd0);
    miss(16'h0007, 2'd0, 36'h0_0040_001, 2'd0);
    step(20);
    pulse_scan(3'd2, 16'h0006, 2'd0, 36'd0, 36'd0);
    array_scanning = 1'b1;
    step(10);
    hold_responses = 1'b0;
    start = 0;
    repeat (60) begin
      step();
      if (fill_valid)
        start++;
    end
    check(start == 0 && fills.size() == 0, "no fill requested while the scan window is open");
    start = cycle;
    while (!walk_scan_done && cycle - start < 400)
      step();
    array_scanning = 1'b0;
    step(3);
    pulse_mark();
    check(marked_busy, "marked_busy follows mark_trackers");
    drain("marking during a walk");
    check(!marked_busy, "marked_busy falls when the marked tracker retires");
    check(fills_of(16'h0006, 36'h0_0040_001) == 0, "marked tracker fills nothing");
    check(fills_of(16'h0007, 36'h0_0040_001) == 1, "tracker out of scope fills after marking");
    clear_counts();
    miss(16'h0006, 2'd0, 36'h0_0040_002, 2'd0);
    drain("walk after marking");
    check(primary_reads == 4, "marked tracker left no walk-cache entry");

    // a finished walk whose fill was not taken is withdrawn and dropped
    walk_to_held_fill(36'h0_0040_003);
    pulse_scan(3'd4, 16'h0006, 2'd0, 36'h0_0040_000, 36'h0_0040_000);
    check(!fill_valid, "untaken fill withdrawn after scan_start");
    start = cycle;
    while (!walk_scan_done && cycle - start < 400)
      step();
    array_scanning = 1'b0;
    step(3);
    pulse_mark();
    drain("fill withdrawn by marking");
    check(fills.size() == 0, "withdrawn fill of a marked tracker is dropped");

    // an aborted scan ends at once and lets the held fill go
    walk_to_held_fill(36'h0_0040_004);
    pulse_scan(3'd2, 16'h0006, 2'd0, 36'd0, 36'd0);
    step(40);
    check(!fill_valid && !walk_scan_done, "fill held while the scan runs");
    scan_abort = 1'b1;
    step();
    scan_abort = 1'b0;
    check(walk_scan_done, "walk_scan_done follows scan_abort");
    array_scanning = 1'b0;
    drain("fill after an aborted scan");
    check(fills_of(16'h0006, 36'h0_0040_004) == 1 && !marked_busy, "aborted scan marks nothing and the fill goes");

    // walk-cache scan by VMID clears only that VMID
    map_page(16'h0008, 36'h0_0080_001, 32'h0E00_0001, 8'h04, 3'b111);
    map_page(16'h0008, 36'h0_0080_002, 32'h0E00_0002, 8'h04, 3'b111);
    map_page(16'h0007, 36'h0_0040_002, 32'h0D00_0002, 8'h03, 3'b111);
    miss(16'h0008, 2'd0, 36'h0_0080_001, 2'd0);
    drain("walk-cache entry for the scan");
    pulse_scan(3'd2, 16'h0008, 2'd0, 36'd0, 36'd0);
    start = cycle;
    while (!walk_scan_done && cycle - start < 400)
      step();
    check(cycle - start >= 250 && cycle - start <= 262, $sformatf("walk-cache scan takes two cycles a set (%0d)", cycle - start));
    step(2);
    pulse_mark();
    step(TRACKERS + 4);
    clear_counts();
    miss(16'h0008, 2'd0, 36'h0_0080_002, 2'd0);
    miss(16'h0007, 2'd0, 36'h0_0040_002, 2'd0);
    drain("walks after the scan");
    check(primary_reads == 5, $sformatf("scanned VMID walks in full, the other hits (%0d primary reads)", primary_reads));

    // closing on a fault, and a new walk for a later miss
    clear_counts();
    page = 36'h1_2340_050;
    memory[leaf_address(realms[16'h0005].primary_root, page, 1'b0)] = 64'd0;
    miss(16'h0005, 2'd1, page, 2'd0);
    drain("translation fault");
    check(fills.size() == 0, "translation fault is not filled");
    map_page(16'h0005, page, 32'h0A00_0050, 8'h44, 3'b111);
    miss(16'h0005, 2'd1, page, 2'd0);
    drain("new walk after a fault");
    check(read_count[leaf_address(realms[16'h0005].primary_root, page, 1'b0)] == 2, "later miss starts a new walk");

    // hold window: open for six cycles after fill_done, the last one included
    for (int wait_cycles = 0; wait_cycles < 7; wait_cycles++) begin
      clear_counts();
      page = 36'h1_2340_060 + wait_cycles;
      miss(16'h0005, 2'd1, page, 2'd0);
      start = cycle;
      while (!fill_done && cycle - start < 400)
        step();
      step(wait_cycles);
      miss(16'h0005, 2'd1, page, 2'd1);
      drain("miss near the hold window");
      check(read_count[leaf_address(realms[16'h0005].primary_root, page, 1'b0)] == (wait_cycles < 6 ? 1 : 2),
            $sformatf("miss at S4 %0d cycles after fill_done %s", wait_cycles + 1, wait_cycles < 6 ? "joins the walk" : "walks again"));
    end

    // walk cache: a new generation refills the matching way and is used
    add_realm(16'h000A, 8'h30);
    for (int span = 0; span < 6; span++) begin
      map_page(16'h000A, {27'h0_0500 + span, 9'h001}, 32'h0F00_0001 + span, 8'h05, 3'b111);
      map_permission(16'h000A, 2'd0, {27'h0_0500 + span, 9'h001}, {16{3'b111}});
      miss(16'h000A, 2'd0, {27'h0_0500 + span, 9'h001}, 2'd0);
    end
    drain("first generation");
    realms[16'h000A].primary_generation = 8'h31;
    for (int plane = 0; plane < 4; plane++)
      realms[16'h000A].aux_generation[plane] = 8'h31;
    for (int span = 0; span < 6; span++) begin
      memory[table_address(realms[16'h000A].primary_root, {27'h0_0500 + span, 9'h001}, 1'b0, 2)] = table_descriptor(new_table(1'b0));
      map_page(16'h000A, {27'h0_0500 + span, 9'h001}, 32'h0F10_0001 + span, 8'h06, 3'b111);
      map_page(16'h000A, {27'h0_0500 + span, 9'h002}, 32'h0F10_0002 + span, 8'h06, 3'b111);
      map_permission(16'h000A, 2'd0, {27'h0_0500 + span, 9'h002}, {16{3'b111}});
      miss(16'h000A, 2'd0, {27'h0_0500 + span, 9'h001}, 2'd0);
    end
    drain("second generation");
    clear_counts();
    for (int span = 0; span < 6; span++)
      miss(16'h000A, 2'd0, {27'h0_0500 + span, 9'h002}, 2'd0);
    drain("walk-cache refill");
    check(primary_reads == 6, $sformatf("refilled walk-cache entries are used (%0d primary reads)", primary_reads));

    // random traffic over a few pages, in and out of order
    clear_counts();
    for (int index = 0; index < 600; index++) begin
      page = 36'h1_2340_000 + $urandom_range(23);
      if ($urandom_range(9) == 0)
        hit(16'h0005, 2'd1, page);
      else
        miss(16'h0005, $urandom_range(1), page, $urandom_range(3));
      while (tag_busy.size() > 56)
        step();
      if ($urandom_range(3) == 0)
        step();
    end
    drain("random traffic", 20000);

    // bursts of one page while groups leave the miss table for trackers
    latency_low = 20;
    latency_high = 60;
    for (int index = 0; index < 160; index++) begin
      page = 36'h1_2340_000 + $urandom_range(47);
      repeat ($urandom_range(4, 1))
        miss(16'h0005, 2'd1, page, $urandom_range(3));
      while (tag_busy.size() > 56)
        step();
    end
    drain("bursts while the table allocates", 40000);
    latency_low = 2;
    latency_high = 24;

    // reset in the middle of walks, then an access right after the clear
    hold_responses = 1'b0;
    for (int index = 0; index < 12; index++)
      miss(16'h0005, 2'd1, 36'h1_2340_000 + index, 2'd0);
    step(15);
    do_reset(3);
    check(expected.size() == 0, "scoreboard empty after reset");
    step(5);
    check(answers_seen > 0, "answers were seen");
    clear_counts();
    miss(16'h0005, 2'd1, 36'h1_2340_002, 2'd0);
    drain("first miss after reset");
    check(primary_reads == 4, "walk cache empty after the reset clear");

    // idle: the walker's clock gate closes
    step(20);
    check(!dut.walker_enable, "walker clock gate closed when idle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
