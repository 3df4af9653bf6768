`timescale 1ps/1ps

// ahb_slave with the real command_crossing, maintenance and realm_context behind it;
// the arrays, walker and response queues are modelled by the responder below
module ahb_slave_tb;

  localparam int CLK_PERIOD = 1111;
  localparam int HCLK_PERIOD = 2222;
  localparam int HCLK_OFFSET = 373;

  localparam logic [11:0] CONTEXT0 = 12'h000;
  localparam logic [11:0] COMMAND = 12'h020;
  localparam logic [11:0] TARGET = 12'h024;
  localparam logic [11:0] FIRST_LOW = 12'h028;
  localparam logic [11:0] FIRST_HIGH = 12'h02C;
  localparam logic [11:0] LAST_LOW = 12'h030;
  localparam logic [11:0] LAST_HIGH = 12'h034;
  localparam logic [11:0] STATUS = 12'h038;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #HCLK_OFFSET;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        foreign_wait = 1'b0;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire         hready = hreadyout && !foreign_wait;

  // interconnect
  wire         reset_n;
  wire         reset = !reset_n;
  wire         command_issue;
  wire [2:0]   request_opcode;
  wire [15:0]  request_vmid;
  wire [1:0]   request_plane;
  wire [5:0]   request_slot;
  wire [35:0]  request_first;
  wire [35:0]  request_last;
  wire [255:0] request_word;
  wire         command_busy;
  wire         command_failed;
  wire         core_unavailable;
  wire         command_clk;
  wire         core_clearing;
  wire         command_idle;
  wire         command_done;
  wire         command_take;
  wire         command_start;
  wire         command_abort;
  wire [2:0]   command_opcode;
  wire [15:0]  scope_vmid;
  wire [1:0]   scope_plane;
  wire [5:0]   commit_slot;
  wire [35:0]  scope_first;
  wire [35:0]  scope_last;
  wire [255:0] commit_word;
  wire         commit_valid;
  wire         commit_done;
  wire         scan_start;
  wire [2:0]   scope_kind;
  wire         scan_abort;
  wire         mark_trackers;
  wire         drain_snapshot;
  logic        array_scan_done = 1'b0;
  logic        walk_scan_done = 1'b0;
  logic        marked_busy = 1'b0;
  logic [3:0]  drain_busy = 4'd0;
  logic        context_request = 1'b0;
  logic [15:0] context_vmid = '0;
  wire         context_grant;
  wire         context_valid;
  wire         context_found;
  wire [255:0] context_word;

  reset_sync core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  ahb_slave dut (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (1'b0),
    .ahb_hsel         (hsel),
    .ahb_haddr        (haddr),
    .ahb_htrans       (htrans),
    .ahb_hwrite       (hwrite),
    .ahb_hwdata       (hwdata),
    .ahb_hready       (hready),
    .ahb_hreadyout    (hreadyout),
    .ahb_hresp        (hresp),
    .ahb_hrdata       (hrdata),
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
    .core_unavailable (core_unavailable)
  );

  command_crossing crossing (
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
    .command_clk      (command_clk),
    .core_clearing    (core_clearing),
    .command_idle     (command_idle),
    .command_done     (command_done),
    .command_take     (command_take),
    .command_start    (command_start),
    .command_abort    (command_abort),
    .command_opcode   (command_opcode),
    .command_vmid     (scope_vmid),
    .command_plane    (scope_plane),
    .command_slot     (commit_slot),
    .command_first    (scope_first),
    .command_last     (scope_last),
    .command_word     (commit_word)
  );

  maintenance control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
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

  realm_context contexts (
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

  // responder: arrays, walker and queues seen from maintenance
  int  array_left = 0;
  int  walk_left = 0;
  bit  array_running = 0;
  bit  walk_running = 0;
  bit  scans_complete = 0;
  bit  marked_seen = 0;
  int  marked_delay = 0;
  int  marked_left = 0;
  int  drain_delay = 0;
  int  drain_left = 0;
  bit  drain_seen = 0;
  bit  finish_at_abort = 0;
  int  scan_length_low = 20;
  int  scan_length_high = 200;
  int  scans_started = 0;
  bit  scope_hold = 0;
  bit  fill_hold = 0;
  int  fill_hold_idle = 0;
  int  scans_aborted = 0;
  int  commands_done = 0;
  int  clear_cycles = 0;
  int  clear_longest = 0;
  bit  clear_counting = 0;
  logic [2:0]  scope_kind_seen;
  logic [15:0] scope_vmid_seen;
  logic [1:0]  scope_plane_seen;
  logic [35:0] scope_first_seen;
  logic [35:0] scope_last_seen;

  always @(posedge clk) begin
    array_scan_done <= 1'b0;
    walk_scan_done <= 1'b0;

    if (reset) begin
      array_left = 0;
      walk_left = 0;
      array_running = 0;
      walk_running = 0;
      scans_complete = 0;
      marked_seen = 0;
      marked_left = 0;
      marked_delay = 0;
      drain_left = 0;
      drain_delay = 0;
      drain_seen = 0;
      marked_busy <= 1'b0;
      drain_busy <= 4'd0;
      scope_hold = 0;
      fill_hold = 0;
      if (clear_counting)
        check(core_clearing, "core_clearing low during reset");
      clear_counting = 1;
      clear_cycles = 0;
    end else begin
      if (clear_counting)
        clear_cycles++;
      if (clear_counting && !core_clearing) begin
        clear_counting = 0;
        if (clear_cycles > clear_longest)
          clear_longest = clear_cycles;
      end

      if (command_done) begin
        commands_done++;
        check(!commit_valid && !scan_start, "command_done with work outstanding");
        if (scope_hold)
          check(drain_seen && drain_delay == 0 && drain_busy == 0 && !marked_busy, "command_done before the drain ended");
      end
      // the arrays hold fills from a scan start until the mark or an abort
      if (command_idle && fill_hold)
        fill_hold_idle++;
      else
        fill_hold_idle = 0;
      check(fill_hold_idle < 3, "fills held after the command ended");

      if (scan_start) begin
        scope_hold = !core_clearing;
        fill_hold = !core_clearing;
        check(!array_running && !walk_running, "scan_start while a scan runs");
        scope_kind_seen = scope_kind;
        scope_vmid_seen = scope_vmid;
        scope_plane_seen = scope_plane;
        scope_first_seen = scope_first;
        scope_last_seen = scope_last;
        if (core_clearing) begin
          check(scope_kind == 3'd5, "clear scan is not scope all");
          array_left = 512;
          walk_left = 510;
        end else begin
          array_left = $urandom_range(scan_length_low, scan_length_high);
          walk_left = $urandom_range(scan_length_low, scan_length_high);
        end
        array_running = 1;
        walk_running = 1;
        scans_complete = 0;
        marked_seen = 0;
        drain_seen = 0;
        scans_started++;
      end

      if (scan_abort) begin
        check(!core_clearing, "scan_abort during the clear");
        check(scope_hold, "scan_abort outside a command scan");
        fill_hold = 0;
        if (array_left > 2)
          array_left = $urandom_range(1, 2);
        if (walk_left > 2)
          walk_left = $urandom_range(1, 2);
        scans_aborted++;
      end

      // scans end in the cycle that the abort reaches maintenance
      if (finish_at_abort && crossing.running && !crossing.request_seen && array_running && walk_running) begin
        array_left = 1;
        walk_left = 1;
      end

      if (array_running) begin
        array_left--;
        if (array_left == 0) begin
          array_scan_done <= 1'b1;
          array_running = 0;
        end
      end
      if (walk_running) begin
        walk_left--;
        if (walk_left == 0) begin
          walk_scan_done <= 1'b1;
          walk_running = 0;
        end
      end
      if (!array_running && !walk_running && array_left == 0 && walk_left == 0 && scans_started > 0)
        scans_complete = 1;

      if (mark_trackers) begin
        check(scans_complete && !array_running && !walk_running, "mark_trackers before both scans are done");
        check(!marked_seen, "second mark_trackers");
        fill_hold = 0;
        marked_seen = 1;
        marked_delay = $urandom_range(1, 2);
        marked_left = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 60);
      end
      if (marked_delay > 0) begin
        marked_delay--;
        if (marked_delay == 0)
          marked_busy <= marked_left > 0;
      end else if (marked_busy) begin
        marked_left--;
        if (marked_left == 0)
          marked_busy <= 1'b0;
      end

      if (drain_snapshot) begin
        check(marked_seen && !marked_busy && marked_delay == 0, "drain_snapshot before the marked trackers retired");
        check(!drain_seen, "second drain_snapshot");
        drain_seen = 1;
        drain_delay = $urandom_range(1, 2);
        drain_left = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 80);
      end
      if (drain_delay > 0) begin
        drain_delay--;
        if (drain_delay == 0)
          drain_busy <= drain_left > 0 ? 4'($urandom_range(1, 15)) : 4'd0;
      end else if (drain_busy != 0) begin
        drain_left--;
        if (drain_left == 0)
          drain_busy <= 4'd0;
      end

      if (scope_hold) begin
        check(scope_vmid == scope_vmid_seen && scope_plane == scope_plane_seen, "scope changed during a command");
        check(scope_first == scope_first_seen && scope_last == scope_last_seen, "range changed during a command");
        check(scope_kind == scope_kind_seen, "scope kind changed during a command");
      end

      if (command_idle && !scan_start)
        scope_hold = 0;

    end
  end

  // AHB master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  kind;
    int          idle_before;
    int          foreign_wait;
    int          waits;
    bit          error_first;
    bit          response;
    logic [31:0] read_data;
  } transfer_t;

  transfer_t transfers [$];

  task automatic hclk_edge(output bit ready, output bit response, output logic [31:0] read_data);
    #(HCLK_PERIOD - 300);
    ready = hready;
    response = hresp;
    read_data = hrdata;
    #300;
  endtask

  function automatic transfer_t make(input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.kind = 2'd2;
    item.idle_before = 0;
    item.foreign_wait = 0;
    item.waits = 0;
    item.error_first = 0;
    item.response = 0;
    item.read_data = '0;
    return item;
  endfunction

  // runs the queue as pipelined transfers, the caller being at an hclk edge plus 200 ps
  task automatic ahb_run;
    int  issue = 0;
    int  data_index = -1;
    int  idle_left;
    int  foreign_left;
    bit  ready;
    bit  response;
    logic [31:0] read_data;

    idle_left = transfers.size() > 0 ? transfers[0].idle_before : 0;
    foreign_left = transfers.size() > 0 ? transfers[0].foreign_wait : 0;
    while (issue < transfers.size() || data_index >= 0) begin
      bit presenting = issue < transfers.size() && idle_left == 0;
      if (presenting) begin
        hsel = 1'b1;
        haddr = transfers[issue].address;
        hwrite = transfers[issue].write;
        htrans = transfers[issue].kind;
      end else begin
        hsel = $urandom_range(0, 1);
        haddr = 12'($urandom());
        hwrite = $urandom_range(0, 1);
        htrans = 2'd0;
      end
      foreign_wait = presenting && data_index < 0 && foreign_left > 0;
      if (data_index >= 0)
        hwdata = transfers[data_index].data;
      else
        hwdata = $urandom();

      hclk_edge(ready, response, read_data);

      if (data_index >= 0) begin
        if (!ready) begin
          transfers[data_index].waits++;
          if (response)
            transfers[data_index].error_first = 1;
        end else begin
          transfers[data_index].response = response;
          transfers[data_index].read_data = read_data;
          data_index = -1;
        end
      end
      if (presenting && ready) begin
        if (transfers[issue].kind[1])
          data_index = issue;
        issue++;
        if (issue < transfers.size()) begin
          idle_left = transfers[issue].idle_before;
          foreign_left = transfers[issue].foreign_wait;
        end
      end else if (presenting && foreign_left > 0) begin
        foreign_left--;
      end else if (idle_left > 0) begin
        idle_left--;
      end
    end
    hsel = 1'b0;
    htrans = 2'd0;
    foreign_wait = 1'b0;
  endtask

  // protocol check of one completed transfer
  task automatic check_transfer(input transfer_t item, input bit command_error);
    string name = $sformatf("%s 0x%03h", item.write ? "write" : "read", item.address);
    if (!item.kind[1]) begin
      return;
    end
    if (item.write && item.address == COMMAND) begin
      if (command_error) begin
        check(item.waits == 2 && item.error_first && item.response, {name, " expected a wait state and a two-cycle ERROR"});
      end else begin
        check(item.waits == 1 && !item.error_first && !item.response, {name, " expected one wait state and OKAY"});
      end
    end else begin
      check(item.waits == 0 && !item.response, {name, " expected zero wait states and OKAY"});
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    transfers.delete();
    transfers.push_back(make(1, address, data));
    ahb_run();
    check_transfer(transfers[0], 0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    transfers.delete();
    transfers.push_back(make(0, address, '0));
    ahb_run();
    check_transfer(transfers[0], 0);
    data = transfers[0].read_data;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic ahb_command(input logic [2:0] opcode, input bit expect_error);
    transfers.delete();
    transfers.push_back(make(1, COMMAND, {29'($urandom()), opcode}));
    ahb_run();
    check_transfer(transfers[0], expect_error);
  endtask

  task automatic hidle(input int cycles);
    bit ready;
    bit response;
    logic [31:0] read_data;
    repeat (cycles)
      hclk_edge(ready, response, read_data);
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < limit);
    check(!status[0], {what, ": busy never fell"});
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[2] && polls < 2000);
    check(!status[2], {what, ": core domain never left reset and clearing"});
  endtask

  // reference contexts
  logic [255:0] slot_word [64];
  logic         slot_valid [64];

  function automatic int model_find(input logic [15:0] vmid);
    for (int slot = 0; slot < 64; slot++)
      if (slot_valid[slot] && slot_word[slot][15:0] == vmid)
        return slot;
    return -1;
  endfunction

  task automatic realign;
    @(posedge hclk);
    #200;
  endtask

  task automatic context_lookup(input logic [15:0] vmid, output bit found, output logic [255:0] word);
    @(posedge clk);
    #100;
    context_request = 1'b1;
    context_vmid = vmid;
    #1;
    while (!context_grant) begin
      @(posedge clk);
      #100;
    end
    @(posedge clk);
    #100;
    context_request = 1'b0;
    while (!context_valid) begin
      @(posedge clk);
      #100;
    end
    found = context_found;
    word = context_word;
    realign();
  endtask

  task automatic check_context(input logic [15:0] vmid, input string what);
    bit found;
    logic [255:0] word;
    int slot = model_find(vmid);
    context_lookup(vmid, found, word);
    check(found == (slot >= 0), $sformatf("%s: vmid %04h found %0d, expected slot %0d", what, vmid, found, slot));
    if (slot >= 0 && found)
      check(word == slot_word[slot], $sformatf("%s: word of slot %0d", what, slot));
  endtask

  task automatic stage_context(input int slot, input logic [255:0] word);
    for (int index = 0; index < 8; index++)
      ahb_write(CONTEXT0 + 12'(4 * index), word[32 * index +: 32]);
    ahb_write(TARGET, {2'($urandom()), 6'(slot), 6'($urandom()), 2'($urandom()), 16'($urandom())});
  endtask

  function automatic logic [255:0] random_word(input logic [15:0] vmid, input bit valid);
    logic [255:0] word;
    for (int index = 0; index < 8; index++)
      word[32 * index +: 32] = $urandom();
    word[15:0] = vmid;
    word[16] = valid;
    return word;
  endfunction

  task automatic commit_context(input int slot, input logic [255:0] word, input string what);
    stage_context(slot, word);
    ahb_command(3'd1, 0);
    wait_not_busy(50, what);
    slot_word[slot] = word;
    slot_valid[slot] = word[16];
    ahb_expect(STATUS, 32'd0, {what, ": status after commit"});
  endtask

  task automatic set_arguments(input logic [15:0] vmid, input logic [1:0] plane, input logic [35:0] first, input logic [35:0] last);
    ahb_write(TARGET, {8'd0, 6'd0, plane, vmid});
    ahb_write(FIRST_LOW, first[31:0]);
    ahb_write(FIRST_HIGH, {28'd0, first[35:32]});
    ahb_write(LAST_LOW, last[31:0]);
    ahb_write(LAST_HIGH, {28'd0, last[35:32]});
  endtask

  task automatic fabric_reset(input int cycles);
    ahb_hresetn = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bit ready;
      bit response;
      logic [31:0] read_data;
      hclk_edge(ready, response, read_data);
      check(ready && !response, "hreadyout low or hresp high during ahb_hresetn");
    end
    ahb_hresetn = 1'b1;
  endtask

  // core reset, asserted between clock edges as rst_n may be
  task automatic core_reset(input int cycles);
    #($urandom_range(1, CLK_PERIOD - 1));
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #($urandom_range(1, CLK_PERIOD - 1));
    rst_n = 1'b1;
    for (int slot = 0; slot < 64; slot++)
      slot_valid[slot] = 1'b0;
    realign();
  endtask

  // watchdog
  initial begin
    #40ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  logic [31:0] data;
  logic [255:0] word;
  logic [15:0]  vmid;
  logic [35:0]  first;
  logic [35:0]  last;
  int           done_before;

  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      slot_word[slot] = '0;
      slot_valid[slot] = 1'b0;
    end

    // both domains in reset, fabric released first
    repeat (4)
      @(posedge hclk);
    #200;
    fabric_reset(2);
    repeat (3)
      @(posedge clk);
    #300;
    rst_n = 1'b1;
    @(posedge hclk);
    #200;

    // reset values, core domain still clearing
    for (int index = 0; index < 8; index++)
      ahb_expect(CONTEXT0 + 12'(4 * index), 32'd0, "CONTEXT reset value");
    ahb_expect(TARGET, 32'd0, "TARGET reset value");
    ahb_expect(FIRST_LOW, 32'd0, "RANGE_FIRST_LOW reset value");
    ahb_expect(LAST_HIGH, 32'd0, "RANGE_LAST_HIGH reset value");
    ahb_read(STATUS, data);
    check(data == 32'd4, $sformatf("STATUS during the clear reads 0x%08h", data));
    ahb_command(3'd2, 1);
    ahb_expect(STATUS, 32'd4, "STATUS after a refused command during the clear");
    wait_core_ready("first clear");
    ahb_expect(STATUS, 32'd0, "STATUS after the clear");

    // register map
    for (int index = 0; index < 8; index++)
      ahb_write(CONTEXT0 + 12'(4 * index), 32'hC0DE_0000 + index);
    for (int index = 0; index < 8; index++)
      ahb_expect(CONTEXT0 + 12'(4 * index), 32'hC0DE_0000 + index, "CONTEXT read back");
    ahb_write(TARGET, 32'hFFFF_FFFF);
    ahb_expect(TARGET, 32'h3F03_FFFF, "TARGET fields");
    ahb_write(FIRST_LOW, 32'h89AB_CDEF);
    ahb_write(FIRST_HIGH, 32'hFFFF_FFF5);
    ahb_write(LAST_LOW, 32'h1234_5678);
    ahb_write(LAST_HIGH, 32'hFFFF_FFFA);
    ahb_expect(FIRST_LOW, 32'h89AB_CDEF, "RANGE_FIRST_LOW");
    ahb_expect(FIRST_HIGH, 32'h0000_0005, "RANGE_FIRST_HIGH");
    ahb_expect(LAST_LOW, 32'h1234_5678, "RANGE_LAST_LOW");
    ahb_expect(LAST_HIGH, 32'h0000_000A, "RANGE_LAST_HIGH");
    ahb_expect(COMMAND, 32'd0, "COMMAND reads zero");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_expect(STATUS, 32'd0, "STATUS is read only");
    ahb_write(12'h03C, 32'hFFFF_FFFF);
    ahb_expect(12'h03C, 32'd0, "unlisted offset 0x03C");
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_expect(12'h040, 32'd0, "unlisted offset 0x040");
    ahb_write(12'hFE4, 32'hFFFF_FFFF);
    ahb_expect(12'hFE4, 32'd0, "unlisted offset 0xFE4");
    ahb_expect(TARGET, 32'h3F03_FFFF, "TARGET after writes to unlisted offsets");
    ahb_expect(CONTEXT0 + 12'h4, 32'hC0DE_0001, "CONTEXT1 after writes to unlisted offsets");
    ahb_expect(CONTEXT0 + 12'h2, 32'hC0DE_0000, "byte address inside CONTEXT0");

    // pipelined write then read of the same word, and other transfer types
    transfers.delete();
    transfers.push_back(make(1, CONTEXT0 + 12'h8, 32'h1111_2222));
    transfers.push_back(make(0, CONTEXT0 + 12'h8, '0));
    transfers.push_back(make(1, TARGET, 32'hFFFF_FFFF));
    transfers.push_back(make(0, TARGET, '0));
    transfers.push_back(make(1, LAST_HIGH, 32'h0000_0003));
    transfers.push_back(make(0, LAST_HIGH, '0));
    transfers.push_back(make(0, CONTEXT0 + 12'hC, '0));
    transfers.push_back(make(1, CONTEXT0 + 12'h10, 32'h5555_6666));
    transfers[$].kind = 2'd1;
    transfers.push_back(make(1, CONTEXT0 + 12'h14, 32'h7777_8888));
    transfers[$].kind = 2'd0;
    transfers.push_back(make(1, CONTEXT0 + 12'h18, 32'h9999_AAAA));
    transfers[$].kind = 2'd3;
    transfers.push_back(make(0, CONTEXT0 + 12'h18, '0));
    transfers[$].foreign_wait = 2;
    transfers.push_back(make(1, CONTEXT0 + 12'h1C, 32'hBBBB_CCCC));
    transfers[$].idle_before = 2;
    transfers.push_back(make(0, CONTEXT0 + 12'h1C, '0));
    ahb_run();
    foreach (transfers[index])
      check_transfer(transfers[index], 0);
    check(transfers[1].read_data == 32'h1111_2222, "read right behind a write of the same word");
    check(transfers[3].read_data == 32'h3F03_FFFF, "TARGET read right behind its write");
    check(transfers[5].read_data == 32'h0000_0003, "RANGE_LAST_HIGH read right behind its write");
    check(transfers[6].read_data == 32'hC0DE_0003, "read of another word behind a write");
    check(transfers[10].read_data == 32'h9999_AAAA, "SEQ write, then read held by another slave");
    check(transfers[12].read_data == 32'hBBBB_CCCC, "write after idle cycles");
    ahb_expect(CONTEXT0 + 12'h10, 32'hC0DE_0004, "BUSY transfer is ignored");
    ahb_expect(CONTEXT0 + 12'h14, 32'hC0DE_0005, "IDLE transfer is ignored");

    // illegal opcodes
    ahb_command(3'd0, 1);
    ahb_command(3'd6, 1);
    ahb_command(3'd7, 1);
    ahb_expect(STATUS, 32'd0, "STATUS after illegal opcodes");
    check(scans_started == 1 && commands_done == 0, "illegal opcode started a command");

    // commits
    commit_context(5, random_word(16'h0A05, 1), "commit slot 5");
    check_context(16'h0A05, "commit slot 5");
    commit_context(63, random_word(16'h0A3F, 1), "commit slot 63");
    commit_context(7, random_word(16'h0A05, 1), "commit slot 7 with the vmid of slot 5");
    check_context(16'h0A05, "lowest slot wins");
    commit_context(2, random_word(16'h0A05, 1), "commit slot 2 with the vmid of slot 5");
    check_context(16'h0A05, "lowest slot wins after a lower commit");
    commit_context(2, random_word(16'h0A05, 0), "invalid commit of slot 2");
    check_context(16'h0A05, "invalid slot is skipped");
    check_context(16'h0A3F, "slot 63");
    check_context(16'h7777, "unknown vmid");

    // invalidations with their scope, and ignored writes while busy
    scan_length_low = 300;
    scan_length_high = 400;
    for (int opcode = 2; opcode <= 5; opcode++) begin
      vmid = 16'($urandom());
      first = {4'($urandom()), 32'($urandom())};
      last = {4'($urandom()), 32'($urandom())};
      set_arguments(vmid, 2'(opcode), first, last);
      ahb_read(CONTEXT0, data);
      done_before = commands_done;
      ahb_command(3'(opcode), 0);
      ahb_expect(STATUS, 32'd1, "STATUS while busy");
      ahb_command(3'(opcode), 1);
      ahb_write(TARGET, 32'h0000_BEEF);
      ahb_write(FIRST_LOW, 32'h0);
      ahb_write(LAST_HIGH, 32'hF);
      ahb_write(CONTEXT0, 32'hDEAD_DEAD);
      ahb_expect(TARGET, {14'd0, 2'(opcode), vmid}, "TARGET write ignored while busy");
      ahb_expect(FIRST_LOW, first[31:0], "RANGE_FIRST_LOW write ignored while busy");
      ahb_expect(LAST_HIGH, {28'd0, last[35:32]}, "RANGE_LAST_HIGH write ignored while busy");
      ahb_expect(CONTEXT0, data, "CONTEXT0 write ignored while busy");
      wait_not_busy(2000, "invalidation");
      check(commands_done == done_before + 1, "invalidation did not complete once");
      check(scope_kind_seen == 3'(opcode), "scope kind");
      check(scope_vmid_seen == vmid && scope_plane_seen == 2'(opcode), "scope vmid and plane");
      check(scope_first_seen == first && scope_last_seen == last, "scope range");
      ahb_expect(STATUS, 32'd0, "STATUS after an invalidation");
    end

    // a fabric reset in each phase of an invalidation ends it without effect
    scan_length_low = 100;
    scan_length_high = 200;
    for (int trial = 0; trial < 24; trial++) begin
      done_before = commands_done;
      set_arguments(16'($urandom()), 2'($urandom()), 36'($urandom()), 36'($urandom()));
      ahb_command(3'd2 + 3'($urandom_range(0, 3)), 0);
      hidle(trial < 12 ? 5 + 10 * trial : $urandom_range(100, 200));
      fabric_reset($urandom_range(1, 3));
      ahb_write(CONTEXT0 + 12'h4, 32'hF1F5_0000 + trial);
      ahb_expect(CONTEXT0 + 12'h4, 32'hF1F5_0000 + trial, "write in the first cycle after ahb_hresetn");
      ahb_expect(TARGET, 32'd0, "TARGET after ahb_hresetn");
      ahb_read(STATUS, data);
      check(data[2:1] == 2'd0, $sformatf("STATUS after ahb_hresetn reads 0x%08h", data));
      wait_not_busy(20, "after ahb_hresetn");
      hidle(600);
      check(commands_done <= done_before + 1, "aborted command completed twice");
      check(command_idle, "maintenance not idle after an abort");
      ahb_command(3'd5, 0);
      wait_not_busy(2000, "command after ahb_hresetn");
      ahb_expect(STATUS, 32'd0, "STATUS after the command following ahb_hresetn");
    end
    check(scans_aborted > 0, "no scan was aborted");

    // a command written as soon as busy reads 0
    scan_length_low = 5;
    scan_length_high = 30;
    for (int trial = 0; trial < 16; trial++) begin
      int started;
      int aborted;
      bit accepted;
      ahb_command(3'd2 + 3'(trial % 4), 0);
      accepted = 0;
      while (!accepted) begin
        transfers.delete();
        transfers.push_back(make(0, STATUS, '0));
        transfers.push_back(make(1, COMMAND, 32'd5));
        started = scans_started;
        aborted = scans_aborted;
        done_before = commands_done;
        ahb_run();
        check_transfer(transfers[0], 0);
        accepted = !transfers[1].response;
        if (!transfers[0].read_data[0])
          check(accepted, "command refused right after busy read 0");
        check_transfer(transfers[1], !accepted);
      end
      wait_not_busy(2000, "command right after busy fell");
      check(scans_started == started + 1 && scans_aborted == aborted, "command right after busy fell did not run once");
      check(commands_done == done_before + 2 || commands_done == done_before + 1, "command right after busy fell did not complete");
    end

    // a fabric reset while the acknowledge is up, then a command at once
    for (int trial = 0; trial < 8; trial++) begin
      int started;
      int aborted;
      ahb_command(3'd2 + 3'(trial % 4), 0);
      wait (crossing.acknowledge === 1'b1);
      realign();
      hidle(trial % 4);
      fabric_reset(1);
      started = scans_started;
      aborted = scans_aborted;
      done_before = commands_done;
      ahb_command(3'd5, 0);
      wait_not_busy(2000, "command after a fabric reset at the acknowledge");
      check(scans_started == started + 1 && scans_aborted == aborted && commands_done == done_before + 1,
            "command after a fabric reset at the acknowledge did not run once");
    end

    // a fabric reset that lands as both scans end
    scan_length_low = 300;
    scan_length_high = 400;
    finish_at_abort = 1;
    for (int trial = 0; trial < 3; trial++) begin
      ahb_command(3'd2 + 3'(trial), 0);
      hidle(20);
      fabric_reset(1);
      hidle(10);
      check(command_idle, "maintenance not idle after an abort as the scans end");
      ahb_command(3'd5, 0);
      wait_not_busy(2000, "command after an abort as the scans end");
    end
    finish_at_abort = 0;

    // a fabric reset around a commit: the slot holds either word
    for (int trial = 0; trial < 12; trial++) begin
      logic [255:0] old_word;
      old_word = slot_word[9];
      word = random_word(16'h0B09, 1);
      stage_context(9, word);
      ahb_command(3'd1, 0);
      hidle(trial / 4);
      fabric_reset(1);
      ahb_write(CONTEXT0, 32'h0);
      wait_not_busy(20, "commit and ahb_hresetn");
      begin
        bit found;
        logic [255:0] seen;
        context_lookup(16'h0B09, found, seen);
        check(found || !slot_valid[9], "slot 9 lost by an aborted commit");
        if (found)
          check(seen == word || seen == old_word, "slot 9 holds neither word");
        if (found && seen == word) begin
          slot_word[9] = word;
          slot_valid[9] = 1'b1;
        end
      end
    end
    commit_context(9, random_word(16'h0B09, 1), "commit after fabric resets");
    check_context(16'h0B09, "commit after fabric resets");

    // a core reset during a command ends it with STATUS.error
    scan_length_low = 300;
    scan_length_high = 400;
    for (int trial = 0; trial < 6; trial++) begin
      set_arguments(16'($urandom()), 2'($urandom()), 36'($urandom()), 36'($urandom()));
      ahb_command(trial == 0 ? 3'd1 : 3'd2 + 3'($urandom_range(0, 3)), 0);
      hidle(trial == 0 ? 0 : 10 + 25 * trial);
      core_reset($urandom_range(1, 4));
      hidle(6);
      ahb_read(STATUS, data);
      if (trial == 0)
        check(data[2], $sformatf("STATUS after a core reset during a commit reads 0x%08h", data));
      else
        check(data == 32'd6, $sformatf("STATUS after a core reset during a command reads 0x%08h", data));
      ahb_command(3'd2, 1);
      ahb_write(TARGET, 32'h0000_1234);
      ahb_expect(TARGET, 32'h0000_1234, "argument write while the core domain clears");
      wait_core_ready("core reset");
      ahb_read(STATUS, data);
      check(data[1:0] == 2'b10 || (trial == 0 && data[1:0] == 2'b00), $sformatf("STATUS after the clear reads 0x%08h", data));
      ahb_command(3'd2, 0);
      ahb_expect(STATUS, 32'd1, "STATUS error cleared by an accepted command");
      wait_not_busy(2000, "command after a core reset");
    end
    check_context(16'h0B09, "vmid match array after a core reset");
    check(clear_longest >= 512 && clear_longest <= 520, $sformatf("clear took %0d cycles with 512-cycle scans", clear_longest));

    // a core reset while idle, the fabric side keeps working
    core_reset(2);
    hidle(5);
    ahb_write(CONTEXT0 + 12'h1C, 32'h0C0C_0C0C);
    ahb_expect(CONTEXT0 + 12'h1C, 32'h0C0C_0C0C, "register write during the core clear");
    ahb_expect(STATUS, 32'd4, "STATUS during the core clear");
    wait_core_ready("idle core reset");
    ahb_expect(STATUS, 32'd0, "STATUS after an idle core reset");

    // random commands, commits and resets of either domain
    scan_length_low = 5;
    scan_length_high = 120;
    for (int trial = 0; trial < 60; trial++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 3) begin
        commit_context($urandom_range(0, 63), random_word(16'($urandom_range(0, 7)), $urandom_range(0, 3) != 0), "random commit");
        check_context(16'($urandom_range(0, 7)), "random lookup");
      end else if (choice < 7) begin
        set_arguments(16'($urandom()), 2'($urandom()), 36'($urandom()), 36'($urandom()));
        ahb_command(3'd2 + 3'($urandom_range(0, 3)), 0);
        wait_not_busy(2000, "random invalidation");
        ahb_expect(STATUS, 32'd0, "STATUS after a random invalidation");
      end else if (choice < 9) begin
        ahb_command(3'd2 + 3'($urandom_range(0, 3)), 0);
        hidle($urandom_range(0, 60));
        fabric_reset($urandom_range(1, 2));
        wait_not_busy(20, "random fabric reset");
        ahb_expect(STATUS, 32'd0, "STATUS after a random fabric reset");
      end else begin
        ahb_command(3'd2 + 3'($urandom_range(0, 3)), 0);
        hidle($urandom_range(0, 60));
        core_reset($urandom_range(1, 3));
        hidle(6);
        wait_core_ready("random core reset");
        ahb_command(3'd5, 0);
        wait_not_busy(2000, "command after a random core reset");
        ahb_expect(STATUS, 32'd0, "STATUS after a random core reset");
      end
    end

    $display("%0d commands completed, %0d scans aborted, longest clear %0d cycles", commands_done, scans_aborted, clear_longest);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
