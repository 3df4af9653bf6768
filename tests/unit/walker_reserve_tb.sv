`timescale 1ns / 1ps

module walker_reserve_bench #(
  parameter TRACKERS = 12,
  parameter FIRST_GAP = 60,
  parameter GAP_LOW = 5,
  parameter GAP_HIGH = 13,
  parameter OFFSET_LOW = 0,
  parameter OFFSET_HIGH = 60
) (
  output bit finished,
  output int passed,
  output int failed
);

  localparam ENTRIES = 2 * TRACKERS;
  localparam READ_LATENCY = 4;
  localparam START_LIMIT = 400;
  localparam bit [15:0] VMID = 16'h0005;
  localparam bit [7:0] GENERATION = 8'h21;
  localparam bit [31:0] PRIMARY_ROOT = 32'h0010_0000;
  localparam bit [31:0] AUX_ROOT = 32'h0020_0000;
  localparam bit [35:0] SETUP_PAGES = 36'h1_2340_000;
  localparam bit [35:0] ROUND_PAGES = 36'h1_2340_100;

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
  bit [2:0]   scope_kind;
  wire        walk_scan_done;
  wire        marked_busy;

  // realm context side
  wire        context_request;
  wire [15:0] context_vmid;
  bit         context_valid;
  bit         context_found;
  bit [255:0] context_word;

  // descriptor channel
  wire        desc_req_valid;
  bit         desc_req_ready;
  wire [40:0] desc_req_addr;
  wire [4:0]  desc_req_id;
  bit         desc_rsp_valid;
  wire        desc_rsp_ready;
  bit [63:0]  desc_rsp_data;
  bit [4:0]   desc_rsp_id;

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
    .scan_start (scan_start), .scope_kind (scope_kind), .scope_vmid (16'd0),
    .scope_plane (2'd0), .scope_first (36'd0), .scope_last (36'd0),
    .scan_abort (1'b0), .mark_trackers (1'b0),
    .walk_scan_done (walk_scan_done), .marked_busy (marked_busy),
    .context_request (context_request), .context_vmid (context_vmid),
    .context_grant (context_request), .context_valid (context_valid),
    .context_found (context_found), .context_word (context_word),
    .desc_req_valid (desc_req_valid), .desc_req_ready (desc_req_ready),
    .desc_req_addr (desc_req_addr), .desc_req_id (desc_req_id),
    .desc_rsp_valid (desc_rsp_valid), .desc_rsp_ready (desc_rsp_ready),
    .desc_rsp_data (desc_rsp_data), .desc_rsp_id (desc_rsp_id), .desc_rsp_error (1'b0)
  );

  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0d trackers, cycle %0d: %s", TRACKERS, cycle, what);
    end
  endtask

  // descriptor memory of one realm, every page mapped

  bit [63:0] memory [bit [40:0]];
  bit [35:0] leaf_page [bit [40:0]];
  bit [31:0] next_table = 32'h0030_0000;

  function automatic bit [8:0] level_index(bit [35:0] page, int level, bit aux);
    case (level)
      0: return page[35:27];
      1: return page[26:18];
      2: return page[17:9];
      default: return aux ? {4'd0, page[8:4]} : page[8:0];
    endcase
  endfunction

  function automatic bit [40:0] leaf_address(bit [31:0] root, bit [35:0] page, bit aux);
    bit [31:0] base = root;
    bit [40:0] address;
    for (int level = 0; level < 3; level++) begin
      address = {base, level_index(page, level, aux)};
      if (!memory.exists(address)) begin
        memory[address] = {20'd0, next_table, 10'd0, 2'b11};
        next_table++;
      end
      base = memory[address][43:12];
    end
    return {base, level_index(page, 3, aux)};
  endfunction

  function automatic bit [31:0] physical_page(bit [35:0] page);
    return 32'h0A00_0000 + page[11:0];
  endfunction

  function automatic void map_page(bit [35:0] page);
    bit [40:0] address = leaf_address(PRIMARY_ROOT, page, 1'b0);
    memory[address] = {8'h44, 12'd0, physical_page(page), 7'd0, 3'b111, 2'b11};
    leaf_page[address] = page;
    memory[leaf_address(AUX_ROOT, page, 1'b1)] = {1'b1, 15'd0, {16{3'b011}}};
  endfunction

  function automatic bit [255:0] realm_word();
    bit [255:0] word = '0;
    word[15:0] = VMID;
    word[16] = 1'b1;
    word[39:32] = GENERATION;
    word[95:64] = PRIMARY_ROOT;
    for (int plane = 0; plane < 4; plane++) begin
      word[96 + 40 * plane +: 32] = AUX_ROOT;
      word[96 + 40 * plane + 32 +: 8] = GENERATION;
    end
    return word;
  endfunction

  // lookups and the answer scoreboard

  typedef struct {
    bit [1:0]  core;
    bit [3:0]  id;
    bit [35:0] page;
  } lookup_t;

  lookup_t   lookups [$];
  lookup_t   in_s4;
  bit        s4_full = 1'b0;
  bit [35:0] tag_page [bit [5:0]];
  bit [5:0]  next_tag = 6'd0;

  task automatic miss(bit [35:0] page);
    lookup_t lookup;
    if (tag_page.size() == 64) begin
      check(1'b0, "every core and ID waits for an answer");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    while (tag_page.exists(next_tag))
      next_tag++;
    {lookup.core, lookup.id} = next_tag;
    lookup.page = page;
    tag_page[next_tag] = page;
    next_tag++;
    lookups.push_back(lookup);
  endtask

  // descriptor reads: the leaf reads of held pages wait until released

  typedef struct {
    bit [4:0]  id;
    bit [40:0] address;
    int        due;
  } read_t;

  read_t     reads [$];
  read_t     parked [bit [4:0]];
  bit        held [bit [35:0]];
  bit        leaf_answered [bit [35:0]];
  bit        outstanding [bit [4:0]];
  bit        response_taken = 1'b0;
  bit [40:0] response_address;

  task automatic return_leaf(bit [35:0] page);
    held.delete(page);
    foreach (parked[id]) begin
      if (leaf_page[parked[id].address] == page) begin
        read_t read = parked[id];
        read.due = cycle;
        reads.push_back(read);
        parked.delete(id);
        break;
      end
    end
  endtask

  function automatic int parked_of(bit [35:0] first, int count);
    int total = 0;
    foreach (parked[id])
      if (leaf_page[parked[id].address] >= first && leaf_page[parked[id].address] < first + count)
        total++;
    return total;
  endfunction

  // fill port and realm context
  bit fill_in_progress = 1'b0;
  int fill_done_at = 0;
  bit context_pipe [3];

  // per-cycle model, driven on the falling edge

  always @(negedge clk) begin
    cycle++;

    // S5 takes what was in S4
    s5_miss = s4_full && !reset;
    s5_core = in_s4.core;
    s5_id = in_s4.id;
    s5_access = 2'd0;
    s5_vmid = VMID;
    s5_plane = 2'd1;
    s5_page = in_s4.page;

    // S4, charged against the miss-table credit
    s4_full = 1'b0;
    if (!reset && !core_clearing && lookups.size() > 0 && miss_table_free > (s5_miss ? 6'd1 : 6'd0)) begin
      in_s4 = lookups.pop_front();
      s4_full = 1'b1;
    end
    s4_valid = s4_full;
    s4_vmid = VMID;
    s4_plane = 2'd1;
    s4_page = in_s4.page;

    // realm context, three cycles after the grant
    context_valid = context_pipe[2];
    context_found = context_pipe[2];
    context_word = realm_word();
    context_pipe[2] = context_pipe[1];
    context_pipe[1] = context_pipe[0];
    context_pipe[0] = context_request && !reset;
    if (context_request)
      check(context_vmid == VMID, "context read of the realm");

    // descriptor requests, always ready
    desc_req_ready = !reset;
    if (desc_req_valid && desc_req_ready) begin
      read_t read;
      check(!outstanding.exists(desc_req_id), $sformatf("one read outstanding on tracker %0d", desc_req_id));
      outstanding[desc_req_id] = 1'b1;
      read.id = desc_req_id;
      read.address = desc_req_addr;
      read.due = cycle + READ_LATENCY;
      if (leaf_page.exists(desc_req_addr) && held.exists(leaf_page[desc_req_addr]))
        parked[desc_req_id] = read;
      else
        reads.push_back(read);
    end

    // descriptor responses in order of release
    if (response_taken) begin
      outstanding.delete(desc_rsp_id);
      if (leaf_page.exists(response_address))
        leaf_answered[leaf_page[response_address]] = 1'b1;
      desc_rsp_valid = 1'b0;
    end
    if (!desc_rsp_valid && !reset) begin
      foreach (reads[position]) begin
        if (reads[position].due <= cycle) begin
          desc_rsp_valid = 1'b1;
          desc_rsp_id = reads[position].id;
          response_address = reads[position].address;
          desc_rsp_data = memory.exists(response_address) ? memory[response_address] : 64'd0;
          reads.delete(position);
          break;
        end
      end
    end
    response_taken = desc_rsp_valid && desc_rsp_ready;

    // fill port, done three cycles after it is taken
    fill_done = fill_in_progress && cycle == fill_done_at;
    if (fill_done)
      fill_in_progress = 1'b0;
    fill_ready = !reset && !fill_in_progress && !fill_done;
    if (fill_valid && fill_ready) begin
      fill_in_progress = 1'b1;
      fill_done_at = cycle + 3;
    end

    // answers
    if (answer_valid && !reset) begin
      bit [5:0]  tag;
      bit [35:0] page;
      tag = {answer_core, answer_id};
      if (!tag_page.exists(tag)) begin
        check(1'b0, $sformatf("answer for core %0d id %0d was not expected", answer_core, answer_id));
      end else begin
        page = tag_page[tag];
        check(!held.exists(page), $sformatf("page %h answered while its leaf read is held", page));
        check({answer_fault, answer_pa, answer_attr, answer_perm} == {2'd0, physical_page(page), 8'h44, 3'b011},
              $sformatf("answer of page %h: fault %0d pa %h attr %h perm %b", page, answer_fault, answer_pa, answer_attr, answer_perm));
        tag_page.delete(tag);
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
    #0.01;
  endtask

  task automatic drain(string what);
    int start = cycle;
    while ((tag_page.size() > 0 || lookups.size() > 0 || dut.allocated != 0 || fill_in_progress) && cycle - start < 3000)
      step();
    check(tag_page.size() == 0 && lookups.size() == 0, $sformatf("%s: every miss answered (%0d left)", what, tag_page.size()));
    check(dut.allocated == 0, $sformatf("%s: every tracker retired", what));
  endtask

  // rounds of held leaf reads

  int rounds = 0;
  int stalled_rounds = 0;
  int longest_start = 0;

  task automatic round(int gap, int offset);
    int start;
    int reading;
    string where = $sformatf("gap %0d, offset %0d", gap, offset);

    rounds++;
    for (int index = 0; index < TRACKERS; index++) begin
      held[SETUP_PAGES + index] = 1'b1;
      held[ROUND_PAGES + index] = 1'b1;
      miss(SETUP_PAGES + index);
    end
    start = cycle;
    while (parked_of(SETUP_PAGES, TRACKERS) < TRACKERS && cycle - start < START_LIMIT)
      step();
    check(parked_of(SETUP_PAGES, TRACKERS) == TRACKERS, $sformatf("%s: every tracker reads a held leaf", where));

    // held leaf reads answered
    for (int index = 0; index < TRACKERS - 2; index++)
      return_leaf(SETUP_PAGES + index);
    step(FIRST_GAP);
    return_leaf(SETUP_PAGES + TRACKERS - 2);
    step(gap);
    return_leaf(SETUP_PAGES + TRACKERS - 1);
    start = cycle;
    while (!leaf_answered.exists(SETUP_PAGES + TRACKERS - 1) && cycle - start < 100)
      step();
    check(leaf_answered.exists(SETUP_PAGES + TRACKERS - 1), $sformatf("%s: last held read answered", where));
    step(offset);

    // new pages, one per cycle at S5
    for (int index = 0; index < TRACKERS; index++)
      miss(ROUND_PAGES + index);
    start = cycle;
    while (parked_of(ROUND_PAGES, TRACKERS) < TRACKERS && cycle - start < START_LIMIT)
      step();
    reading = parked_of(ROUND_PAGES, TRACKERS);
    if (reading == TRACKERS && cycle - start > longest_start)
      longest_start = cycle - start;
    if (reading < TRACKERS) begin
      stalled_rounds++;
      if (stalled_rounds <= 3)
        $display("%0d trackers, %s: %0d walks reading after %0d cycles, %0d trackers allocated, %0d misses waiting as leaders",
                 TRACKERS, where, reading, START_LIMIT, $countones(dut.allocated), $countones(dut.misses.waiting_leader));
    end
    check(reading == TRACKERS, $sformatf("%s: %0d of %0d new misses walking while their leaf reads are held", where, reading, TRACKERS));

    for (int index = 0; index < TRACKERS; index++)
      return_leaf(ROUND_PAGES + index);
    drain(where);
    leaf_answered.delete();
  endtask

  initial begin
    for (int index = 0; index < TRACKERS; index++) begin
      map_page(SETUP_PAGES + index);
      map_page(ROUND_PAGES + index);
    end

    // reset and the clear that follows it
    step(4);
    reset = 1'b0;
    core_clearing = 1'b1;
    scope_kind = 3'd5;
    scan_start = 1'b1;
    step();
    scan_start = 1'b0;
    while (!walk_scan_done)
      step();
    step(2);
    core_clearing = 1'b0;
    step(2);
    check(desc_rsp_ready && miss_table_free == ENTRIES, "walker ready after the clear");

    for (int gap = GAP_LOW; gap <= GAP_HIGH; gap++)
      for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++)
        round(gap, offset);

    $display("%0d trackers: %0d rounds, %0d with a miss left waiting, slowest full start %0d cycles",
             TRACKERS, rounds, stalled_rounds, longest_start);
    finished = 1'b1;
  end

endmodule

module walker_reserve_tb;

  bit finished_12;
  bit finished_24;
  int passed_12;
  int passed_24;
  int failed_12;
  int failed_24;

  walker_reserve_bench #(.TRACKERS(12)) trackers_12 (
    .finished (finished_12), .passed (passed_12), .failed (failed_12)
  );

  // With 24 trackers the fills of the first 22 walks queue for longer than the first gap,
  // so the last walk retires about 130 cycles after its leaf read is answered.
  walker_reserve_bench #(.TRACKERS(24), .OFFSET_HIGH(160)) trackers_24 (
    .finished (finished_24), .passed (passed_24), .failed (failed_24)
  );

  initial begin
    wait (finished_12 && finished_24);
    $display("%0d passed, %0d failed", passed_12 + passed_24, failed_12 + failed_24);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed_12 + passed_24, failed_12 + failed_24 + 1);
    $finish;
  end

endmodule
