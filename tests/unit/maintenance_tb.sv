`timescale 1ns / 1ps

module maintenance_tb;

  bit clk = 1'b0;
  always #0.5555 clk = ~clk;

  bit        reset = 1'b1;
  bit        scan_en = 1'b0;
  bit        command_take = 1'b0;
  bit        command_start = 1'b0;
  bit        command_abort = 1'b0;
  bit  [2:0] command_opcode = 3'd0;
  wire       command_idle;
  wire       command_done;
  wire       command_clk;
  wire       commit_valid;
  bit        commit_done = 1'b0;
  wire       scan_start;
  wire [2:0] scope_kind;
  wire       scan_abort;
  wire       mark_trackers;
  wire       drain_snapshot;
  bit        array_scan_done = 1'b0;
  bit        walk_scan_done = 1'b0;
  bit        marked_busy = 1'b0;
  bit  [3:0] drain_busy = 4'd0;
  wire       core_clearing;

  maintenance dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .command_take    (command_take),
    .command_start   (command_start),
    .command_abort   (command_abort),
    .command_opcode  (command_opcode),
    .command_idle    (command_idle),
    .command_done    (command_done),
    .command_clk     (command_clk),
    .commit_valid    (commit_valid),
    .commit_done     (commit_done),
    .scan_start      (scan_start),
    .scope_kind      (scope_kind),
    .scan_abort      (scan_abort),
    .mark_trackers   (mark_trackers),
    .drain_snapshot  (drain_snapshot),
    .array_scan_done (array_scan_done),
    .walk_scan_done  (walk_scan_done),
    .marked_busy     (marked_busy),
    .drain_busy      (drain_busy),
    .core_clearing   (core_clearing)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // the gate check fails every idle cycle on a bad enable, so only the first failures are printed
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // arrays, walker and response queues as seen from maintenance

  int array_delay = 30;
  int walk_delay = 12;
  int commit_delay = 2;
  int busy_cycles = 4;
  int drain_cycles = 6;

  int array_done_at = -1;
  int walk_done_at = -1;
  bit array_finished = 1'b0;
  bit walk_finished = 1'b0;
  int commit_cycles = 0;
  bit commit_answered = 1'b0;
  int mark_cycle = -100;
  int busy_until = -100;
  int snapshot_cycle = -100;
  int drain_until = -100;

  int scan_starts = 0;
  int scan_aborts = 0;
  int marks = 0;
  int snapshots = 0;
  int dones = 0;
  bit [2:0] last_scope = 3'd0;

  // busy replies rise two cycles after their pulse, the latest allowed
  always @(negedge clk) begin
    cycle++;

    if (reset) begin
      array_done_at = -1;
      walk_done_at = -1;
      busy_until = -100;
      drain_until = -100;
      commit_cycles = 0;
    end

    if (scan_start && !reset) begin
      scan_starts++;
      last_scope = scope_kind;
      array_done_at = cycle + array_delay;
      walk_done_at = cycle + walk_delay;
      array_finished = 1'b0;
      walk_finished = 1'b0;
    end

    if (scan_abort && !reset) begin
      scan_aborts++;
      if (array_done_at > cycle)
        array_done_at = cycle + 1;
      if (walk_done_at > cycle)
        walk_done_at = cycle + 1;
    end

    array_scan_done = cycle == array_done_at;
    walk_scan_done = cycle == walk_done_at;
    if (array_scan_done)
      array_finished = 1'b1;
    if (walk_scan_done)
      walk_finished = 1'b1;

    if (mark_trackers && !reset) begin
      marks++;
      check(array_finished && walk_finished, "mark_trackers after both scans");
      check(!core_clearing, "no marking in the clear after reset");
      mark_cycle = cycle;
      busy_until = busy_cycles > 0 ? cycle + 1 + busy_cycles : -100;
    end
    marked_busy = cycle >= mark_cycle + 2 && cycle <= busy_until;

    if (drain_snapshot && !reset) begin
      snapshots++;
      check(cycle >= mark_cycle + 3 && cycle > busy_until, "drain_snapshot only after the marked trackers retired");
      snapshot_cycle = cycle;
      drain_until = drain_cycles > 0 ? cycle + 1 + drain_cycles : -100;
    end
    drain_busy = (cycle >= snapshot_cycle + 2 && cycle <= drain_until) ? 4'b0101 : 4'b0000;

    commit_cycles = commit_valid && !reset ? commit_cycles + 1 : 0;
    commit_done = commit_valid && !reset && commit_cycles == commit_delay;
    if (commit_done)
      commit_answered = 1'b1;

    if (command_done && !reset) begin
      dones++;
      if (last_scope == 3'd1)
        check(commit_answered, "commit ends after commit_done");
      else
        check(cycle >= snapshot_cycle + 3 && cycle > drain_until, "command ends only after the drain");
    end
  end

  // clock gate against the command state, sampled just before each edge
  int gated_edges = 0;
  int idle_cycles = 0;

  always @(posedge command_clk)
    gated_edges++;

  always begin
    bit idle;
    bit working;
    int edges;
    @(negedge clk);
    #0.4;
    idle = !reset && !scan_en && command_idle && !command_take && !command_start && !command_done && !scan_abort;
    working = reset || scan_en || !command_idle || command_take || command_start;
    edges = gated_edges;
    @(posedge clk);
    #0.1;
    if (idle) begin
      idle_cycles++;
      check(gated_edges == edges, "maintenance gate open with no command pending");
    end
    if (working)
      check(gated_edges != edges, "maintenance gate closed during reset, a command or scan mode");
  end

  // helpers for the scenarios

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
    #0.01;
  endtask

  // the crossing takes a command and starts it after its two settling cycles
  task automatic take(bit [2:0] opcode);
    check(command_idle, "maintenance idle when a command is taken");
    command_opcode = opcode;
    if (opcode == 3'd1)
      last_scope = 3'd1;
    commit_answered = 1'b0;
    command_take = 1'b1;
    step();
    command_take = 1'b0;
    step(2);
    command_start = 1'b1;
    step();
    command_start = 1'b0;
  endtask

  task automatic abort();
    command_abort = 1'b1;
    step();
    command_abort = 1'b0;
  endtask

  task automatic wait_idle(string what, int limit = 400);
    int start = cycle;
    while (!command_idle && cycle - start < limit)
      step();
    check(command_idle, $sformatf("%s: back to idle", what));
  endtask

  // the cycle of a done or abort pulse still passes one edge, so the count starts after it
  task automatic rest(int count);
    int start;
    step();
    start = gated_edges;
    step(count);
    check(gated_edges == start, $sformatf("gate closed over %0d idle cycles (%0d edges)", count, gated_edges - start));
  endtask

  task automatic invalidate(bit [2:0] opcode, string what);
    int dones_before = dones;
    int starts = scan_starts;
    take(opcode);
    check(scan_starts == starts + 1 && last_scope == opcode, $sformatf("%s: scan_start with scope %0d", what, opcode));
    wait_idle(what);
    check(dones == dones_before + 1, $sformatf("%s: command_done once", what));
  endtask

  task automatic do_reset(int count);
    reset = 1'b1;
    step(count);
    check(core_clearing && !command_idle, "clearing while in reset");
    reset = 1'b0;
  endtask

  // scenarios

  initial begin
    int dones_before;
    int aborts_before;
    int marks_before;
    int starts_before;

    // reset and the clear after it
    step(2);
    do_reset(4);
    step(2);
    check(scan_starts == 1 && last_scope == 5, "clear runs an invalidate-all scan");
    while (core_clearing && cycle < 200)
      step();
    check(!core_clearing && command_idle && dones == 0 && marks == 0, "clear ends without done or mark");
    check(array_finished && walk_finished, "clear lasts until both scans end");
    rest(200);

    // commit
    take(3'd1);
    check(commit_valid, "commit_valid after command_start");
    wait_idle("commit");
    check(dones == 1 && !commit_valid, "commit done once and commit_valid low");
    rest(50);

    // invalidations of every kind, scans ending in either order and together
    invalidate(3'd2, "VMID");
    rest(20);
    array_delay = 8;
    walk_delay = 25;
    invalidate(3'd3, "plane");
    rest(20);
    array_delay = 16;
    walk_delay = 16;
    busy_cycles = 0;
    invalidate(3'd4, "range");
    rest(20);
    busy_cycles = 10;
    drain_cycles = 0;
    invalidate(3'd5, "all");
    rest(20);
    busy_cycles = 4;
    drain_cycles = 6;

    // back-to-back commands, each taken in the cycle after the last ends
    dones_before = dones;
    for (int index = 0; index < 4; index++) begin
      take(index[0] ? 3'd1 : 3'd2);
      while (!command_done && cycle < 100000)
        step();
      step();
    end
    check(dones == dones_before + 4, "four back-to-back commands done");
    rest(30);

    // abort of a commit
    commit_delay = 1000;
    dones_before = dones;
    take(3'd1);
    step(3);
    abort();
    wait_idle("commit abort");
    check(dones == dones_before && !commit_valid, "aborted commit gives no done");
    commit_delay = 2;
    rest(30);

    // abort while the scans run
    array_delay = 40;
    walk_delay = 40;
    dones_before = dones;
    aborts_before = scan_aborts;
    marks_before = marks;
    take(3'd2);
    step(5);
    abort();
    step();
    check(scan_aborts == aborts_before + 1, "scan_abort after an abort in the scan");
    wait_idle("scan abort");
    check(!command_idle || (array_finished && walk_finished), "aborted scan waits for both scans");
    check(dones == dones_before && marks == marks_before, "aborted scan gives no mark and no done");
    rest(30);

    // abort in the cycle that the scans end
    array_delay = 12;
    walk_delay = 12;
    aborts_before = scan_aborts;
    take(3'd4);
    while (!(array_scan_done && walk_scan_done) && cycle < 100000)
      step();
    abort();
    step();
    check(scan_aborts == aborts_before + 1, "scan_abort after an abort as the scans end");
    wait_idle("abort as the scans end");
    check(dones == dones_before && marks == marks_before, "abort as the scans end gives no mark and no done");
    rest(30);

    // abort while marked trackers retire, and while the queues drain
    busy_cycles = 30;
    dones_before = dones;
    take(3'd3);
    while (!mark_trackers && cycle < 100000)
      step();
    step(4);
    abort();
    wait_idle("mark abort");
    busy_cycles = 4;
    rest(30);
    drain_cycles = 30;
    take(3'd5);
    while (!drain_snapshot && cycle < 100000)
      step();
    step(4);
    abort();
    wait_idle("drain abort");
    check(dones == dones_before, "abort in mark or drain gives no done");
    drain_cycles = 6;
    rest(30);

    // scan mode opens the gate
    scan_en = 1'b1;
    step(10);
    scan_en = 1'b0;
    rest(30);

    // reset in the middle of a scan, then a command right after the clear
    array_delay = 60;
    walk_delay = 60;
    take(3'd2);
    step(10);
    do_reset(3);
    starts_before = scan_starts;
    while (core_clearing && cycle < 100000)
      step();
    check(scan_starts == starts_before + 1, "one clear scan after the reset");
    array_delay = 20;
    walk_delay = 10;
    dones_before = dones;
    invalidate(3'd5, "all after the clear");
    check(dones == dones_before + 1, "command after the clear done");
    rest(300);

    check(idle_cycles > 500, $sformatf("gate checked in %0d idle cycles", idle_cycles));
    $display("%0d idle cycles with the gate checked, %0d commands done", idle_cycles, dones);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
