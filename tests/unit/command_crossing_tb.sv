`timescale 1ps / 100fs

module command_crossing_tb;

  localparam real CLK_PERIOD = 1111.0;
  localparam real PHASE_STEP = 1.0;
  localparam int  SETTLE_CYCLES = 40;

  bit clk = 1'b0;
  bit hclk = 1'b0;
  bit reset = 1'b1;
  bit ahb_hresetn = 1'b0;
  real hclk_period = 2230.0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  typedef struct packed {
    bit [5:0]   slot;
    bit [15:0]  vmid;
    bit [1:0]   plane;
    bit [35:0]  first;
    bit [35:0]  last;
    bit [255:0] word;
  } payload_t;

  // hclk side, registered as the AHB slave keeps them
  bit          command_issue = 1'b0;
  bit          stage_load = 1'b0;
  payload_t    stage_value;
  reg  [2:0]   request_opcode = 3'd0;
  reg  [15:0]  request_vmid = 16'd0;
  reg  [1:0]   request_plane = 2'd0;
  reg  [5:0]   request_slot = 6'd0;
  reg  [35:0]  request_first = 36'd0;
  reg  [35:0]  request_last = 36'd0;
  reg  [255:0] request_word = 256'd0;
  wire         command_busy;
  wire         command_failed;
  wire         core_unavailable;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      request_vmid <= 16'd0;
      request_plane <= 2'd0;
      request_slot <= 6'd0;
      request_first <= 36'd0;
      request_last <= 36'd0;
      request_word <= 256'd0;
    end else if (stage_load && !command_busy) begin
      request_vmid <= stage_value.vmid;
      request_plane <= stage_value.plane;
      request_slot <= stage_value.slot;
      request_first <= stage_value.first;
      request_last <= stage_value.last;
      request_word <= stage_value.word;
    end
    if (command_issue)
      request_opcode <= 3'd1;
  end

  // clk side
  bit          core_clearing = 1'b0;
  wire         command_idle;
  reg          command_done;
  wire         command_take;
  wire         command_start;
  wire         command_abort;
  wire [2:0]   command_opcode;
  wire [15:0]  command_vmid;
  wire [1:0]   command_plane;
  wire [5:0]   command_slot;
  wire [35:0]  command_first;
  wire [35:0]  command_last;
  wire [255:0] command_word;

  command_crossing dut (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .command_issue    (command_issue),
    .request_opcode   (request_opcode),
    .request_vmid     (request_vmid),
    .request_plane    (request_plane),
    .request_slot     (request_slot),
    .request_first    (request_first),
    .request_last     (request_last),
    .request_word     (request_word),
    .command_busy     (command_busy),
    .command_failed   (command_failed),
    .core_unavailable (core_unavailable),
    .clk              (clk),
    .reset            (reset),
    .command_clk      (clk),
    .core_clearing    (core_clearing),
    .command_idle     (command_idle),
    .command_done     (command_done),
    .command_take     (command_take),
    .command_start    (command_start),
    .command_abort    (command_abort),
    .command_opcode   (command_opcode),
    .command_vmid     (command_vmid),
    .command_plane    (command_plane),
    .command_slot     (command_slot),
    .command_first    (command_first),
    .command_last     (command_last),
    .command_word     (command_word)
  );

  // The request reaches its synchronizer later than the payload reaches the copy registers,
  // by up to one clk period as the crossing constraints allow. Zero-delay RTL never shows this,
  // so the synchronizer input is forced from a transport-delayed copy of the request.
  real request_delay = 100.0;
  bit  request_late = 1'b0;

  always @(dut.request)
    request_late <= #(request_delay) dut.request;

  initial begin
    force dut.request_sync.data_in = 1'b0;
    forever begin
      @(request_late);
      force dut.request_sync.data_in = request_late;
    end
  end

  // commit engine: maintenance and realm context with no lookup in the way
  bit       engine_busy = 1'b0;
  bit       commit_valid = 1'b0;
  bit       commit_done = 1'b0;
  payload_t commits [$];
  int       starts = 0;
  int       wrong_opcodes = 0;

  assign command_idle = !engine_busy;

  always @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
      commit_valid <= 1'b0;
      commit_done <= 1'b0;
      command_done <= 1'b0;
    end else begin
      command_done <= 1'b0;
      commit_done <= commit_valid && !commit_done;
      if (commit_valid && !commit_done)
        commits.push_back({command_slot, command_vmid, command_plane, command_first, command_last, command_word});
      if (!engine_busy && command_start) begin
        starts++;
        if (command_opcode != 3'd1)
          wrong_opcodes++;
        engine_busy <= 1'b1;
        commit_valid <= 1'b1;
      end else if (engine_busy && (commit_done || command_abort)) begin
        engine_busy <= 1'b0;
        commit_valid <= 1'b0;
        command_done <= !command_abort;
      end
    end
  end

  // first take of a command
  realtime take_time = 0;
  bit      take_seen = 1'b0;

  always @(posedge clk) begin
    if (command_take && !take_seen) begin
      take_seen = 1'b1;
      take_time = $realtime;
    end
  end

  // checks and counts

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %0t ps: %s", $realtime, what);
    end
  endtask

  function automatic payload_t staged(int slot, bit [15:0] vmid, int seed);
    payload_t value;
    value.slot = slot[5:0];
    value.vmid = vmid;
    value.plane = 2'd2;
    value.first = 36'h1_2340_0000 + seed;
    value.last = 36'h1_2340_0FFF + seed;
    for (int part = 0; part < 8; part++)
      value.word[32 * part +: 32] = 32'hC3A5_0000 + (part << 8) + seed[7:0];
    value.word[15:0] = vmid;
    value.word[16] = 1'b1;
    return value;
  endfunction

  function automatic string describe(payload_t value);
    return $sformatf("slot %0d vmid %h word %h..%h", value.slot, value.vmid, value.word[255:224], value.word[31:0]);
  endfunction

  // hclk cycles, driven by the trial itself

  task automatic hclk_cycle();
    hclk = 1'b1;
    #(hclk_period / 2.0);
    hclk = 1'b0;
    #(hclk_period / 2.0);
  endtask

  task automatic write_command(payload_t value);
    stage_value = value;
    stage_load = 1'b1;
    hclk_cycle();
    stage_load = 1'b0;
    command_issue = 1'b1;
    hclk_cycle();
    command_issue = 1'b0;
  endtask

  task automatic wait_idle(string what);
    int count = 0;
    while ((command_busy || dut.request || dut.acknowledge || dut.running || engine_busy) && count < SETTLE_CYCLES) begin
      hclk_cycle();
      count++;
    end
    check(!command_busy && !dut.request && !dut.acknowledge && !dut.running && !engine_busy, $sformatf("%s: crossing idle", what));
  endtask

  // commit, fabric reset and retry

  typedef enum { DROPPED, KEPT, BAD } outcome_t;

  int trial_count = 0;
  int window_count = 0;
  int dropped_count = 0;
  int kept_count = 0;
  int bad_count = 0;

  task automatic trial(real phase, int reset_edge, output outcome_t outcome);
    payload_t  original;
    payload_t  retry;
    realtime   reset_time;
    int        original_seen;
    int        retry_seen;
    int        others;
    string     where;
    bit        before_copy;
    bit        in_window;

    trial_count++;
    original = staged(5, 16'h1234, trial_count);
    retry = staged(6, 16'h2345, trial_count);
    where = $sformatf("hclk %0.0f ps, delay %0.0f ps, phase %0.2f ps, reset edge %0d", hclk_period, request_delay, phase, reset_edge);
    commits.delete();
    take_seen = 1'b0;

    @(posedge clk);
    #(phase);
    repeat (4)
      hclk_cycle();
    stage_value = original;
    stage_load = 1'b1;
    hclk_cycle();
    stage_load = 1'b0;
    command_issue = 1'b1;
    hclk_cycle();
    command_issue = 1'b0;

    // fabric reset sampled at one edge
    reset_time = 0;
    for (int edge_index = 1; edge_index <= reset_edge; edge_index++) begin
      if (edge_index == reset_edge) begin
        ahb_hresetn = 1'b0;
        reset_time = $realtime;
        hclk_cycle();
        ahb_hresetn = 1'b1;
        check(!command_busy && !command_failed, $sformatf("%s: busy and error low after the reset", where));
      end else begin
        hclk_cycle();
      end
    end

    // second commit in the first cycle after the reset
    if (reset_edge > 0) begin
      write_command(retry);
      check(command_busy, $sformatf("%s: command after the reset accepted", where));
    end
    wait_idle(where);

    original_seen = 0;
    retry_seen = 0;
    others = 0;
    foreach (commits[index]) begin
      if (commits[index] == original && retry_seen == 0)
        original_seen++;
      else if (commits[index] == retry && reset_edge > 0)
        retry_seen++;
      else begin
        others++;
        if (bad_count < 8)
          $display("%s: commit of %s, staged %s", where, describe(commits[index]), describe(original));
      end
    end

    before_copy = reset_edge > 0 && take_seen && reset_time < take_time;
    in_window = before_copy && take_time - reset_time < request_delay;
    if (in_window)
      window_count++;
    if (others > 0 || original_seen > 1) begin
      outcome = BAD;
      bad_count++;
    end else if (original_seen == 1) begin
      outcome = KEPT;
      kept_count++;
    end else begin
      outcome = DROPPED;
      dropped_count++;
    end

    check(others == 0 && original_seen <= 1, $sformatf("%s: %0d commits of another payload, %0d of the staged one", where, others, original_seen));
    if (reset_edge > 0)
      check(retry_seen == 1, $sformatf("%s: command after the reset committed %0d times", where, retry_seen));
    else
      check(original_seen == 1, $sformatf("%s: commit without reset written %0d times", where, original_seen));
    if (before_copy)
      check(original_seen == 0, $sformatf("%s: reset %0.1f ps before the copy, the command is dropped", where, take_time - reset_time));
  endtask

  task automatic sweep(real period, real delay);
    outcome_t outcome;
    int start_trials = trial_count;
    int start_window = window_count;
    int start_dropped = dropped_count;
    int start_kept = kept_count;
    int start_bad = bad_count;
    int late_kept = 0;
    int late_trials = 0;
    int plain_trials = 0;
    int plain_kept = 0;
    int start_starts;

    hclk_period = period;
    request_delay = delay;

    // reset at the first three edges after the write, over every phase
    // Phases end in a quarter picosecond so that no hclk edge meets a clk edge, where the
    // order of the two would be left to the simulator.
    for (real phase = 0.25; phase < CLK_PERIOD; phase += PHASE_STEP)
      for (int reset_edge = 1; reset_edge <= 3; reset_edge++)
        trial(phase, reset_edge, outcome);

    // reset long after the commit, and no reset at all
    for (real phase = 0.25; phase < CLK_PERIOD; phase += 37.0) begin
      trial(phase, 8, outcome);
      late_trials++;
      if (outcome == KEPT)
        late_kept++;
      start_starts = starts;
      trial(phase, 0, outcome);
      plain_trials++;
      if (outcome == KEPT && starts == start_starts + 1)
        plain_kept++;
    end

    $display("hclk %0.0f ps, request %0.0f ps late: %0d trials, %0d with the reset inside the window, %0d dropped, %0d kept, %0d bad commits",
             period, delay, trial_count - start_trials, window_count - start_window,
             dropped_count - start_dropped, kept_count - start_kept, bad_count - start_bad);
    check(window_count > start_window, $sformatf("hclk %0.0f ps, delay %0.0f ps: the sweep puts a reset inside the window", period, delay));
    check(bad_count == start_bad, $sformatf("hclk %0.0f ps, delay %0.0f ps: %0d bad commits", period, delay, bad_count - start_bad));
    check(late_kept == late_trials, $sformatf("hclk %0.0f ps, delay %0.0f ps: %0d of %0d commits kept with a late reset", period, delay, late_kept, late_trials));
    check(plain_kept == plain_trials, $sformatf("hclk %0.0f ps, delay %0.0f ps: %0d of %0d commits started once without reset", period, delay, plain_kept, plain_trials));
  endtask

  initial begin
    // both domains out of reset
    repeat (4)
      hclk_cycle();
    repeat (4)
      @(posedge clk);
    reset = 1'b0;
    ahb_hresetn = 1'b1;
    repeat (4)
      hclk_cycle();
    check(!command_busy && !command_failed && !core_unavailable, "crossing idle after reset");

    sweep(2230.0, 100.0);
    sweep(2230.0, 300.0);
    sweep(2400.0, 100.0);
    sweep(2400.0, 300.0);
    check(wrong_opcodes == 0, $sformatf("%0d commands started with another opcode", wrong_opcodes));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
