`timescale 1ps/1ps

module realm_context_tb;

  localparam int PERIOD = 1111;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         context_request = 1'b0;
  logic [15:0]  context_vmid = 16'd0;
  logic         context_grant;
  logic         context_valid;
  logic         context_found;
  logic [255:0] context_word;
  logic         commit_valid = 1'b0;
  logic [5:0]   commit_slot = 6'd0;
  logic [255:0] commit_word = '0;
  logic         commit_done;

  realm_context dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .context_request (context_request),
    .context_vmid    (context_vmid),
    .context_grant   (context_grant),
    .context_valid   (context_valid),
    .context_found   (context_found),
    .context_word    (context_word),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .commit_word     (commit_word),
    .commit_done     (commit_done)
  );

  always #(PERIOD / 2) clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // reference slots
  logic [255:0] slot_word [64];
  logic         slot_valid [64];

  function automatic void model_commit(input int slot, input logic [255:0] word);
    slot_word[slot] = word;
    slot_valid[slot] = word[16];
  endfunction

  function automatic int model_find(input logic [15:0] vmid);
    for (int slot = 0; slot < 64; slot++)
      if (slot_valid[slot] && slot_word[slot][15:0] == vmid)
        return slot;
    return -1;
  endfunction

  function automatic logic [255:0] make_word(input logic [15:0] vmid, input bit valid, input int salt);
    logic [255:0] word;
    for (int index = 0; index < 8; index++)
      word[32 * index +: 32] = $urandom() ^ salt;
    word[15:0] = vmid;
    word[16] = valid;
    return word;
  endfunction

  // pending lookups, expected result by cycle of arrival
  int           cycle_count = 0;
  int           expect_cycle [$];
  int           expect_slot [$];
  logic [255:0] expect_word [$];
  int           lookups_done = 0;
  int           commits_done = 0;
  int           grant_stall = 0;

  bit           commit_mode_random = 0;
  bit           lookup_mode_random = 0;
  int           commit_wait = 0;
  logic [15:0]  vmid_pool [8];

  task automatic step;
    bit grant_seen;
    bit done_seen;
    #1;
    grant_seen = context_grant;
    done_seen = commit_done;

    // commit lands before a grant in the cycle of commit_done
    if (done_seen) begin
      check(commit_valid, "commit_done without commit_valid");
      model_commit(int'(commit_slot), commit_word);
      commits_done++;
    end

    if (context_request && commit_valid && !commit_done)
      check(!grant_seen, "grant while a commit is pending");

    if (grant_seen) begin
      int slot = model_find(context_vmid);
      expect_cycle.push_back(cycle_count + 3);
      expect_slot.push_back(slot);
      expect_word.push_back(slot >= 0 ? slot_word[slot] : '0);
    end

    if (context_valid) begin
      if (expect_cycle.size() == 0) begin
        check(0, "context_valid with no lookup");
      end else begin
        int slot = expect_slot.pop_front();
        int when = expect_cycle.pop_front();
        logic [255:0] word = expect_word.pop_front();
        check(when == cycle_count, $sformatf("context_valid at %0d, expected %0d", cycle_count, when));
        check(context_found == (slot >= 0), $sformatf("found %0d, expected slot %0d", context_found, slot));
        if (slot >= 0)
          check(context_word == word, $sformatf("word of slot %0d", slot));
        lookups_done++;
      end
    end else if (expect_cycle.size() != 0) begin
      check(expect_cycle[0] != cycle_count, "context_valid missing");
    end

    if (commit_valid && !done_seen)
      commit_wait++;
    else
      commit_wait = 0;
    check(commit_wait <= 2, "commit waits more than two cycles");

    @(posedge clk);
    #200;
    cycle_count++;

    // next inputs
    if (done_seen)
      commit_valid = 1'b0;
    if (grant_seen)
      context_request = 1'b0;
    if (lookup_mode_random && !context_request && $urandom_range(0, 3) != 0) begin
      context_request = 1'b1;
      context_vmid = vmid_pool[$urandom_range(0, 7)];
    end
    if (commit_mode_random && !commit_valid && !done_seen && $urandom_range(0, 9) == 0) begin
      int vmid_index = $urandom_range(0, 7);
      commit_valid = 1'b1;
      commit_slot = 6'($urandom_range(0, 15));
      commit_word = make_word(vmid_pool[vmid_index], $urandom_range(0, 4) != 0, cycle_count);
    end
  endtask

  task automatic commit(input int slot, input logic [255:0] word);
    commit_valid = 1'b1;
    commit_slot = 6'(slot);
    commit_word = word;
    step();
    while (commit_valid)
      step();
  endtask

  task automatic lookup(input logic [15:0] vmid);
    context_request = 1'b1;
    context_vmid = vmid;
    step();
    while (context_request)
      step();
  endtask

  task automatic settle;
    repeat (6)
      step();
  endtask

  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_word[slot] = '0;
    end
    for (int index = 0; index < 8; index++)
      vmid_pool[index] = 16'(16'h1000 + index * 16'h0111);

    repeat (3)
      @(posedge clk);
    #200;
    reset = 1'b0;
    step();
    settle();

    // single commit and lookup
    commit(5, make_word(16'h1234, 1'b1, 1));
    lookup(16'h1234);
    settle();
    lookup(16'h4321);
    settle();

    // lowest slot wins, invalid slot ignored
    commit(2, make_word(16'h1234, 1'b1, 2));
    lookup(16'h1234);
    settle();
    commit(2, make_word(16'h1234, 1'b0, 3));
    lookup(16'h1234);
    settle();
    commit(63, make_word(16'hBEEF, 1'b1, 4));
    commit(0, make_word(16'hBEEF, 1'b1, 5));
    lookup(16'hBEEF);
    settle();

    // lookup every cycle
    for (int index = 0; index < 8; index++)
      commit(8 + index, make_word(vmid_pool[index], 1'b1, 10 + index));
    lookup_mode_random = 1;
    repeat (200)
      step();

    // lookups interleaved with commits
    commit_mode_random = 1;
    repeat (3000)
      step();
    lookup_mode_random = 0;
    commit_mode_random = 0;
    while (commit_valid || context_request)
      step();
    settle();

    // reset clears every valid bit
    reset = 1'b1;
    step();
    step();
    reset = 1'b0;
    for (int slot = 0; slot < 64; slot++)
      slot_valid[slot] = 1'b0;
    step();
    for (int index = 0; index < 8; index++)
      lookup(vmid_pool[index]);
    lookup(16'h1234);
    settle();
    commit(9, make_word(vmid_pool[1], 1'b1, 20));
    lookup(vmid_pool[1]);
    settle();

    check(expect_cycle.size() == 0, "lookups left without a result");
    check(lookups_done > 500, $sformatf("only %0d lookups", lookups_done));
    check(commits_done > 100, $sformatf("only %0d commits", commits_done));
    $display("%0d lookups, %0d commits", lookups_done, commits_done);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
