`timescale 1ns / 1ps

module descriptor_channel_tb;

  parameter TRACKERS = 12;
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
  wire        walk_scan_done;
  wire        marked_busy;

  // realm context side, granted at once
  wire         context_request;
  wire [15:0]  context_vmid;
  wire         context_grant = context_request;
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
    .s5_perm_hit (1'b0), .s5_perm_entry (56'd0),
    .fill_ready (fill_ready), .fill_done (fill_done),
    .miss_table_free (miss_table_free), .fill_valid (fill_valid), .fill_vmid (fill_vmid),
    .fill_plane (fill_plane), .fill_page (fill_page), .fill_tlb_data (fill_tlb_data),
    .fill_perm_valid (fill_perm_valid), .fill_perm_data (fill_perm_data),
    .answer_valid (answer_valid), .answer_core (answer_core), .answer_id (answer_id),
    .answer_pa (answer_pa), .answer_attr (answer_attr), .answer_perm (answer_perm),
    .answer_fault (answer_fault),
    .scan_start (scan_start), .scope_kind (3'd5), .scope_vmid (16'd0),
    .scope_plane (2'd0), .scope_first (36'd0), .scope_last (36'd0),
    .scan_abort (1'b0), .mark_trackers (1'b0),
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
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // page tables of one realm, VMID 5, generation 21h, plane 0

  localparam bit [15:0] VMID = 16'h0005;
  localparam bit [7:0]  GENERATION = 8'h21;

  bit [63:0] memory [bit [40:0]];
  int        level_of [bit [40:0]];
  bit [31:0] next_primary_table = PRIMARY_TABLES + 1;
  bit [31:0] next_aux_table = AUX_TABLES + 1;

  function automatic bit [8:0] level_index(bit [35:0] page, int level, bit aux);
    case (level)
      0: return page[35:27];
      1: return page[26:18];
      2: return page[17:9];
      default: return aux ? {4'd0, page[8:4]} : page[8:0];
    endcase
  endfunction

  function automatic bit [40:0] leaf_address(bit [35:0] page, bit aux);
    bit [31:0] base = aux ? AUX_TABLES : PRIMARY_TABLES;
    bit [40:0] address;
    for (int level = 0; level < 3; level++) begin
      address = {base, level_index(page, level, aux)};
      if (!memory.exists(address)) begin
        memory[address] = {20'd0, aux ? next_aux_table : next_primary_table, 10'd0, 2'b11};
        level_of[address] = level;
        if (aux)
          next_aux_table++;
        else
          next_primary_table++;
      end
      base = memory[address][43:12];
    end
    address = {base, level_index(page, 3, aux)};
    level_of[address] = 3;
    return address;
  endfunction

  function automatic bit [31:0] physical_page(bit [35:0] page);
    return 32'h0A00_0000 ^ page[31:0];
  endfunction

  // a page in each 2 MB span
  function automatic bit [35:0] span_page(int span, int offset = 0);
    return 36'h1_2340_000 + 36'(span) * 36'h200 + 36'(offset);
  endfunction

  function automatic void map_page(bit [35:0] page);
    memory[leaf_address(page, 1'b0)] = {8'h44, 12'd0, physical_page(page), 7'd0, 3'b111, 2'b11};
    memory[leaf_address(page, 1'b1)] = {1'b1, 15'd0, {16{3'b111}}};
  endfunction

  function automatic bit [255:0] context_of();
    bit [255:0] word = '0;
    word[15:0] = VMID;
    word[16] = 1'b1;
    word[39:32] = GENERATION;
    word[95:64] = PRIMARY_TABLES;
    word[96 +: 32] = AUX_TABLES;
    word[128 +: 8] = GENERATION;
    return word;
  endfunction

  // misses and their answers

  typedef struct {
    bit [1:0]  core;
    bit [3:0]  id;
    bit [35:0] page;
  } miss_t;

  miss_t     issue_queue [$];
  miss_t     in_s4;
  bit        s4_full = 1'b0;
  bit [35:0] expected [bit [5:0]];
  bit [5:0]  next_tag = 6'd0;

  task automatic miss(bit [35:0] page);
    miss_t lookup;
    while (expected.exists(next_tag))
      next_tag++;
    {lookup.core, lookup.id} = next_tag;
    lookup.page = page;
    expected[next_tag] = page;
    next_tag++;
    issue_queue.push_back(lookup);
  endtask

  // descriptor memory and the issue timing of each read

  typedef struct {
    bit [4:0]  id;
    bit [40:0] address;
    int        due;
  } read_t;

  read_t     reads [$];
  bit [40:0] read_address [bit [4:0]];
  int        latency_low = 4;
  int        latency_high = 4;
  int        request_ready_percent = 100;
  bit        response_taken = 1'b0;
  bit        request_stalled = 1'b0;

  int        table_cycle [bit [4:0]];
  int        leaf_cycle [bit [4:0]];
  bit        port_clear [bit [4:0]];
  int        bypass_reads = 0;
  int        waited_reads = 0;
  int        auxiliary_starts = 0;
  int        primary_reads = 0;

  bit [15:0] context_pipe_vmid [3];
  bit        context_pipe_valid [3];

  int        fill_done_at = -1;

  always @(negedge clk) begin
    cycle++;

    // S5 takes what was in S4
    s5_miss = s4_full && !reset;
    s5_core = in_s4.core;
    s5_id = in_s4.id;
    s5_access = 2'd0;
    s5_vmid = VMID;
    s5_plane = 2'd0;
    s5_page = in_s4.page;
    s4_full = 1'b0;
    if (!reset && !core_clearing && issue_queue.size() > 0 && miss_table_free > (s5_miss ? 6'd1 : 6'd0)) begin
      in_s4 = issue_queue.pop_front();
      s4_full = 1'b1;
    end
    s4_valid = s4_full;
    s4_vmid = VMID;
    s4_plane = 2'd0;
    s4_page = in_s4.page;

    // realm context three cycles after the grant
    context_valid = context_pipe_valid[2];
    context_found = context_pipe_valid[2] && context_pipe_vmid[2] == VMID;
    context_word = context_of();
    context_pipe_valid[2] = context_pipe_valid[1];
    context_pipe_vmid[2] = context_pipe_vmid[1];
    context_pipe_valid[1] = context_pipe_valid[0];
    context_pipe_vmid[1] = context_pipe_vmid[0];
    context_pipe_valid[0] = context_grant && !reset;
    context_pipe_vmid[0] = context_vmid;

    // next-level reads that may bypass the round robin
    desc_req_ready = !reset && ($urandom_range(99) < request_ready_percent);
    foreach (table_cycle[id])
      if (table_cycle[id] == cycle - 1)
        port_clear[id] = dut.descriptors.pending == '0 && !dut.descriptors.stage_valid && (!desc_req_valid || desc_req_ready);

    // a read is presented in the first cycle of its desc_req_valid
    if (desc_req_valid && !request_stalled && !reset) begin
      bit [4:0] id;
      id = desc_req_id;
      if (table_cycle.exists(id)) begin
        check(cycle - table_cycle[id] >= 2, $sformatf("tracker %0d read %0d cycles after its table descriptor", id, cycle - table_cycle[id]));
        if (port_clear[id]) begin
          check(cycle - table_cycle[id] == 2, $sformatf("tracker %0d next-level read %0d cycles after its table descriptor, expected 2", id, cycle - table_cycle[id]));
          bypass_reads++;
        end else begin
          waited_reads++;
        end
        table_cycle.delete(id);
        port_clear.delete(id);
      end else if (leaf_cycle.exists(id)) begin
        check(cycle - leaf_cycle[id] >= 3, $sformatf("tracker %0d first auxiliary read %0d cycles after its leaf, expected 3 or more", id, cycle - leaf_cycle[id]));
        auxiliary_starts++;
        leaf_cycle.delete(id);
      end
    end
    request_stalled = desc_req_valid && !desc_req_ready && !reset;

    if (desc_req_valid && desc_req_ready && !reset) begin
      read_t read;
      read.id = desc_req_id;
      read.address = desc_req_addr;
      read.due = cycle + $urandom_range(latency_high, latency_low);
      reads.push_back(read);
      if (desc_req_addr[40:9] < AUX_TABLES)
        primary_reads++;
    end

    // responses, a due one at a time
    if (response_taken)
      desc_rsp_valid = 1'b0;
    if (!desc_rsp_valid && !reset) begin
      foreach (reads[position]) begin
        if (reads[position].due <= cycle) begin
          desc_rsp_valid = 1'b1;
          desc_rsp_id = reads[position].id;
          desc_rsp_error = 1'b0;
          desc_rsp_data = memory.exists(reads[position].address) ? memory[reads[position].address] : 64'd0;
          read_address[reads[position].id] = reads[position].address;
          reads.delete(position);
          break;
        end
      end
    end
    if (reset) begin
      desc_rsp_valid = 1'b0;
      reads.delete();
    end
    response_taken = desc_rsp_valid && desc_rsp_ready;
    if (response_taken) begin
      bit [40:0] address;
      address = read_address[desc_rsp_id];
      if (level_of.exists(address) && level_of[address] < 3)
        table_cycle[desc_rsp_id] = cycle;
      else if (level_of.exists(address) && address[40:9] < AUX_TABLES)
        leaf_cycle[desc_rsp_id] = cycle;
    end

    // fill port, done three cycles after it is taken
    fill_done = cycle == fill_done_at;
    fill_ready = !reset && fill_done_at < cycle;
    if (fill_valid && fill_ready)
      fill_done_at = cycle + 3;

    // answers
    if (answer_valid && !reset) begin
      bit [5:0] tag;
      tag = {answer_core, answer_id};
      if (!expected.exists(tag)) begin
        check(1'b0, $sformatf("answer for core %0d id %0d was not expected", answer_core, answer_id));
      end else begin
        check(answer_fault == 2'd0 && answer_pa == physical_page(expected[tag]),
              $sformatf("answer core %0d id %0d: fault %0d pa %h", answer_core, answer_id, answer_fault, answer_pa));
        expected.delete(tag);
      end
    end
  end

  // helpers for the scenarios

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
    #0.01;
  endtask

  task automatic drain(string what, int limit = 20000);
    int start = cycle;
    while ((expected.size() > 0 || issue_queue.size() > 0 || dut.allocated != 0) && cycle - start < limit)
      step();
    check(expected.size() == 0 && issue_queue.size() == 0, $sformatf("%s: every miss answered (%0d left)", what, expected.size()));
    step(12);
  endtask

  task automatic clear_counts();
    bypass_reads = 0;
    waited_reads = 0;
    auxiliary_starts = 0;
    primary_reads = 0;
  endtask

  // scenarios

  initial begin
    int total_bypass;
    int total_waited;

    // reset and the clear of the walk cache
    step(4);
    reset = 1'b0;
    core_clearing = 1'b1;
    step();
    scan_start = 1'b1;
    step();
    scan_start = 1'b0;
    while (!walk_scan_done && cycle < 1000)
      step();
    step(2);
    core_clearing = 1'b0;
    step(2);
    check(desc_rsp_ready, "descriptor responses taken after the clear");

    total_bypass = 0;
    total_waited = 0;
    for (int span = 0; span < 64; span++) begin
      map_page(span_page(span));
      map_page(span_page(span, 1));
    end

    // one walk alone: both trees from level 0
    clear_counts();
    miss(span_page(0));
    drain("one walk from level 0");
    check(primary_reads == 4, $sformatf("primary tree read from level 0 (%0d reads)", primary_reads));
    check(bypass_reads == 6 && waited_reads == 0, $sformatf("six next-level reads at two cycles (%0d, %0d waited)", bypass_reads, waited_reads));
    check(auxiliary_starts == 1, "one first auxiliary read");
    total_bypass += bypass_reads;

    // a page of the same 2 MB span: the walk cache gives level 3
    clear_counts();
    miss(span_page(0, 1));
    drain("one walk from level 3");
    check(primary_reads == 1, $sformatf("walk cache used (%0d primary reads)", primary_reads));
    check(bypass_reads == 3 && waited_reads == 0, $sformatf("three next-level reads at two cycles (%0d, %0d waited)", bypass_reads, waited_reads));
    total_bypass += bypass_reads;

    // single walks with the response latency swept
    for (int latency = 1; latency <= 8; latency++) begin
      clear_counts();
      latency_low = latency;
      latency_high = latency;
      miss(span_page(8 + latency));
      drain($sformatf("one walk, latency %0d", latency));
      check(bypass_reads == 6 && waited_reads == 0, $sformatf("latency %0d: six next-level reads at two cycles (%0d, %0d waited)", latency, bypass_reads, waited_reads));
      total_bypass += bypass_reads;
    end

    // many walks with random latency and request backpressure
    clear_counts();
    latency_low = 1;
    latency_high = 20;
    request_ready_percent = 70;
    for (int index = 0; index < 400; index++) begin
      miss(span_page($urandom_range(63), $urandom_range(1)));
      while (expected.size() > 40)
        step();
      if ($urandom_range(2) == 0)
        step();
    end
    drain("random walks", 40000);
    check(bypass_reads > 50 && waited_reads > 50, $sformatf("random walks: %0d reads bypassed, %0d waited", bypass_reads, waited_reads));
    total_bypass += bypass_reads;
    total_waited += waited_reads;

    $display("%0d next-level reads with nothing else waiting, %0d behind other reads", total_bypass, total_waited);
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
