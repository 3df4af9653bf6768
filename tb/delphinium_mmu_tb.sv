`timescale 1ns/1ps

module delphinium_mmu_tb;
  import reference_model::*;

  // clocks

  real  period_ns = 1.111;
  real  clk_high_ns = 0.555;
  real  clk_low_ns = 0.556;
  bit   clk_run = 1;
  bit   hclk_drift = 0;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic ahb_hresetn = 0;
  bit   fabric_reset = 1;
  int   seed = 1;
  string test_name = "workload";

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      if (clk_run)
        clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  // hclk runs at 2.222 ns with a phase set by the seed. Random runs also stretch an
  // occasional low phase, so that the crossing meets every phase relation.
  initial begin
    int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.137 + (phase_seed * 293 % 900) / 1000.0);
    forever begin
      hclk = 1;
      #1.111;
      hclk = 0;
      #1.111;
      if (hclk_drift && $urandom_range(199) == 0)
        #($urandom_range(1, 1100) / 1000.0);
    end
  end

  // device under test

  logic        req_valid[4];
  logic        req_ready[4];
  logic [3:0]  req_id[4];
  logic [35:0] req_ipa[4];
  logic [15:0] req_vmid[4];
  logic [1:0]  req_plane[4];
  logic [1:0]  req_access[4];
  logic        rsp_valid[4];
  logic        rsp_ready[4];
  logic [3:0]  rsp_id[4];
  logic [31:0] rsp_pa[4];
  logic [7:0]  rsp_attr[4];
  logic [2:0]  rsp_perm[4];
  logic [1:0]  rsp_fault[4];

  logic        desc_req_valid;
  logic        desc_req_ready;
  logic [40:0] desc_req_addr;
  logic [4:0]  desc_req_id;
  logic        desc_rsp_valid;
  logic        desc_rsp_ready;
  logic [63:0] desc_rsp_data;
  logic [4:0]  desc_rsp_id;
  logic        desc_rsp_error;

  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  // a single slave on the bus sees its own ready
  assign ahb_hready = ahb_hreadyout;

  delphinium_mmu dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .ahb_hresetn(ahb_hresetn),
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_id(req_id[0]),
    .core0_req_ipa(req_ipa[0]), .core0_req_vmid(req_vmid[0]), .core0_req_plane(req_plane[0]),
    .core0_req_access(req_access[0]),
    .core0_rsp_valid(rsp_valid[0]), .core0_rsp_ready(rsp_ready[0]), .core0_rsp_id(rsp_id[0]),
    .core0_rsp_pa(rsp_pa[0]), .core0_rsp_attr(rsp_attr[0]), .core0_rsp_perm(rsp_perm[0]),
    .core0_rsp_fault(rsp_fault[0]),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_id(req_id[1]),
    .core1_req_ipa(req_ipa[1]), .core1_req_vmid(req_vmid[1]), .core1_req_plane(req_plane[1]),
    .core1_req_access(req_access[1]),
    .core1_rsp_valid(rsp_valid[1]), .core1_rsp_ready(rsp_ready[1]), .core1_rsp_id(rsp_id[1]),
    .core1_rsp_pa(rsp_pa[1]), .core1_rsp_attr(rsp_attr[1]), .core1_rsp_perm(rsp_perm[1]),
    .core1_rsp_fault(rsp_fault[1]),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_id(req_id[2]),
    .core2_req_ipa(req_ipa[2]), .core2_req_vmid(req_vmid[2]), .core2_req_plane(req_plane[2]),
    .core2_req_access(req_access[2]),
    .core2_rsp_valid(rsp_valid[2]), .core2_rsp_ready(rsp_ready[2]), .core2_rsp_id(rsp_id[2]),
    .core2_rsp_pa(rsp_pa[2]), .core2_rsp_attr(rsp_attr[2]), .core2_rsp_perm(rsp_perm[2]),
    .core2_rsp_fault(rsp_fault[2]),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_id(req_id[3]),
    .core3_req_ipa(req_ipa[3]), .core3_req_vmid(req_vmid[3]), .core3_req_plane(req_plane[3]),
    .core3_req_access(req_access[3]),
    .core3_rsp_valid(rsp_valid[3]), .core3_rsp_ready(rsp_ready[3]), .core3_rsp_id(rsp_id[3]),
    .core3_rsp_pa(rsp_pa[3]), .core3_rsp_attr(rsp_attr[3]), .core3_rsp_perm(rsp_perm[3]),
    .core3_rsp_fault(rsp_fault[3]),
    .desc_req_valid(desc_req_valid),
    .desc_req_ready(desc_req_ready),
    .desc_req_addr(desc_req_addr),
    .desc_req_id(desc_req_id),
    .desc_rsp_valid(desc_rsp_valid),
    .desc_rsp_ready(desc_rsp_ready),
    .desc_rsp_data(desc_rsp_data),
    .desc_rsp_id(desc_rsp_id),
    .desc_rsp_error(desc_rsp_error),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  descriptor_memory cache (
    .clk(clk),
    .rst_n(rst_n),
    .desc_req_valid(desc_req_valid),
    .desc_req_ready(desc_req_ready),
    .desc_req_addr(desc_req_addr),
    .desc_req_id(desc_req_id),
    .desc_rsp_valid(desc_rsp_valid),
    .desc_rsp_ready(desc_rsp_ready),
    .desc_rsp_data(desc_rsp_data),
    .desc_rsp_id(desc_rsp_id),
    .desc_rsp_error(desc_rsp_error)
  );

  translation_model model;
  scoreboard        board;

  // core agents

  localparam int TRAFFIC_QUEUE = 0;
  localparam int TRAFFIC_POOL = 1;
  localparam int TRAFFIC_OWN = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_ALTERNATE = 3;

  core_request request_queue[4][$];
  int          traffic_mode[4];
  int unsigned request_percent[4];
  int          ready_mode[4];
  int unsigned ready_percent[4];
  lookup_key   own_keys[4][$];
  bit [3:0]    own_access_mask[4];
  lookup_key   pool_keys[$];
  int          pool_hot = 1;
  int unsigned hot_percent = 70;
  int unsigned shared_percent = 10;
  lookup_key   last_key[4];
  int          next_serial = 1;

  core_request driven[4];
  bit          driving[4];
  bit          response_held[4];
  bit [3:0]    held_id[4];
  translation_result held_result[4];
  longint      cycle = 0;
  longint      last_progress = 0;
  longint      core_accepts[4];
  longint      core_responses[4];
  longint      core_stalls[4];

  bit          window_open = 0;
  longint      window_accepts = 0;
  longint      window_responses = 0;
  longint      window_cycles = 0;
  longint      window_core_accepts[4] = '{0, 0, 0, 0};
  bit          latency_open = 0;
  longint      latency_worst = 0;
  longint      serial_cycle[int];

  initial begin
    for (int core = 0; core < 4; core++) begin
      traffic_mode[core] = TRAFFIC_QUEUE;
      request_percent[core] = 100;
      ready_mode[core] = READY_ALWAYS;
      ready_percent[core] = 100;
      own_access_mask[core] = 4'b1111;
      driving[core] = 0;
      response_held[core] = 0;
      core_accepts[core] = 0;
      core_responses[core] = 0;
      core_stalls[core] = 0;
      req_valid[core] = 0;
      req_id[core] = 0;
      req_ipa[core] = 0;
      req_vmid[core] = 0;
      req_plane[core] = 0;
      req_access[core] = 0;
      rsp_ready[core] = 1;
      last_key[core] = 0;
    end
  end

  function automatic bit [1:0] random_access(bit [3:0] mask);
    bit [1:0] access;
    do
      access = 2'($urandom_range(3));
    while (!mask[access]);
    return access;
  endfunction

  function automatic bit next_request(int core, output core_request request);
    int free[$];
    if (request_queue[core].size() > 0)
      request = request_queue[core][0];
    else if (traffic_mode[core] == TRAFFIC_QUEUE || $urandom_range(99) >= request_percent[core])
      return 0;
    else begin
      request.serial = 0;
      request.fixed_id = 0;
      if (traffic_mode[core] == TRAFFIC_OWN) begin
        request.key = own_keys[core][$urandom_range(own_keys[core].size() - 1)];
        request.access = random_access(own_access_mask[core]);
      end else begin
        int pick = $urandom_range(99);
        int other = $urandom_range(3);
        if (pick < shared_percent && last_key[other].vmid != 0)
          request.key = last_key[other];
        else if ($urandom_range(99) < hot_percent)
          request.key = pool_keys[$urandom_range(pool_hot - 1)];
        else
          request.key = pool_keys[$urandom_range(pool_keys.size() - 1)];
        request.access = random_access(4'b1111);
      end
    end
    if (!request.fixed_id) begin
      for (int id = 0; id < 16; id++)
        if (board.id_free(core, 4'(id)))
          free.push_back(id);
      if (free.size() == 0)
        return 0;
      request.id = 4'(free[$urandom_range(free.size() - 1)]);
    end
    if (request_queue[core].size() > 0)
      void'(request_queue[core].pop_front());
    if (request.serial == 0)
      request.serial = next_serial++;
    return 1;
  endfunction

  function automatic bit next_ready(int core);
    case (ready_mode[core])
      READY_RANDOM: return $urandom_range(99) < ready_percent[core];
      READY_HOLD: return 0;
      READY_ALTERNATE: return !rsp_ready[core];
      default: return 1;
    endcase
  endfunction

  always @(negedge rst_n) begin
    board.flush();
    model.core_reset(now_ps());
    for (int core = 0; core < 4; core++)
      response_held[core] = 0;
  end

  always @(posedge clk) begin
    cycle++;

    // responses
    for (int core = 0; core < 4; core++) begin
      translation_result result;
      result.fault = rsp_fault[core];
      result.pa = rsp_pa[core];
      result.attr = rsp_attr[core];
      result.perm = rsp_perm[core];
      if (response_held[core] && (!rsp_valid[core] || rsp_id[core] != held_id[core] || result != held_result[core]))
        mismatch($sformatf("core %0d response changed or dropped before its transfer", core));
      response_held[core] = rst_n && rsp_valid[core] && !rsp_ready[core];
      held_id[core] = rsp_id[core];
      held_result[core] = result;
      if (rst_n && rsp_valid[core] && rsp_ready[core]) begin
        board.respond(core, rsp_id[core], result, cycle);
        if (latency_open && board.last_latency > latency_worst)
          latency_worst = board.last_latency;
        core_responses[core]++;
        last_progress = cycle;
        if (window_open)
          window_responses++;
      end
    end
    board.mark_quiet();
    if (board.total_outstanding == 0)
      last_progress = cycle;

    // requests taken
    for (int core = 0; core < 4; core++) begin
      if (rst_n && req_valid[core] && req_ready[core]) begin
        board.accept(core, driven[core], cycle);
        serial_cycle[driven[core].serial] = cycle;
        last_key[core] = driven[core].key;
        driving[core] = 0;
        core_accepts[core]++;
        if (window_open) begin
          window_accepts++;
          window_core_accepts[core]++;
        end
      end else if (rst_n && req_valid[core])
        core_stalls[core]++;
    end
    if (window_open)
      window_cycles++;

    // drive the next requests and response ready
    for (int core = 0; core < 4; core++) begin
      if (!driving[core]) begin
        core_request request;
        if (next_request(core, request)) begin
          driven[core] = request;
          driving[core] = 1;
        end
      end
      req_valid[core] <= driving[core];
      req_id[core] <= driven[core].id;
      req_ipa[core] <= driven[core].key.page;
      req_vmid[core] <= driven[core].key.vmid;
      req_plane[core] <= driven[core].key.plane;
      req_access[core] <= driven[core].access;
      rsp_ready[core] <= next_ready(core);
    end
  end

  // reset and clear behaviour at the ports

  int     reset_edges = 0;
  bit     clearing = 1;
  int     clear_cycles = 0;
  int     clear_worst = 0;
  longint clear_end = 0;
  int     clears = 0;
  localparam int CLEAR_LIMIT = 540 + 4;

  // a reset with the clock stopped is seen by no edge, so the clear starts here
  bit edge_saw_reset = 1;

  always @(negedge rst_n) begin
    clearing = 1;
    clear_cycles = 0;
    edge_saw_reset = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      edge_saw_reset = 1;
      clearing = 1;
      clear_cycles = 0;
      if (reset_edges >= 2) begin
        for (int core = 0; core < 4; core++)
          if (req_ready[core] || rsp_valid[core])
            mismatch($sformatf("core %0d ready or response valid high while rst_n is low", core));
        if (desc_req_valid || desc_rsp_ready)
          mismatch("descriptor channel active while rst_n is low");
      end
    end else begin
      reset_edges = 0;
      if (clearing) begin
        clear_cycles++;
        // outputs still show their state from before a reset that no edge saw
        if (clear_cycles == 1 && !edge_saw_reset) begin
          if (req_ready[0] || req_ready[1] || req_ready[2] || req_ready[3])
            $display("note: request ready %b%b%b%b at the first edge after a reset made with the clock stopped",
                     req_ready[3], req_ready[2], req_ready[1], req_ready[0]);
        end else if (req_ready[0] || req_ready[1] || req_ready[2] || req_ready[3]) begin
          clearing = 0;
          clear_end = cycle;
          clears++;
          if (clear_cycles > clear_worst)
            clear_worst = clear_cycles;
        end else if (clear_cycles == CLEAR_LIMIT + 1)
          mismatch($sformatf("request ports still not ready %0d cycles after rst_n was released", CLEAR_LIMIT));
        if (desc_rsp_ready && clearing && (clear_cycles > 1 || edge_saw_reset))
          mismatch("desc_rsp_ready high before the clear after a core reset has ended");
        for (int core = 0; core < 4; core++)
          if (rsp_valid[core])
            mismatch($sformatf("core %0d response valid during the clear after a core reset", core));
      end else if (!desc_rsp_ready && cycle > clear_end + 1)
        mismatch("desc_rsp_ready low outside a core reset and its clear");
    end
  end

  // AHB-Lite master

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit        deselect;
    int        tag;
  } ahb_operation;

  ahb_operation ahb_queue[$];
  ahb_operation ahb_current;
  int           ahb_state = 0;
  int           ahb_data_cycles = 0;
  bit           ahb_saw_error_first = 0;
  int           ahb_next_tag = 1;
  int           ahb_reset_edges = 0;
  bit [31:0]    ahb_result_data[int];
  bit           ahb_result_error[int];
  bit           ahb_result_aborted[int];
  longint       ahb_result_time[int];
  longint       ahb_address_time = 0;
  bit           idle_select = 0;

  localparam int AHB_IDLE = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA = 2;

  localparam bit [11:0] REGISTER_TARGET = 12'h024;
  localparam bit [11:0] REGISTER_FIRST_LOW = 12'h028;
  localparam bit [11:0] REGISTER_FIRST_HIGH = 12'h02C;
  localparam bit [11:0] REGISTER_LAST_LOW = 12'h030;
  localparam bit [11:0] REGISTER_LAST_HIGH = 12'h034;
  localparam bit [11:0] REGISTER_COMMAND = 12'h020;
  localparam bit [11:0] REGISTER_STATUS = 12'h038;

  function automatic void ahb_finish(bit error, bit aborted);
    ahb_result_data[ahb_current.tag] = ahb_hrdata;
    ahb_result_error[ahb_current.tag] = error;
    ahb_result_aborted[ahb_current.tag] = aborted;
    ahb_result_time[ahb_current.tag] = ahb_address_time;
    ahb_state = AHB_IDLE;
  endfunction

  always @(posedge hclk) begin
    ahb_hresetn <= !fabric_reset;
    if (!ahb_hresetn) begin
      ahb_reset_edges++;
      if (ahb_reset_edges >= 2 && !ahb_hreadyout)
        mismatch("ahb_hreadyout low during ahb_hresetn");
      if (ahb_state != AHB_IDLE)
        ahb_finish(1, 1);
    end else begin
      ahb_reset_edges = 0;
      case (ahb_state)
        AHB_ADDRESS:
          if (ahb_current.deselect) begin
            ahb_finish(0, 0);
          end else if (ahb_hready) begin
            ahb_state = AHB_DATA;
            ahb_data_cycles = 0;
            ahb_saw_error_first = 0;
            ahb_address_time = now_ps();
            ahb_hwdata <= ahb_current.write ? ahb_current.data : $urandom;
          end
        AHB_DATA: begin
          bit command_write;
          command_write = ahb_current.write && ahb_current.address[11:2] == REGISTER_COMMAND[11:2];
          ahb_data_cycles++;
          if (ahb_hreadyout) begin
            if (!command_write && (ahb_data_cycles != 1 || ahb_hresp))
              mismatch($sformatf("AHB %s of %03h took %0d cycles with response %0d, expected one OKAY cycle",
                                 ahb_current.write ? "write" : "read", ahb_current.address, ahb_data_cycles, ahb_hresp));
            if (command_write && !(ahb_data_cycles == 2 && !ahb_hresp) && !(ahb_data_cycles == 3 && ahb_hresp && ahb_saw_error_first))
              mismatch($sformatf("COMMAND write ended after %0d cycles with response %0d, expected one wait state then OKAY or a two-cycle ERROR",
                                 ahb_data_cycles, ahb_hresp));
            ahb_finish(ahb_hresp, 0);
          end else if (ahb_hresp) begin
            if (!command_write || ahb_data_cycles != 2)
              mismatch($sformatf("AHB ERROR first cycle at data cycle %0d of %03h", ahb_data_cycles, ahb_current.address));
            ahb_saw_error_first = 1;
          end else if (!command_write || ahb_data_cycles > 1)
            mismatch($sformatf("AHB wait state at data cycle %0d of %03h", ahb_data_cycles, ahb_current.address));
        end
        default: ;
      endcase
    end
    if (ahb_state == AHB_IDLE && ahb_queue.size() > 0 && !fabric_reset) begin
      ahb_current = ahb_queue.pop_front();
      ahb_state = AHB_ADDRESS;
      ahb_hsel <= !ahb_current.deselect;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ahb_current.address;
      ahb_hwrite <= ahb_current.write;
      ahb_hsize <= 3'($urandom_range(2));
    end else if (ahb_state != AHB_ADDRESS) begin
      ahb_hsel <= idle_select;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= 1'($urandom);
    end
  end

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit deselect,
                            output bit [31:0] read_data, output bit error, output longint t_address);
    ahb_operation operation;
    @(negedge hclk);
    operation.write = write;
    operation.address = address;
    operation.data = data;
    operation.deselect = deselect;
    operation.tag = ahb_next_tag++;
    ahb_queue.push_back(operation);
    do
      @(negedge hclk);
    while (!ahb_result_error.exists(operation.tag));
    read_data = ahb_result_data[operation.tag];
    error = ahb_result_error[operation.tag];
    t_address = ahb_result_time[operation.tag];
    if (ahb_result_aborted[operation.tag])
      $display("note %0t: AHB transfer to %03h cut off by ahb_hresetn", $realtime, address);
  endtask

  // register image kept by the bench, for read-back

  bit [31:0] register_image[bit [11:0]];
  bit        command_running = 0;

  function automatic bit [31:0] register_mask(bit [11:0] address);
    if (address < 12'h020)
      return 32'hffff_ffff;
    case (address)
      REGISTER_TARGET: return 32'h3f03_ffff;
      REGISTER_FIRST_LOW, REGISTER_LAST_LOW: return 32'hffff_ffff;
      REGISTER_FIRST_HIGH, REGISTER_LAST_HIGH: return 32'h0000_000f;
      default: return 0;
    endcase
  endfunction

  function automatic void image_reset();
    register_image.delete();
    for (int address = 0; address < 12'h038; address += 4)
      register_image[12'(address)] = 0;
  endfunction

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] read_data;
    bit error;
    longint t_address;
    ahb_access(1, address, data, 0, read_data, error, t_address);
    if (error != expect_error)
      mismatch($sformatf("AHB write of %08h to %03h answered %s", data, address, error ? "ERROR" : "OKAY"));
    if (!error && !command_running && register_mask({address[11:2], 2'b00}) != 0)
      register_image[{address[11:2], 2'b00}] = data & register_mask({address[11:2], 2'b00});
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    longint t_address;
    ahb_access(0, address, 0, 0, data, error, t_address);
    if (error)
      mismatch($sformatf("AHB read of %03h answered ERROR", address));
  endtask

  task automatic ahb_check(bit [11:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    ahb_read(address, data);
    expected = register_image.exists({address[11:2], 2'b00}) ? register_image[{address[11:2], 2'b00}] : 0;
    if (data != expected)
      mismatch($sformatf("register %03h read %08h, expected %08h", address, data, expected));
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 12'h038; address += 4)
      ahb_check(12'(address));
  endtask

  // commands

  longint last_command_cycles = 0;

  task automatic issue_command(bit [2:0] opcode, bit expect_error, output longint t_write);
    bit [31:0] read_data;
    bit error;
    ahb_access(1, REGISTER_COMMAND, {29'd0, opcode}, 0, read_data, error, t_write);
    if (error != expect_error)
      mismatch($sformatf("COMMAND %0d answered %s", opcode, error ? "ERROR" : "OKAY"));
    if (!error)
      command_running = 1;
  endtask

  task automatic wait_idle(int limit_hclk, output longint t_done, output bit [31:0] status, output bit completed);
    longint start = now_ps();
    completed = 1;
    do begin
      ahb_read(REGISTER_STATUS, status);
      if (status[0] && now_ps() - start > longint'(limit_hclk) * 2222) begin
        mismatch($sformatf("STATUS busy still set after %0d hclk cycles", limit_hclk));
        completed = 0;
        break;
      end
    end while (status[0]);
    t_done = now_ps();
    if (completed)
      command_running = 0;
  endtask

  // after a missed bound, find out whether the command ends once the cores stop
  task automatic wait_idle_quiet(output longint t_done, output bit [31:0] status);
    longint start = now_ps();
    bit completed;
    stop_traffic();
    wait_idle(20000, t_done, status, completed);
    if (completed)
      $display("note: the command completed %0d cycles after the cores stopped", (t_done - start) / 1111);
    else
      $display("note: the command did not complete after the cores stopped");
  endtask

  task automatic set_target(bit [15:0] vmid, bit [1:0] plane, bit [5:0] slot);
    ahb_write(REGISTER_TARGET, {2'd0, slot, 6'd0, plane, vmid});
  endtask

  task automatic invalidate(bit [2:0] kind, bit [15:0] vmid, bit [1:0] plane = 0, bit [35:0] first = 0,
                            bit [35:0] last = 0, int limit_hclk = 8000);
    invalidation command;
    bit [31:0] status;
    bit completed;
    set_target(vmid, plane, 0);
    if (kind == COMMAND_RANGE) begin
      ahb_write(REGISTER_FIRST_LOW, first[31:0]);
      ahb_write(REGISTER_FIRST_HIGH, {28'd0, first[35:32]});
      ahb_write(REGISTER_LAST_LOW, last[31:0]);
      ahb_write(REGISTER_LAST_HIGH, {28'd0, last[35:32]});
    end
    issue_command(kind, 0, command.t_write);
    wait_idle(limit_hclk, command.t_done, status, completed);
    if (!completed)
      wait_idle_quiet(command.t_done, status);
    if (status[0]) begin
      $display("BENCH FAIL");
      $finish;
    end
    if (status[2:1] != 0)
      mismatch($sformatf("invalidation %0d ended with STATUS %03b", kind, status[2:0]));
    last_command_cycles = (command.t_done - command.t_write) / 1111;
    command.kind = kind;
    command.vmid = vmid;
    command.plane = plane;
    command.first = first;
    command.last = last;
    model.invalidation_done(command);
    invalidations_done[kind]++;
  endtask

  int invalidations_done[8];
  int commits_done = 0;

  // realms and their page tables

  typedef struct {
    bit [15:0]      vmid;
    bit [5:0]       slot;
    bit             valid;
    bit [7:0]       generation;
    bit [31:0]      primary_root;
    bit [3:0][31:0] auxiliary_root;
    bit [3:0][7:0]  auxiliary_generation;
  } realm;

  realm realms[$];
  bit [31:0] next_pa = 32'h0400_0000;

  function automatic realm new_realm(bit [15:0] vmid, bit [5:0] slot, bit [7:0] generation);
    realm r;
    r.vmid = vmid;
    r.slot = slot;
    r.valid = 1;
    r.generation = generation;
    r.primary_root = model.allocate_table();
    for (int plane = 0; plane < 4; plane++) begin
      r.auxiliary_root[plane] = model.allocate_table();
      r.auxiliary_generation[plane] = generation;
    end
    return r;
  endfunction

  function automatic bit [255:0] realm_word(realm r);
    return context_word(r.vmid, r.valid, r.generation, r.primary_root, r.auxiliary_root, r.auxiliary_generation);
  endfunction

  function automatic bit [31:0] fresh_pa();
    next_pa = next_pa + 1 + $urandom_range(7);
    return next_pa;
  endfunction

  function automatic bit [40:0] primary_leaf(realm r, bit [35:0] page);
    return model.primary_leaf_create(r.primary_root, page);
  endfunction

  function automatic bit [40:0] auxiliary_leaf(realm r, bit [1:0] plane, bit [35:0] page);
    return model.auxiliary_leaf_create(r.auxiliary_root[plane], page);
  endfunction

  function automatic void map_page(realm r, bit [35:0] page, bit [31:0] pa, bit [7:0] attr, bit [2:0] perm);
    model.write(primary_leaf(r, page), page_descriptor(pa, attr, perm));
  endfunction

  function automatic void unmap_page(realm r, bit [35:0] page, bit page_bit_only = 0);
    bit [40:0] leaf = primary_leaf(r, page);
    bit [63:0] descriptor = model.read_now(leaf);
    if (page_bit_only)
      descriptor[1] = 0;
    else
      descriptor[0] = 0;
    model.write(leaf, descriptor);
  endfunction

  function automatic void set_permission(realm r, bit [1:0] plane, bit [35:0] page, bit [2:0] perm);
    bit [40:0] leaf = auxiliary_leaf(r, plane, page);
    bit [63:0] descriptor = model.read_now(leaf);
    descriptor[3 * page[3:0] +: 3] = perm;
    descriptor[63] = 1;
    model.write(leaf, descriptor);
  endfunction

  function automatic void set_group_valid(realm r, bit [1:0] plane, bit [35:0] page, bit valid);
    bit [40:0] leaf = auxiliary_leaf(r, plane, page);
    bit [63:0] descriptor = model.read_now(leaf);
    descriptor[63] = valid;
    model.write(leaf, descriptor);
  endfunction

  // a page mapped with full rights in both trees on every plane
  function automatic void map_full(realm r, bit [35:0] page);
    map_page(r, page, fresh_pa(), 8'($urandom), 3'b111);
    for (int plane = 0; plane < 4; plane++)
      set_permission(r, 2'(plane), page, 3'b111);
  endfunction

  task automatic commit(realm r);
    bit [255:0] word = realm_word(r);
    bit [31:0] status;
    longint t_write;
    longint t_done;
    bit completed;
    for (int index = 0; index < 8; index++)
      ahb_write(12'(4 * index), word[32 * index +: 32]);
    set_target(r.vmid, 0, r.slot);
    model.commit_begin(r.slot, word, now_ps());
    issue_command(COMMAND_COMMIT, 0, t_write);
    wait_idle(4000, t_done, status, completed);
    if (!completed) begin
      $display("BENCH FAIL");
      $finish;
    end
    if (status[2:1] != 0)
      mismatch($sformatf("commit of slot %0d ended with STATUS %03b", r.slot, status[2:0]));
    model.commit_done(t_done);
    commits_done++;
  endtask

  // requests of directed tests

  function automatic lookup_key make_key(bit [15:0] vmid, bit [1:0] plane, bit [35:0] page);
    lookup_key key;
    key.vmid = vmid;
    key.plane = plane;
    key.page = page;
    return key;
  endfunction

  function automatic int enqueue(int core, lookup_key key, bit [1:0] access, int id = -1);
    core_request request;
    request.serial = next_serial++;
    request.key = key;
    request.access = access;
    request.fixed_id = id >= 0;
    request.id = 4'(id >= 0 ? id : 0);
    request_queue[core].push_back(request);
    return request.serial;
  endfunction

  task automatic issue(int core, lookup_key key, bit [1:0] access, output int serial);
    @(negedge clk);
    serial = enqueue(core, key, access);
  endtask

  task automatic wait_answer(int serial, int limit = 20000);
    int waited = 0;
    while (!board.answers.exists(serial)) begin
      @(negedge clk);
      if (++waited > limit) begin
        mismatch($sformatf("request serial %0d not answered within %0d cycles", serial, limit));
        return;
      end
    end
  endtask

  task automatic expect_answer(int serial, translation_result expected, string what);
    wait_answer(serial);
    if (board.answers.exists(serial) && board.answers[serial] != expected)
      mismatch($sformatf("%s: got %s, expected %s", what, result_text(board.answers[serial]), result_text(expected)));
  endtask

  task automatic lookup(int core, lookup_key key, bit [1:0] access, output translation_result result, output longint latency);
    int serial;
    issue(core, key, access, serial);
    wait_answer(serial);
    result = board.answers.exists(serial) ? board.answers[serial] : fault_result(FAULT_NONE);
    latency = board.answer_latency.exists(serial) ? board.answer_latency[serial] : -1;
  endtask

  // a lookup that must match a walk made now, and optionally hit within the pipeline depth
  task automatic check_lookup(int core, lookup_key key, bit [1:0] access, string what, bit must_hit = 0);
    translation_result result;
    translation_result expected = model.translate_now(key, access);
    longint latency;
    int reads_before = cache.reads;
    lookup(core, key, access, result, latency);
    if (result != expected)
      mismatch($sformatf("%s: %s access %0d got %s, expected %s", what, key_text(key), access,
                         result_text(result), result_text(expected)));
    if (must_hit && (latency > 6 || cache.reads != reads_before))
      mismatch($sformatf("%s: %s took %0d cycles and %0d descriptor reads, expected a hit", what, key_text(key),
                         latency, cache.reads - reads_before));
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(int limit = 30000);
    int waited = 0;
    @(negedge clk);
    while (board.total_outstanding > 0 || request_queue[0].size() + request_queue[1].size()
           + request_queue[2].size() + request_queue[3].size() > 0 || driving[0] || driving[1] || driving[2]
           || driving[3]) begin
      @(negedge clk);
      if (++waited > limit) begin
        mismatch($sformatf("%0d requests still unanswered after %0d cycles", board.total_outstanding, limit));
        board.show_outstanding();
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      traffic_mode[core] = TRAFFIC_QUEUE;
      ready_mode[core] = READY_ALWAYS;
    end
  endtask

  // power on

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    @(negedge clk);
    while (clearing || !rst_n) begin
      @(negedge clk);
      if (++waited > limit) begin
        mismatch("core domain did not leave its clear");
        return;
      end
    end
  endtask

  task automatic power_on();
    image_reset();
    repeat (6) @(negedge hclk);
    fabric_reset = 0;
    repeat (3) @(negedge clk);
    #0.3;
    rst_n = 1;
    wait_ready();
    @(negedge hclk);
    check_all_registers();
  endtask

  // finish

  task automatic finish_run();
    drain();
    cycles(50);
    if (!cache.idle())
      mismatch("descriptor reads outstanding after every request was answered");
    if (board.accepted != board.responded + 0 && board.total_outstanding != 0)
      mismatch("requests left without a response");
    $display("requests %0d, responses %0d, faults none %0d translation %0d permission %0d synchronization %0d",
             board.accepted, board.responded, board.fault_seen[0], board.fault_seen[1], board.fault_seen[2],
             board.fault_seen[3]);
    $display("descriptor reads %0d, errors %0d, out of order %0d, request stalls %0d, peak outstanding %0d",
             cache.reads, cache.errors_returned, cache.reordered, cache.stalled_cycles, cache.peak_outstanding);
    $display("commits %0d, invalidations vmid %0d plane %0d range %0d all %0d, worst clear %0d cycles",
             commits_done, invalidations_done[2], invalidations_done[3], invalidations_done[4],
             invalidations_done[5], clear_worst);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdogs

  longint watchdog_cycles = 400000;

  always @(posedge clk)
    if (cycle - last_progress > 40000) begin
      mismatch($sformatf("no response for 40000 cycles with %0d requests outstanding", board.total_outstanding));
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    #1;
    while (1) begin
      #(1000.0);
      if (cycle > watchdog_cycles || $realtime > watchdog_cycles * 3.0) begin
        mismatch($sformatf("watchdog: run still going after %0d cycles", cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // layout of the realms used by the random and reset runs

  localparam bit [35:0] SPAN_MAIN = 36'h0_0000_0200;
  localparam bit [35:0] SPAN_HOLES = 36'h0_0004_0000;
  localparam bit [35:0] SPAN_PARTIAL = 36'h0_0000_0800;
  localparam bit [35:0] SPAN_NO_LEVEL2 = 36'h0_0000_0400;
  localparam bit [35:0] SPAN_NOT_TABLE = 36'h0_0000_0600;
  localparam bit [35:0] SPAN_NO_LEVEL0 = 36'h1_0000_0000;
  localparam bit [35:0] SPAN_SHARED = 36'h0_0001_2340;
  localparam bit [35:0] SPAN_FRESH = 36'h0_0100_0000;

  function automatic bit [2:0] mostly_full();
    return $urandom_range(3) == 0 ? 3'($urandom) : 3'b111;
  endfunction

  function automatic void build_layout(realm r);
    bit [40:0] level2;

    // main span, group 3 without an auxiliary descriptor on plane 1
    for (int i = 0; i < 64; i++) begin
      map_page(r, SPAN_MAIN + i, fresh_pa(), 8'($urandom), mostly_full());
      for (int plane = 0; plane < 4; plane++)
        if (!(plane == 1 && i >= 48))
          set_permission(r, 2'(plane), SPAN_MAIN + i, mostly_full());
    end

    // unmapped pages, a page bit of zero and read errors
    for (int i = 0; i < 32; i++) begin
      map_page(r, SPAN_HOLES + i, fresh_pa(), 8'($urandom), 3'b111);
      for (int plane = 0; plane < 4; plane++)
        set_permission(r, 2'(plane), SPAN_HOLES + i, mostly_full());
    end
    for (int i = 8; i < 12; i++)
      unmap_page(r, SPAN_HOLES + i);
    unmap_page(r, SPAN_HOLES + 12, 1);
    model.set_error_mode(primary_leaf(r, SPAN_HOLES + 13), ERROR_ALWAYS);
    model.set_error_mode(primary_leaf(r, SPAN_HOLES + 14), ERROR_SOMETIMES);
    model.set_error_mode(auxiliary_leaf(r, 0, SPAN_HOLES + 16), ERROR_SOMETIMES);

    // auxiliary trees with no path on planes 1 and 3
    for (int i = 0; i < 16; i++) begin
      map_page(r, SPAN_PARTIAL + i, fresh_pa(), 8'($urandom), 3'b111);
      set_permission(r, 0, SPAN_PARTIAL + i, 3'b111);
      set_permission(r, 2, SPAN_PARTIAL + i, mostly_full());
    end

    // a level-2 descriptor that is valid but not a table
    level2 = descriptor_address(model.table_at(r.primary_root, SPAN_NOT_TABLE, 2), level_index(SPAN_NOT_TABLE, 2));
    model.write(level2, 64'h0000_0000_0050_0001);
  endfunction

  function automatic void add_pool(realm r, bit [3:0] planes);
    for (int plane = 0; plane < 4; plane++) begin
      if (!planes[plane])
        continue;
      for (int i = 0; i < 64; i++)
        pool_keys.push_back(make_key(r.vmid, 2'(plane), SPAN_MAIN + i));
      for (int i = 0; i < 32; i++)
        pool_keys.push_back(make_key(r.vmid, 2'(plane), SPAN_HOLES + i));
      for (int i = 0; i < 16; i++)
        pool_keys.push_back(make_key(r.vmid, 2'(plane), SPAN_PARTIAL + i));
      for (int i = 0; i < 2; i++) begin
        pool_keys.push_back(make_key(r.vmid, 2'(plane), SPAN_NO_LEVEL2 + i));
        pool_keys.push_back(make_key(r.vmid, 2'(plane), SPAN_NOT_TABLE + i));
        pool_keys.push_back(make_key(r.vmid, 2'(plane), SPAN_NO_LEVEL0 + i));
      end
    end
  endfunction

  function automatic void shuffle_hot(int count);
    for (int i = 0; i < count; i++) begin
      int other = $urandom_range(pool_keys.size() - 1);
      lookup_key swap = pool_keys[i];
      pool_keys[i] = pool_keys[other];
      pool_keys[other] = swap;
    end
    pool_hot = count;
  endfunction

  // realms with the special cases of the VMID match, in slots as committed
  task automatic build_random_realms();
    realm r;
    r = new_realm(16'h0A01, 2, 8'h21);
    build_layout(r);
    realms.push_back(r);
    r = new_realm(16'h0B02, 4, 8'h31);
    build_layout(r);
    realms.push_back(r);
    r = new_realm(16'h0B02, 7, 8'h91);
    build_layout(r);
    realms.push_back(r);
    r = new_realm(16'h0C03, 9, 8'h41);
    r.auxiliary_generation[2] = 8'h40;
    build_layout(r);
    realms.push_back(r);
    r = new_realm(16'h0D04, 11, 8'h51);
    r.valid = 0;
    build_layout(r);
    realms.push_back(r);
    r = new_realm(16'h0F06, 13, 8'h61);
    build_layout(r);
    realms.push_back(r);
    foreach (realms[i])
      commit(realms[i]);
    pool_keys.delete();
    add_pool(realms[0], 4'b1111);
    add_pool(realms[1], 4'b1111);
    add_pool(realms[3], 4'b1111);
    add_pool(realms[4], 4'b0001);
    add_pool(realms[5], 4'b1111);
    for (int i = 0; i < 8; i++)
      pool_keys.push_back(make_key(16'h0E05, 2'(i % 4), SPAN_MAIN + i));
    shuffle_hot(32);
  endtask

  // realms that share one IPA layout, one per core and plane. The VMIDs put four pages in each
  // TLB set from 40h to 7Fh and two groups in each of eight permission sets, so every way is used.
  bit [15:0] shared_vmid[4] = '{16'h0111, 16'h0252, 16'h03A1, 16'h04E2};

  task automatic build_shared_realms(int pages);
    int tlb_use[int];
    int permission_use[int];
    for (int core = 0; core < 4; core++) begin
      realm r = new_realm(shared_vmid[core], 6'(3 * core + 1), 8'(8'h10 + core));
      own_keys[core].delete();
      for (int i = 0; i < pages; i++) begin
        lookup_key key = make_key(r.vmid, 2'(core), SPAN_SHARED + i);
        map_full(r, SPAN_SHARED + i);
        own_keys[core].push_back(key);
        if (tlb_use.exists(tlb_set(key)))
          tlb_use[tlb_set(key)]++;
        else
          tlb_use[tlb_set(key)] = 1;
        if (i % 16 == 0) begin
          if (permission_use.exists(permission_set(key)))
            permission_use[permission_set(key)]++;
          else
            permission_use[permission_set(key)] = 1;
        end
      end
      commit(r);
      realms.push_back(r);
    end
    foreach (tlb_use[set])
      if (tlb_use[set] > 4)
        $fatal(1, "shared layout puts %0d pages in TLB set %0d", tlb_use[set], set);
    foreach (permission_use[set])
      if (permission_use[set] > 2)
        $fatal(1, "shared layout puts %0d groups in permission set %0d", permission_use[set], set);
  endtask

  task automatic warm_own_keys();
    for (int core = 0; core < 4; core++)
      foreach (own_keys[core][i])
        void'(enqueue(core, own_keys[core][i], ACCESS_READ));
    drain();
  endtask

  // a realm of fresh pages, each looked up for the first time by one directed test
  realm fresh_realm;
  int   fresh_next = 0;

  task automatic build_fresh_realm();
    fresh_realm = new_realm(16'h0B0B, 30, 8'h70);
    for (int i = 0; i < 1024; i++)
      map_full(fresh_realm, SPAN_FRESH + i);
    commit(fresh_realm);
  endtask

  function automatic lookup_key fresh_key(bit [1:0] plane = 0);
    return make_key(fresh_realm.vmid, plane, SPAN_FRESH + fresh_next++);
  endfunction

  // workload

  task automatic test_workload();
    longint lookups;
    longint hits;
    int reads_before;
    power_on();
    build_shared_realms(64);
    warm_own_keys();

    // four busy ports, every lookup a hit
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      traffic_mode[core] = TRAFFIC_OWN;
      request_percent[core] = 100;
    end
    cycles(300);
    reads_before = cache.reads;
    $display("FIGURE workload_begin_ns %0d", longint'($realtime));
    window_open = 1;
    cycles(4000);
    window_open = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (cache.reads != reads_before)
      mismatch($sformatf("%0d descriptor reads in the window where every lookup should hit", cache.reads - reads_before));
    lookups = window_accepts * 1000 / window_cycles;
    hits = window_responses * 1000 / window_cycles;
    $display("four busy ports: %0d lookups and %0d responses in %0d cycles, per port %0d %0d %0d %0d", window_accepts,
             window_responses, window_cycles, window_core_accepts[0], window_core_accepts[1], window_core_accepts[2],
             window_core_accepts[3]);
    $display("FIGURE lookups_per_kcycle %0d", lookups);
    $display("FIGURE hits_per_kcycle %0d", hits);
    if (lookups < 1000 || hits < 1000)
      mismatch($sformatf("four busy ports gave %0d lookups and %0d hits per 1000 cycles, expected 1000 of each", lookups,
                         hits));

    // every port holds a request and has credit, so round robin takes each once in every four lookups
    for (int core = 0; core < 4; core++)
      if (window_core_accepts[core] * 4 < window_cycles - 8 || window_core_accepts[core] * 4 > window_cycles + 8)
        mismatch($sformatf("port %0d took %0d of %0d lookups with all four ports busy, expected one in four", core,
                           window_core_accepts[core], window_accepts));
    stop_traffic();
    drain();

    // one busy port
    cycles(20);
    reads_before = cache.reads;
    traffic_mode[0] = TRAFFIC_OWN;
    latency_open = 1;
    cycles(1500);
    stop_traffic();
    drain();
    latency_open = 0;
    $display("FIGURE hit_latency_cycles %0d", latency_worst);
    if (latency_worst > 6)
      mismatch($sformatf("hit latency %0d cycles with one busy port, expected at most 6", latency_worst));
    if (cache.reads != reads_before)
      mismatch($sformatf("%0d descriptor reads while one port looked up cached pages", cache.reads - reads_before));
  endtask

  // idle

  task automatic test_idle();
    power_on();
    build_shared_realms(16);
    warm_own_keys();
    cycles(200);
    $display("FIGURE idle_begin_ns %0d", longint'($realtime));
    cycles(20000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    request_each_port();
  endtask

  // one request on every port in the same cycle, then each port alone
  task automatic request_each_port();
    int serial[4];
    translation_result expected[4];
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      lookup_key key = own_keys[core][$urandom_range(own_keys[core].size() - 1)];
      expected[core] = model.translate_now(key, ACCESS_READ);
      serial[core] = enqueue(core, key, ACCESS_READ);
    end
    for (int core = 0; core < 4; core++)
      expect_answer(serial[core], expected[core], $sformatf("first request on port %0d after idle", core));
    for (int core = 0; core < 4; core++) begin
      cycles(500);
      check_lookup(core, own_keys[core][$urandom_range(own_keys[core].size() - 1)], ACCESS_READ,
                   $sformatf("port %0d alone after idle", core), 1);
    end
  endtask

  // random traffic with page-table changes, commits and invalidations

  int long_holds = 0;

  function automatic bit [35:0] changeable_page();
    if ($urandom_range(2) != 0)
      return SPAN_MAIN + $urandom_range(63);
    return SPAN_HOLES + ($urandom_range(1) ? $urandom_range(7) : $urandom_range(31, 17));
  endfunction

  function automatic void change_leaves(realm r, ref bit [35:0] changed[$]);
    repeat ($urandom_range(4, 1)) begin
      bit [35:0] page = changeable_page();
      bit [40:0] leaf = primary_leaf(r, page);
      bit [63:0] descriptor = model.read_now(leaf);
      bit [1:0]  plane = 2'($urandom_range(3));
      case ($urandom_range(5))
        0: descriptor[43:12] = fresh_pa();
        1: descriptor[4:2] = 3'($urandom);
        2: descriptor[0] = !descriptor[0];
        3: descriptor[63:56] = 8'($urandom);
        4: set_permission(r, plane, page, 3'($urandom));
        default: set_group_valid(r, plane, page, $urandom_range(3) != 0);
      endcase
      model.write(leaf, descriptor);
      changed.push_back(page);
    end
  endfunction

  function automatic int normal_realm();
    int choices[4] = '{0, 1, 3, 5};
    return choices[$urandom_range(3)];
  endfunction

  task automatic random_invalidation(realm r, bit [35:0] changed[$], int kind);
    bit [35:0] first = changed.size() > 0 ? changed[0] : SPAN_MAIN + $urandom_range(63);
    bit [35:0] last = first;
    foreach (changed[i]) begin
      if (changed[i] < first)
        first = changed[i];
      if (changed[i] > last)
        last = changed[i];
    end
    if ($urandom_range(3) == 0)
      first = first - $urandom_range(40);
    last = last + $urandom_range(20);
    invalidate(3'(kind), r.vmid, 2'($urandom_range(3)), first, last);
  endtask

  task automatic random_operation(int choice);
    int index = normal_realm();
    realm r = realms[index];
    bit [35:0] changed[$];
    case (choice)
      0, 1, 2, 3, 4: begin
        change_leaves(r, changed);
        if (choice == 4 && $urandom_range(2) == 0)
          choice = 0;
        else if (choice == 4)
          choice = 2 + $urandom_range(3);
        else
          choice = choice + 2;
        if (choice >= 2)
          random_invalidation(r, changed, choice);
      end
      5: begin
        realm moved = new_realm(r.vmid, r.slot, r.generation + 1);
        moved.valid = r.valid;
        build_layout(moved);
        commit(moved);
        realms[index] = moved;
        if ($urandom_range(1))
          invalidate(COMMAND_VMID, r.vmid);
      end
      6: begin
        int plane = $urandom_range(3);
        r.auxiliary_generation[plane] = r.auxiliary_generation[plane] == r.generation ? r.generation ^ 8'h80 : r.generation;
        commit(r);
        realms[index] = r;
        if ($urandom_range(1))
          invalidate(COMMAND_PLANE, r.vmid, 2'(plane));
      end
      7: commit(realms[$urandom_range(realms.size() - 1)]);
      8: begin
        int core = $urandom_range(3);
        @(negedge clk);
        ready_mode[core] = READY_HOLD;
        cycles($urandom_range(900, 300));
        ready_mode[core] = $urandom_range(1) ? READY_RANDOM : READY_ALWAYS;
        long_holds++;
      end
      default: begin
        @(negedge clk);
        cache.ready_percent = $urandom_range(2) == 0 ? 100 : $urandom_range(90, 20);
        cache.delay_min = $urandom_range(4, 1);
        cache.delay_max = cache.delay_min + $urandom_range(40);
        cache.slow_percent = $urandom_range(10);
        for (int core = 0; core < 4; core++) begin
          request_percent[core] = $urandom_range(100, 10);
          ready_mode[core] = $urandom_range(1) ? READY_RANDOM : READY_ALWAYS;
          ready_percent[core] = $urandom_range(100, 30);
        end
        hot_percent = $urandom_range(90, 40);
        shuffle_hot($urandom_range(48, 8));
      end
    endcase
  endtask

  task automatic test_random();
    int plan[$] = '{0, 1, 2, 3, 5, 6, 8, 9, 7};
    int operations;
    if (!$value$plusargs("operations=%d", operations))
      operations = 40;
    power_on();
    hclk_drift = 1;
    build_random_realms();
    cache.delay_max = 12;
    cache.ready_percent = 80;
    cache.slow_percent = 3;
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      traffic_mode[core] = TRAFFIC_POOL;
      request_percent[core] = $urandom_range(90, 40);
      ready_mode[core] = READY_RANDOM;
      ready_percent[core] = 80;
    end
    for (int step = 0; step < operations; step++) begin
      cycles($urandom_range(1000, 200));
      random_operation(step < plan.size() ? plan[step] : $urandom_range(10));
    end
    cycles(500);
    stop_traffic();
    drain();
    check_random_coverage();

    // every key now walks from the current tables
    invalidate(COMMAND_ALL, 0);
    cache.ready_percent = 100;
    for (int i = 0; i < 48; i++) begin
      lookup_key key = pool_keys[$urandom_range(pool_keys.size() - 1)];
      if (!model.error_on_path(key))
        check_lookup($urandom_range(3), key, random_access(4'b1111), "lookup after the final invalidation");
    end
  endtask

  task automatic check_random_coverage();
    if (board.fault_seen[FAULT_TRANSLATION] == 0 || board.fault_seen[FAULT_PERMISSION] == 0
        || board.fault_seen[FAULT_SYNC] == 0 || board.fault_seen[FAULT_NONE] == 0)
      mismatch("the random run did not return every fault code");
    if (cache.errors_returned == 0 || cache.reordered == 0 || cache.stalled_cycles == 0)
      mismatch("the random run had no descriptor error, reordering or request stall");
    for (int kind = 2; kind <= 5; kind++)
      if (invalidations_done[kind] == 0)
        mismatch($sformatf("the random run issued no invalidation of kind %0d", kind));
    if (commits_done < realms.size() + 2 || long_holds == 0)
      mismatch("the random run had no commit or long response hold in mid-traffic");
    $display("ambiguous responses accepted %0d", board.ambiguous);
  endtask

  // resets

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    #($urandom_range(500) / 1000.0);
    rst_n = 0;
    cycles(low_cycles);
    #($urandom_range(500) / 1000.0);
    rst_n = 1;
  endtask

  task automatic check_status(bit [2:0] expected, string what);
    bit [31:0] status;
    ahb_read(REGISTER_STATUS, status);
    if (status != {29'd0, expected})
      mismatch($sformatf("%s: STATUS read %03b, expected %03b", what, status[2:0], expected));
  endtask

  task automatic recommit_all();
    foreach (realms[i])
      commit(realms[i]);
  endtask

  task automatic own_traffic(int percent);
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      traffic_mode[core] = TRAFFIC_OWN;
      request_percent[core] = percent;
      ready_mode[core] = READY_RANDOM;
      ready_percent[core] = 70;
    end
  endtask

  task automatic start_command(int kind, realm r, output longint t_write);
    if (kind == COMMAND_COMMIT) begin
      bit [255:0] word = realm_word(r);
      for (int index = 0; index < 8; index++)
        ahb_write(12'(4 * index), word[32 * index +: 32]);
      set_target(r.vmid, 0, r.slot);
    end else begin
      set_target(r.vmid, 2'($urandom_range(3)), 0);
      if (kind == COMMAND_RANGE) begin
        ahb_write(REGISTER_FIRST_LOW, SPAN_SHARED[31:0]);
        ahb_write(REGISTER_FIRST_HIGH, 0);
        ahb_write(REGISTER_LAST_LOW, SPAN_SHARED[31:0] + 40);
        ahb_write(REGISTER_LAST_HIGH, 0);
      end
    end
    issue_command(3'(kind), 0, t_write);
  endtask

  // core reset in the middle of a command, with every port holding a request through the reset and the clear
  task automatic core_reset_during(int kind);
    longint t_write;
    bit [31:0] status;
    own_traffic(60);
    cycles($urandom_range(400, 100));
    start_command(kind, realms[0], t_write);
    if (kind != COMMAND_COMMIT) begin
      repeat ($urandom_range(200, 10)) @(negedge hclk);
      ahb_read(REGISTER_STATUS, status);
      if (!status[0])
        mismatch($sformatf("invalidation %0d not busy before the core reset", kind));
    end else
      repeat ($urandom_range(2, 0)) @(negedge hclk);
    @(negedge clk);
    for (int core = 0; core < 4; core++)
      request_percent[core] = 100;
    #($urandom_range(900) / 1000.0);
    rst_n = 0;
    cycles(40);

    // a commit may have finished before the reset reached it, so only an invalidation must end in error
    ahb_read(REGISTER_STATUS, status);
    if (kind == COMMAND_COMMIT)
      $display("commit cut by a core reset: STATUS %03b", status[2:0]);
    if (status[2:0] != 3'b110 && !(kind == COMMAND_COMMIT && status[2:0] == 3'b100))
      mismatch($sformatf("core reset during command %0d: STATUS read %03b, expected 110", kind, status[2:0]));
    command_running = 0;
    ahb_write(REGISTER_COMMAND, COMMAND_ALL, 1);
    ahb_write(REGISTER_FIRST_LOW, 32'h1357_9bdf);
    ahb_check(REGISTER_FIRST_LOW);
    #($urandom_range(900) / 1000.0);
    rst_n = 1;
    cycles(20);
    ahb_write(REGISTER_COMMAND, COMMAND_VMID, 1);
    check_status({1'b1, status[1], 1'b0}, "clear after a core reset");
    wait_ready();
    repeat (6) @(negedge hclk);
    check_status({1'b0, status[1], 1'b0}, "after the clear");
    recommit_all();
    check_status(3'b000, "after the first command following a core reset");
    cycles(300);
  endtask

  task automatic release_fabric_with_write(bit [11:0] address, bit [31:0] data);
    ahb_operation operation;
    bit [31:0] read_data;
    @(negedge hclk);
    operation.write = 1;
    operation.address = address;
    operation.data = data;
    operation.deselect = 0;
    operation.tag = ahb_next_tag++;
    ahb_queue.push_back(operation);
    fabric_reset = 0;
    do
      @(negedge hclk);
    while (!ahb_result_error.exists(operation.tag));
    if (ahb_result_error[operation.tag])
      mismatch("write in the first hclk cycle after ahb_hresetn answered ERROR");
    image_reset();
    command_running = 0;
    register_image[address] = data & register_mask(address);
  endtask

  // fabric reset in the middle of a command, then the next command must run
  task automatic fabric_reset_during(int kind);
    longint t_write;
    realm spare;
    lookup_key key = own_keys[1][$urandom_range(own_keys[1].size() - 1)];
    realm owner = realms[1];
    bit [31:0] pattern = $urandom;
    own_traffic(50);
    cycles($urandom_range(300, 100));
    spare = new_realm(16'h7777, 40, 8'h33);
    map_full(spare, SPAN_SHARED);
    start_command(kind, kind == COMMAND_COMMIT ? spare : realms[0], t_write);
    repeat (kind == COMMAND_COMMIT ? $urandom_range(3, 0) : $urandom_range(200, 10)) @(negedge hclk);
    @(negedge hclk);
    fabric_reset = 1;
    repeat ($urandom_range(6, 2)) @(negedge hclk);
    release_fabric_with_write(REGISTER_TARGET, pattern);
    ahb_check(REGISTER_TARGET);
    check_all_registers();
    check_status(3'b000, $sformatf("after ahb_hresetn during command %0d", kind));

    // the next command runs at once and has its full effect
    if (kind == COMMAND_COMMIT) begin
      commit(spare);
      check_lookup(2, make_key(16'h7777, 0, SPAN_SHARED), ACCESS_READ, "realm committed after a fabric reset");
    end else begin
      bit [40:0] leaf = primary_leaf(owner, key.page);
      bit [63:0] descriptor = model.read_now(leaf);
      check_lookup(1, key, ACCESS_READ, "page before its change");
      descriptor[43:12] = fresh_pa();
      model.write(leaf, descriptor);
      invalidate(3'(kind), owner.vmid, key.plane, key.page, key.page);
      check_lookup(1, key, ACCESS_READ, $sformatf("page after invalidation %0d that followed a fabric reset", kind));
    end
  endtask

  // fabric reset while an invalidation waits on a marked walk, then on a held response
  task automatic fabric_reset_late(bit held);
    lookup_key key = make_key(realms[1].vmid, 1, SPAN_SHARED + 48 + (held ? 0 : 1));
    bit [40:0] leaf = primary_leaf(realms[1], key.page);
    longint t_write;
    bit [31:0] status;
    int serial;
    stop_traffic();
    drain();
    if (held) begin
      check_lookup(1, own_keys[1][9], ACCESS_READ, "page before a held response");
      @(negedge clk);
      ready_mode[1] = READY_HOLD;
      issue(1, own_keys[1][9], ACCESS_READ, serial);
    end else begin
      cache.address_delay[leaf] = 2000;
      issue(1, key, ACCESS_READ, serial);
      while (cache.reads_of(leaf) == 0)
        cycles(1);
    end
    start_command(COMMAND_VMID, realms[1], t_write);
    cycles(800);
    ahb_read(REGISTER_STATUS, status);
    if (!status[0])
      mismatch("invalidation not busy while a response or walk holds it");
    @(negedge hclk);
    fabric_reset = 1;
    repeat (3) @(negedge hclk);
    release_fabric_with_write(REGISTER_FIRST_LOW, 32'h2468_ace0);
    check_all_registers();
    check_status(3'b000, held ? "after ahb_hresetn with a response held" : "after ahb_hresetn with a walk marked");
    @(negedge clk);
    ready_mode[1] = READY_ALWAYS;
    cache.address_delay.delete();
    wait_answer(serial, 4000);
    invalidate(COMMAND_VMID, realms[1].vmid);
    check_lookup(1, key, ACCESS_READ, "page after the invalidation that followed a fabric reset");
  endtask

  task automatic reset_with_clock_stopped();
    lookup_key key = own_keys[0][0];
    translation_result expected;
    stop_traffic();
    drain();
    check_lookup(0, key, ACCESS_READ, "page before a reset with the clock stopped");
    @(negedge clk);
    for (int i = 0; i < 40; i++)
      void'(enqueue(3, own_keys[3][i % own_keys[3].size()], ACCESS_READ));
    cycles(10);
    clk_run = 0;
    #7.3;
    rst_n = 0;
    #9.1;
    rst_n = 1;
    #6.2;
    clk_run = 1;
    wait_ready();
    if (clear_cycles < 256)
      mismatch($sformatf("ports ready %0d cycles after a reset with the clock stopped, so the core domain did not reset",
                         clear_cycles));
    check_lookup(0, key, ACCESS_READ, "page after a reset with the clock stopped, before any commit");
    drain();
    recommit_all();
    check_lookup(0, key, ACCESS_READ, "page after the recommit");
  endtask

  task automatic reset_with_responses_held();
    stop_traffic();
    drain();
    @(negedge clk);
    ready_mode[1] = READY_HOLD;
    for (int i = 0; i < 10; i++)
      void'(enqueue(1, own_keys[1][i], ACCESS_READ));
    void'(enqueue(1, make_key(realms[1].vmid, 1, SPAN_SHARED + 200), ACCESS_READ));
    cycles(200);
    if (!rsp_valid[1])
      mismatch("core 1 has no response waiting while it holds rsp_ready low");
    core_reset(30);
    ready_mode[1] = READY_ALWAYS;
    request_queue[1].delete();
    driving[1] = 0;
    wait_ready();
    cycles(400);
    recommit_all();
    for (int core = 0; core < 4; core++)
      check_lookup(core, own_keys[core][3], ACCESS_READ, "lookup after a reset with responses held");
  endtask

  // register map and command refusal
  task automatic register_checks();
    bit [31:0] data;
    bit error;
    longint t_address;
    check_status(3'b000, "after power-on");
    for (int address = 0; address < 12'h038; address += 4)
      if (address != REGISTER_COMMAND)
        ahb_write(12'(address), $urandom);
    check_all_registers();
    foreach (register_image[address]) begin
      bit [31:0] value = $urandom;
      ahb_access(1, address, value, 1, data, error, t_address);
    end
    check_all_registers();
    for (int i = 0; i < 4; i++) begin
      bit [11:0] address = i == 0 ? 12'h03C : i == 1 ? 12'h040 : i == 2 ? 12'h100 : 12'hFFC;
      ahb_write(address, 32'hffff_ffff);
      ahb_check(address);
    end
    ahb_check(REGISTER_COMMAND);
    ahb_write(REGISTER_COMMAND, 0, 1);
    ahb_write(REGISTER_COMMAND, 6, 1);
    ahb_write(REGISTER_COMMAND, 7, 1);
    check_status(3'b000, "after refused opcodes");

    // arguments and staging are frozen while a command runs
    ahb_write(REGISTER_TARGET, 0);
    issue_command(COMMAND_ALL, 0, t_address);
    check_status(3'b001, "just after an accepted COMMAND write");
    ahb_write(REGISTER_COMMAND, COMMAND_VMID, 1);
    ahb_write(REGISTER_TARGET, 32'h0102_3456);
    ahb_write(12'h004, 32'hdead_beef);
    ahb_check(REGISTER_TARGET);
    ahb_check(12'h004);
    begin
      invalidation command;
      bit [31:0] status;
      bit completed;
      command.kind = COMMAND_ALL;
      command.t_write = t_address;
      wait_idle(4000, command.t_done, status, completed);
      if (status[2:1] != 0)
        mismatch("invalidate all ended with an error");
      model.invalidation_done(command);
    end
    check_all_registers();
  endtask

  // commit sweeps: a one-cycle fabric reset at each hclk cycle from the COMMAND write on
  localparam int SWEEP_CYCLES = 24;
  localparam bit [5:0] TORN_SLOT = 6'd5;

  task automatic push_command(bit [2:0] opcode);
    ahb_operation operation;
    @(negedge hclk);
    operation.write = 1;
    operation.address = REGISTER_COMMAND;
    operation.data = {29'd0, opcode};
    operation.deselect = 0;
    operation.tag = ahb_next_tag++;
    ahb_queue.push_back(operation);
  endtask

  task automatic write_commit_arguments(realm r);
    bit [255:0] word = realm_word(r);
    for (int index = 0; index < 8; index++)
      ahb_write(12'(4 * index), word[32 * index +: 32]);
    set_target(r.vmid, 0, r.slot);
  endtask

  // an acknowledge raised for the cut commit must not end the invalidation written just after the release
  task automatic stale_acknowledge_sweep();
    lookup_key keys[$];
    stop_traffic();
    drain();
    for (int i = 0; i < 16; i++) begin
      keys.push_back(own_keys[0][i]);
      check_lookup(0, keys[i], ACCESS_READ, "page before the acknowledge sweep");
    end
    for (int offset = 1; offset <= SWEEP_CYCLES; offset++) begin
      invalidation command;
      bit [31:0] status;
      bit completed;
      foreach (keys[i])
        map_page(realms[0], keys[i].page, fresh_pa(), 8'($urandom), 3'b111);
      write_commit_arguments(realms[2]);
      push_command(COMMAND_COMMIT);
      repeat (offset) @(negedge hclk);
      fabric_reset = 1;
      command.t_write = now_ps();
      release_fabric_with_write(REGISTER_COMMAND, {29'd0, COMMAND_ALL});
      command_running = 1;
      ahb_read(REGISTER_STATUS, status);
      if (status[2:0] != 3'b001)
        mismatch($sformatf("invalidate-all written after a fabric reset at cycle %0d of a commit: STATUS read %03b, expected 001",
                           offset, status[2:0]));
      wait_idle(3000, command.t_done, status, completed);
      if (!completed) begin
        $display("BENCH FAIL");
        $finish;
      end
      if (status[2:1] != 0)
        mismatch($sformatf("invalidate-all after a fabric reset at cycle %0d of a commit ended with STATUS %03b", offset,
                           status[2:0]));
      command.kind = COMMAND_ALL;
      model.invalidation_done(command);
      invalidations_done[COMMAND_ALL]++;
      foreach (keys[i])
        check_lookup(0, keys[i], ACCESS_READ,
                     $sformatf("remapped page after a fabric reset at cycle %0d of a commit and an invalidate-all", offset));
    end
  endtask

  // a commit cut by a fabric reset leaves its slot old or new and every other slot as it was
  task automatic torn_commit_sweep();
    realm resident = new_realm(16'h1A1A, TORN_SLOT, 8'h21);
    realm incoming = new_realm(16'h65E5, TORN_SLOT, 8'hDE);
    realm low = new_realm(16'h0F0F, 0, 8'h30);
    realm high = new_realm(16'h0606, TORN_SLOT + 1, 8'h31);
    lookup_key probes[$];
    map_full(resident, SPAN_SHARED);
    map_full(incoming, SPAN_SHARED);
    map_full(low, SPAN_SHARED);
    map_full(high, SPAN_SHARED);
    stop_traffic();
    drain();
    commit(low);
    commit(high);
    commit(resident);
    probes.push_back(make_key(low.vmid, 0, SPAN_SHARED));
    probes.push_back(make_key(high.vmid, 0, SPAN_SHARED));
    foreach (realms[i])
      probes.push_back(own_keys[i][0]);
    for (int offset = 1; offset <= SWEEP_CYCLES; offset++) begin
      translation_result old_result;
      translation_result new_result;
      longint latency;
      write_commit_arguments(incoming);
      model.commit_begin(incoming.slot, realm_word(incoming), now_ps());
      push_command(COMMAND_COMMIT);
      repeat (offset) @(negedge hclk);
      fabric_reset = 1;
      @(negedge hclk);
      fabric_reset = 0;
      image_reset();
      command_running = 0;
      repeat (20) @(negedge hclk);
      check_status(3'b000, $sformatf("after a fabric reset at cycle %0d of a commit", offset));

      // flush, then walk through the committed slot and every other slot in use
      invalidate(COMMAND_ALL, 0);
      lookup(0, make_key(resident.vmid, 0, SPAN_SHARED), ACCESS_READ, old_result, latency);
      lookup(1, make_key(incoming.vmid, 0, SPAN_SHARED), ACCESS_READ, new_result, latency);
      if ((old_result.fault == FAULT_NONE) == (new_result.fault == FAULT_NONE))
        mismatch($sformatf("slot %0d after a fabric reset at cycle %0d of its commit: old VMID %s, new VMID %s",
                           TORN_SLOT, offset, result_text(old_result), result_text(new_result)));
      foreach (probes[i])
        check_lookup(2, probes[i], ACCESS_READ, $sformatf("VMID %04h after a fabric reset at cycle %0d of a commit to slot %0d",
                                                         probes[i].vmid, offset, TORN_SLOT));
      commit(resident);
    end
  endtask

  task automatic test_reset();
    power_on();
    register_checks();
    build_shared_realms(48);
    warm_own_keys();
    for (int kind = 1; kind <= 5; kind++)
      core_reset_during(kind);
    for (int kind = 1; kind <= 5; kind++)
      fabric_reset_during(kind);
    fabric_reset_late(0);
    fabric_reset_late(1);
    reset_with_clock_stopped();
    reset_with_responses_held();
    stale_acknowledge_sweep();
    torn_commit_sweep();
    $display("FIGURE clear_cycles %0d", clear_worst);
  endtask

  // directed tests of the design-review findings

  task automatic back_to_back_hits();
    int reads_before = cache.reads;
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      traffic_mode[core] = TRAFFIC_OWN;
      own_access_mask[core] = 4'b1111;
    end
    cycles(600);
    stop_traffic();
    drain();
    if (cache.reads != reads_before)
      mismatch("descriptor reads during back-to-back hits of warm pages");
  endtask

  task automatic same_page_misses();
    lookup_key single = fresh_key();
    lookup_key shared = fresh_key(2);
    bit [40:0] single_leaf = primary_leaf(fresh_realm, single.page);
    bit [40:0] shared_leaf = primary_leaf(fresh_realm, shared.page);
    int serials[$];
    cache.address_delay[single_leaf] = 60;
    cache.address_delay[shared_leaf] = 60;
    @(negedge clk);
    for (int i = 0; i < 6; i++)
      serials.push_back(enqueue(0, single, random_access(4'b1111)));
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 3; i++)
        serials.push_back(enqueue(core, shared, random_access(4'b1111)));
    foreach (serials[i])
      wait_answer(serials[i]);
    if (cache.reads_of(single_leaf) != 1 || cache.reads_of(shared_leaf) != 1)
      mismatch($sformatf("same-page misses walked %0d and %0d times, expected one walk each",
                         cache.reads_of(single_leaf), cache.reads_of(shared_leaf)));
    cache.address_delay.delete();
    cycles(20);
    check_lookup(1, single, ACCESS_READ, "page after coalesced misses", 1);
    check_lookup(3, shared, ACCESS_WRITE, "page after coalesced misses from four cores", 1);
  endtask

  task automatic miss_table_full();
    int stalls_before = core_stalls[0] + core_stalls[1] + core_stalls[2] + core_stalls[3];
    int serials[$];
    cache.delay_min = 60;
    cache.delay_max = 120;
    @(negedge clk);
    for (int i = 0; i < 45; i++)
      for (int core = 0; core < 4; core++)
        serials.push_back(enqueue(core, fresh_key(), random_access(4'b1111)));
    foreach (serials[i])
      wait_answer(serials[i], 40000);
    if (core_stalls[0] + core_stalls[1] + core_stalls[2] + core_stalls[3] == stalls_before)
      mismatch("request ports never stalled while the walker was full");
    $display("miss table test: peak descriptor reads outstanding %0d, port stall cycles %0d", cache.peak_outstanding,
             core_stalls[0] + core_stalls[1] + core_stalls[2] + core_stalls[3] - stalls_before);
    cache.delay_min = 2;
    cache.delay_max = 8;
  endtask

  // walks in flight across an invalidation that also changes their pages
  task automatic invalidation_with_walks(int kind);
    lookup_key walking[4];
    lookup_key cached[4];
    int serials[$];
    bit [35:0] first;
    bit [35:0] last;
    for (int i = 0; i < 4; i++) begin
      walking[i] = fresh_key(1);
      cached[i] = fresh_key(1);
      check_lookup(i, cached[i], ACCESS_READ, "warm page before an invalidation");
    end
    first = walking[0].page;
    last = cached[3].page;
    for (int i = 0; i < 4; i++) begin
      cache.address_delay[primary_leaf(fresh_realm, walking[i].page)] = 300;
      serials.push_back(enqueue(i, walking[i], ACCESS_READ));
      serials.push_back(enqueue(i, cached[i], ACCESS_READ));
    end
    for (int i = 0; i < 4; i++)
      while (cache.reads_of(primary_leaf(fresh_realm, walking[i].page)) == 0)
        cycles(1);
    for (int i = 0; i < 4; i++) begin
      map_page(fresh_realm, walking[i].page, fresh_pa(), 8'($urandom), 3'b111);
      map_page(fresh_realm, cached[i].page, fresh_pa(), 8'($urandom), 3'b011);
    end
    invalidate(3'(kind), fresh_realm.vmid, 1, first, last);
    foreach (serials[i])
      if (!board.answers.exists(serials[i]))
        mismatch($sformatf("invalidation %0d completed before the answer of serial %0d was taken", kind, serials[i]));
    cache.address_delay.delete();
    for (int i = 0; i < 4; i++) begin
      check_lookup(i, walking[i], ACCESS_READ, $sformatf("walked page after invalidation %0d", kind));
      check_lookup(3 - i, cached[i], ACCESS_READ, $sformatf("cached page after invalidation %0d", kind));
    end
  endtask

  // after an invalidation, entries outside its scope still hit and entries inside it are walked again
  task automatic invalidation_scope(bit [2:0] kind, int owner, bit [1:0] plane = 0, int first = 0, int last = 0);
    invalidation command;
    bit refilled[bit [40:0]];
    command.kind = kind;
    command.vmid = shared_vmid[owner];
    command.plane = plane;
    command.first = SPAN_SHARED + 36'(first);
    command.last = SPAN_SHARED + 36'(last);
    invalidate(kind, command.vmid, plane, command.first, command.last);
    for (int core = 0; core < 4; core++)
      foreach (own_keys[core][i]) begin
        lookup_key key = own_keys[core][i];
        bit [40:0] leaf = primary_leaf(realms[core], key.page);
        bit [40:0] group = auxiliary_leaf(realms[core], key.plane, key.page);
        int leaf_reads = cache.reads_of(leaf);
        int group_reads = cache.reads_of(group);
        string what = $sformatf("invalidation %0d of VMID %04h", kind, command.vmid);

        // the first walk in a cleared group fills its permission entry again for the pages after it
        if (model.covers(0, command, key)) begin
          check_lookup(core, key, ACCESS_READ, {what, ", page in scope"});
          if (cache.reads_of(leaf) == leaf_reads)
            mismatch($sformatf("%s: %s hit after its TLB entry was removed", what, key_text(key)));
          refilled[group] = 1;
        end else if (model.covers(1, command, key) && !refilled.exists(group)) begin
          check_lookup(core, key, ACCESS_READ, {what, ", group in scope"});
          if (cache.reads_of(group) == group_reads)
            mismatch($sformatf("%s: %s hit after its permission entry was removed", what, key_text(key)));
          refilled[group] = 1;
        end else if (model.covers(1, command, key))
          check_lookup(core, key, ACCESS_READ, {what, ", group in scope"});
        else
          check_lookup(core, key, ACCESS_READ, {what, ", page out of scope"}, 1);
      end
  endtask

  task automatic invalidation_timing();
    lookup_key key = own_keys[2][5];
    realm owner = realms[2];
    map_page(owner, key.page, fresh_pa(), 8'h5a, 3'b111);
    invalidate(COMMAND_ALL, 0);
    $display("FIGURE invalidation_cycles %0d", last_command_cycles);
    if (last_command_cycles < 512)
      mismatch($sformatf("invalidation finished in %0d cycles, less than a scan of 256 sets at two cycles each",
                         last_command_cycles));
    check_lookup(2, key, ACCESS_READ, "page after invalidate all");
    check_lookup(2, key, ACCESS_READ, "page refilled after invalidate all", 1);
  endtask

  // a permission entry of the old generation must not stand in for the auxiliary fetch
  task automatic generation_change();
    realm old_trees;
    realm new_trees;
    lookup_key first = make_key(16'h4141, 0, SPAN_SHARED);
    lookup_key second = make_key(16'h4141, 0, SPAN_SHARED + 5);
    old_trees = new_realm(16'h4141, 50, 8'h08);
    map_full(old_trees, first.page);
    map_full(old_trees, second.page);
    commit(old_trees);
    check_lookup(0, first, ACCESS_READ, "page at the old generation");
    new_trees = new_realm(16'h4141, 50, 8'h09);
    map_full(new_trees, first.page);
    map_full(new_trees, second.page);
    commit(new_trees);
    begin
      bit [40:0] auxiliary = auxiliary_leaf(new_trees, 0, second.page);
      int reads_before = cache.reads_of(auxiliary);
      check_lookup(1, second, ACCESS_READ, "page of the group after a generation change");
      if (cache.reads_of(auxiliary) != reads_before + 1)
        mismatch("the walk after a generation change did not fetch the auxiliary leaf");
    end
    for (int i = 0; i < 3; i++)
      check_lookup(i, second, ACCESS_READ, "page after a generation change keeps hitting", 1);
  endtask

  task automatic duplicate_ids();
    lookup_key warm = own_keys[1][7];
    lookup_key cold = fresh_key();
    int serials[$];
    @(negedge clk);
    serials.push_back(enqueue(1, warm, ACCESS_READ, 5));
    serials.push_back(enqueue(1, warm, ACCESS_READ, 5));
    serials.push_back(enqueue(1, cold, ACCESS_EXECUTE, 9));
    serials.push_back(enqueue(1, cold, ACCESS_EXECUTE, 9));
    foreach (serials[i])
      wait_answer(serials[i]);
  endtask

  task automatic test_review();
    power_on();
    build_shared_realms(64);
    build_fresh_realm();
    warm_own_keys();
    back_to_back_hits();
    stop_traffic();
    drain();
    cycles(3000);
    request_each_port();
    for (int core = 0; core < 4; core++)
      invalidation_scope(COMMAND_RANGE, core, 0, 16 * core + 5, 16 * core + 9);
    invalidation_scope(COMMAND_PLANE, 0, 2);
    invalidation_scope(COMMAND_PLANE, 2, 2);
    invalidation_scope(COMMAND_VMID, 3);
    same_page_misses();
    miss_table_full();
    invalidation_with_walks(COMMAND_VMID);
    invalidation_with_walks(COMMAND_PLANE);
    invalidation_with_walks(COMMAND_RANGE);
    invalidation_timing();
    generation_change();
    duplicate_ids();
  endtask

  // the five directed cases

  // case 1: a walk of one page carries a stale group permission across a range invalidation of another
  task automatic stale_group_permission();
    lookup_key a = fresh_key(3);
    lookup_key b = a;
    bit [40:0] auxiliary;
    int serial;
    b.page = a.page + 7;
    if (a.page[35:4] != b.page[35:4]) begin
      a = fresh_key(3);
      a = fresh_key(3);
      b = a;
      b.page = a.page + 1;
    end
    auxiliary = auxiliary_leaf(fresh_realm, 3, a.page);
    cache.address_delay[auxiliary] = 1500;
    issue(0, b, ACCESS_READ, serial);
    while (cache.reads_of(auxiliary) == 0)
      cycles(1);
    cache.address_delay.delete();
    set_permission(fresh_realm, 3, a.page, 3'b101);
    invalidate(COMMAND_RANGE, fresh_realm.vmid, 0, a.page, a.page);
    if (!board.answers.exists(serial))
      mismatch("range invalidation completed before the walk in flight answered");
    check_lookup(1, a, ACCESS_WRITE, "case 1: write after its permission was revoked");
    check_lookup(2, a, ACCESS_MODIFY, "case 1: read-modify-write after its permission was revoked");
  endtask

  // case 2: a generation move, a refill of the group by another page, then the first page again
  task automatic generation_move();
    realm old_trees;
    realm new_trees;
    lookup_key a = make_key(16'h2a2a, 0, SPAN_SHARED + 3);
    lookup_key b = make_key(16'h2a2a, 0, SPAN_SHARED + 12);
    old_trees = new_realm(16'h2a2a, 20, 8'h04);
    map_full(old_trees, a.page);
    map_full(old_trees, b.page);
    commit(old_trees);
    check_lookup(0, a, ACCESS_READ, "case 2: page at generation 4");
    check_lookup(0, a, ACCESS_READ, "case 2: page at generation 4 hits", 1);
    new_trees = new_realm(16'h2a2a, 20, 8'h05);
    map_full(new_trees, a.page);
    map_full(new_trees, b.page);
    commit(new_trees);
    check_lookup(1, b, ACCESS_READ, "case 2: other page refills the group at generation 5");
    check_lookup(2, a, ACCESS_READ, "case 2: page after the group moved to generation 5");
    for (int i = 0; i < 4; i++)
      check_lookup(i, a, ACCESS_READ, "case 2: page keeps hitting at generation 5", 1);
  endtask

  // case 3: every core looks up a page whose walk is in flight when its VMID is invalidated
  task automatic invalidation_under_load();
    lookup_key p = fresh_key();
    bit [40:0] leaf = primary_leaf(fresh_realm, p.page);
    bit [63:0] old_descriptor;
    int serial;
    int walks_before;
    invalidation command;
    bit [31:0] status;
    bit completed;
    cache.address_delay[leaf] = 300;
    issue(0, p, ACCESS_READ, serial);
    while (cache.reads_of(leaf) == 0)
      cycles(1);
    cache.address_delay.delete();
    @(negedge clk);
    for (int core = 0; core < 4; core++) begin
      own_keys[core].delete();
      own_keys[core].push_back(p);
      traffic_mode[core] = TRAFFIC_OWN;
      request_percent[core] = 100;
    end
    old_descriptor = model.read_now(leaf);
    map_page(fresh_realm, p.page, fresh_pa(), 8'h33, 3'b111);
    walks_before = cache.reads_of(leaf);
    set_target(fresh_realm.vmid, 0, 0);
    issue_command(COMMAND_VMID, 0, command.t_write);
    wait_idle(3000, command.t_done, status, completed);
    if (!completed) begin
      $display("case 3: after 3000 hclk cycles %0d reads of the page's leaf since the command, last answer %s, old leaf %016h",
               cache.reads_of(leaf) - walks_before, result_text(board.last_result), old_descriptor);
      wait_idle_quiet(command.t_done, status);
      if (status[0]) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
    command.kind = COMMAND_VMID;
    command.vmid = fresh_realm.vmid;
    model.invalidation_done(command);
    cycles(200);
    stop_traffic();
    drain();
    check_lookup(0, p, ACCESS_READ, "case 3: page after the invalidation under load");
    if (cache.reads_of(leaf) <= walks_before)
      mismatch("case 3: no new walk of the page after the invalidation");
  endtask

  // case 4: busy must stay set while core 2 holds the response of an unmapped page
  task automatic held_response();
    lookup_key a = fresh_key();
    int serial;
    invalidation command;
    bit [31:0] status;
    bit completed;
    check_lookup(2, a, ACCESS_READ, "case 4: page before unmapping");
    @(negedge clk);
    ready_mode[2] = READY_HOLD;
    issue(2, a, ACCESS_READ, serial);
    cycles(30);
    unmap_page(fresh_realm, a.page);
    set_target(fresh_realm.vmid, 0, 0);
    issue_command(COMMAND_VMID, 0, command.t_write);
    repeat (1200) begin
      ahb_read(REGISTER_STATUS, status);
      if (!status[0]) begin
        mismatch("case 4: STATUS busy fell while core 2 still held the response of its hit");
        break;
      end
    end
    @(negedge clk);
    ready_mode[2] = READY_ALWAYS;
    wait_idle(4000, command.t_done, status, completed);
    command.kind = COMMAND_VMID;
    command.vmid = fresh_realm.vmid;
    model.invalidation_done(command);
    if (!board.answers.exists(serial))
      mismatch("case 4: the held response was not taken before busy fell");
    check_lookup(2, a, ACCESS_READ, "case 4: unmapped page after the invalidation");
  endtask

  // case 5: a miss among a stream of hits, with responses taken every second cycle
  task automatic miss_among_hits();
    lookup_key miss = fresh_key();
    int serial;
    int waited = 0;
    @(negedge clk);
    ready_mode[0] = READY_ALTERNATE;
    serial = enqueue(0, miss, ACCESS_READ);
    for (int i = 0; i < 1500; i++)
      void'(enqueue(0, own_keys[0][i % own_keys[0].size()], ACCESS_READ));
    while (!board.answers.exists(serial) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (!board.answers.exists(serial))
      mismatch("case 5: the miss was not answered within 1000 cycles of a stream of hits");
    else
      $display("case 5: miss answered after %0d cycles with %0d hits still queued", board.answer_latency[serial],
               request_queue[0].size());
    drain();
    stop_traffic();
  endtask

  task automatic test_cases();
    power_on();
    build_shared_realms(32);
    build_fresh_realm();
    warm_own_keys();
    stale_group_permission();
    generation_move();
    held_response();
    miss_among_hits();
    invalidation_under_load();
  endtask

  // realm contexts: each slot alone, then two valid slots holding one VMID

  localparam bit [35:0] SPAN_SLOTS = 36'h0_0030_0000;
  realm slot_realm[64];
  realm slot_content[64];
  int   slot_pages = 0;
  int   twins = 0;

  function automatic bit [15:0] slot_vmid(int slot);
    return 16'h5000 + 16'(slot);
  endfunction

  task automatic commit_slot(realm r);
    slot_content[r.slot] = r;
    commit(r);
  endtask

  // a page never looked up before, mapped to its own address in every tree that holds the VMID
  task automatic check_slot_lookup(bit [15:0] vmid, string what);
    lookup_key key = make_key(vmid, 2'(slot_pages % 4), SPAN_SLOTS + 36'(slot_pages));
    slot_pages++;
    foreach (slot_content[slot])
      if (slot_content[slot].vmid == vmid)
        map_full(slot_content[slot], key.page);
    check_lookup(slot_pages % 4, key, random_access(4'b1111), what);
  endtask

  task automatic duplicate_pair(int low, int high);
    realm twin = new_realm(slot_vmid(low), 6'(high), 8'(8'h80 + twins));
    realm hidden = slot_realm[low];
    twins++;
    commit_slot(twin);
    check_slot_lookup(slot_vmid(low), $sformatf("VMID of slot %0d also in slot %0d", low, high));
    check_slot_lookup(slot_vmid(high), $sformatf("VMID of slot %0d after the slot was given another", high));
    hidden.valid = 0;
    commit_slot(hidden);
    check_slot_lookup(slot_vmid(low), $sformatf("VMID in slot %0d with slot %0d invalid", high, low));
    commit_slot(slot_realm[low]);
    check_slot_lookup(slot_vmid(low), $sformatf("VMID of slot %0d valid again beside slot %0d", low, high));
    commit_slot(slot_realm[high]);
  endtask

  task automatic test_contexts();
    int across[12] = '{0, 63, 6, 14, 7, 55, 15, 48, 31, 32, 54, 62};
    power_on();

    // even slots at generation 0, where a permission-cache miss carries an entry of the same generation
    for (int slot = 0; slot < 64; slot++) begin
      slot_realm[slot] = new_realm(slot_vmid(slot), 6'(slot), slot % 2 == 0 ? 8'h00 : 8'(slot));
      commit_slot(slot_realm[slot]);
    end
    for (int slot = 0; slot < 64; slot++)
      check_slot_lookup(slot_vmid(slot), $sformatf("VMID of slot %0d alone", slot));

    for (int low = 0; low < 63; low++)
      duplicate_pair(low, low + 1);
    for (int pair = 0; pair < 12; pair += 2)
      duplicate_pair(across[pair], across[pair + 1]);
  endtask

  // walks on every tracker

  localparam int WALK_TRACKERS = 12;
  localparam int WALK_PAGES = WALK_TRACKERS + 4;
  realm walk_realm;

  // each region has its own level-0 entry, so an error placed on its path reaches no other region
  function automatic lookup_key walk_key(int region, int index);
    return make_key(walk_realm.vmid, 2'(index % 4), {9'(9'h100 + region), 27'd0} + 36'(16 * index));
  endfunction

  function automatic bit [40:0] walk_descriptor(lookup_key key, bit auxiliary, int level);
    bit [31:0] root = auxiliary ? walk_realm.auxiliary_root[key.plane] : walk_realm.primary_root;
    if (level == 3)
      return auxiliary ? auxiliary_leaf(walk_realm, key.plane, key.page) : primary_leaf(walk_realm, key.page);
    return descriptor_address(model.table_at(root, key.page, level), level_index(key.page, level));
  endfunction

  task automatic wait_leaf_reads(int region, int count);
    int waited = 0;
    int seen;
    do begin
      cycles(1);
      seen = 0;
      for (int i = 0; i < WALK_PAGES; i++)
        if (cache.reads_of(primary_leaf(walk_realm, walk_key(region, i).page)) > 0)
          seen++;
      waited++;
    end while (seen < count && waited < 3000);
    if (seen < count)
      mismatch($sformatf("only %0d of %0d walks reached their leaf", seen, count));
  endtask

  // later misses to a page join its walk, on whichever tracker holds it
  task automatic coalesce_on_every_tracker();
    int serials[$];
    cache.ids_read = 0;
    for (int i = 0; i < WALK_PAGES; i++)
      cache.address_delay[primary_leaf(walk_realm, walk_key(0, i).page)] = 300;
    @(negedge clk);
    for (int i = 0; i < WALK_PAGES; i++)
      serials.push_back(enqueue(i % 4, walk_key(0, i), ACCESS_READ));
    wait_leaf_reads(0, WALK_TRACKERS);
    @(negedge clk);
    for (int i = 0; i < WALK_PAGES; i++)
      for (int other = 1; other < 3; other++)
        serials.push_back(enqueue((i + other) % 4, walk_key(0, i), random_access(4'b1111)));
    foreach (serials[i])
      wait_answer(serials[i]);
    cache.address_delay.delete();
    if ($countones(cache.ids_read) != WALK_TRACKERS)
      mismatch($sformatf("walks of %0d pages read with %0d tracker numbers, expected %0d", WALK_PAGES,
                         $countones(cache.ids_read), WALK_TRACKERS));
    for (int i = 0; i < WALK_PAGES; i++) begin
      bit [40:0] leaf = primary_leaf(walk_realm, walk_key(0, i).page);
      if (cache.reads_of(leaf) != 1)
        mismatch($sformatf("page %09h walked %0d times under three misses, expected one walk",
                           walk_key(0, i).page, cache.reads_of(leaf)));
    end
    cycles(20);
    for (int i = 0; i < WALK_PAGES; i++)
      check_lookup(i % 4, walk_key(0, i), ACCESS_READ, "page after a coalesced walk", 1);
  endtask

  // a read error at one level of the primary or auxiliary tree, on every tracker
  task automatic errors_on_every_tracker(int region, bit auxiliary, int level);
    int serials[$];
    translation_result expected[$];
    for (int i = 0; i < WALK_PAGES; i++) begin
      lookup_key key = walk_key(region, i);
      if (auxiliary)
        for (int plane = 0; plane < 4; plane++) begin
          lookup_key other = key;
          other.plane = 2'(plane);
          model.set_error_mode(walk_descriptor(other, 1, level), ERROR_ALWAYS);
        end
      else
        model.set_error_mode(walk_descriptor(key, 0, level), ERROR_ALWAYS);
    end
    cache.ids_failed = 0;
    @(negedge clk);
    for (int i = 0; i < WALK_PAGES; i++) begin
      expected.push_back(model.translate_now(walk_key(region, i), ACCESS_READ));
      if (expected[i] != fault_result(FAULT_TRANSLATION))
        mismatch($sformatf("page %09h has no read error on its path", walk_key(region, i).page));
      serials.push_back(enqueue(i % 4, walk_key(region, i), ACCESS_READ));
    end
    foreach (serials[i])
      expect_answer(serials[i], expected[i], $sformatf("read error at %s level %0d", auxiliary ? "auxiliary" : "primary",
                                                       level));
    if ($countones(cache.ids_failed) != WALK_TRACKERS)
      mismatch($sformatf("read errors at %s level %0d reached %0d tracker numbers, expected %0d",
                         auxiliary ? "auxiliary" : "primary", level, $countones(cache.ids_failed), WALK_TRACKERS));
  endtask

  // an invalidation while every tracker waits on a held leaf, after the pages were remapped. Pages
  // still waiting for a tracker walk the new tables after the command, so only walks in flight must
  // have answered before busy falls.
  task automatic invalidation_on_every_tracker();
    int serials[$];
    bit in_flight[$];
    for (int i = 0; i < WALK_PAGES; i++)
      cache.address_delay[primary_leaf(walk_realm, walk_key(1, i).page)] = 400;
    @(negedge clk);
    for (int i = 0; i < WALK_PAGES; i++)
      serials.push_back(enqueue(i % 4, walk_key(1, i), ACCESS_READ));
    for (int i = 0; i < 6; i++)
      serials.push_back(enqueue((i + 1) % 4, walk_key(1, i), ACCESS_READ));
    wait_leaf_reads(1, WALK_TRACKERS);
    foreach (serials[i]) begin
      in_flight.push_back(cache.reads_of(primary_leaf(walk_realm, walk_key(1, i % WALK_PAGES).page)) > 0);
      if (!serial_cycle.exists(serials[i]))
        mismatch($sformatf("request serial %0d not accepted while %0d walks wait", serials[i], WALK_TRACKERS));
    end
    for (int i = 0; i < WALK_PAGES; i++)
      map_page(walk_realm, walk_key(1, i).page, fresh_pa(), 8'($urandom), 3'b111);
    invalidate(COMMAND_VMID, walk_realm.vmid);
    foreach (serials[i])
      if (in_flight[i] && !board.answers.exists(serials[i]))
        mismatch($sformatf("invalidation completed before the answer of serial %0d was taken", serials[i]));
    drain();
    cache.address_delay.delete();
    for (int i = 0; i < WALK_PAGES; i++)
      check_lookup(i % 4, walk_key(1, i), ACCESS_READ, "page remapped while every tracker walked it");
    for (int i = 0; i < WALK_PAGES; i++)
      check_lookup((i + 2) % 4, walk_key(1, i), ACCESS_READ, "remapped page hits", 1);
  endtask

  // with one tracker free, two misses to one page in consecutive cycles make one walk
  task automatic leader_waits(int region, bit two_cores);
    lookup_key key = walk_key(region, WALK_TRACKERS - 1);
    bit [40:0] leaf = primary_leaf(walk_realm, key.page);
    int serials[$];
    int first;
    int second;
    longint gap;
    for (int i = 0; i < WALK_PAGES; i++)
      map_full(walk_realm, walk_key(region, i).page);
    drain();
    cycles(50);
    for (int i = 0; i < WALK_TRACKERS - 1; i++)
      cache.address_delay[primary_leaf(walk_realm, walk_key(region, i).page)] = 300;
    @(negedge clk);
    for (int i = 0; i < WALK_TRACKERS - 1; i++)
      serials.push_back(enqueue(i % 4, walk_key(region, i), ACCESS_READ));
    wait_leaf_reads(region, WALK_TRACKERS - 1);
    cycles(10);
    first = enqueue(0, key, ACCESS_READ);
    second = enqueue(two_cores ? 1 : 0, key, ACCESS_READ);
    serials.push_back(first);
    serials.push_back(second);
    foreach (serials[i])
      wait_answer(serials[i]);
    cache.address_delay.delete();
    gap = serial_cycle.exists(first) && serial_cycle.exists(second) ? serial_cycle[second] - serial_cycle[first] : -1;
    if (two_cores ? (gap < -1 || gap > 1) : gap != 1)
      mismatch($sformatf("two misses to page %09h from %s taken %0d cycles apart, expected consecutive cycles", key.page,
                         two_cores ? "two cores" : "one core", gap));
    if (cache.reads_of(leaf) != 1)
      mismatch($sformatf("page %09h read its leaf %0d times under two misses from %s with one tracker free, expected once",
                         key.page, cache.reads_of(leaf), two_cores ? "two cores" : "one core"));
    check_lookup(2, key, ACCESS_READ, "page after two misses with one tracker free", 1);
  endtask

  task automatic test_walks();
    power_on();
    walk_realm = new_realm(16'h0C0C, 33, 8'h44);
    for (int region = 0; region < 10; region++)
      for (int i = 0; i < WALK_PAGES; i++)
        map_full(walk_realm, walk_key(region, i).page);
    commit(walk_realm);
    coalesce_on_every_tracker();
    invalidation_on_every_tracker();

    // reads slow enough that all trackers hold a walk when the first error returns
    cache.delay_min = 80;
    cache.delay_max = 120;
    for (int level = 0; level < 4; level++)
      errors_on_every_tracker(2 + level, 0, level);
    for (int level = 0; level < 4; level++)
      errors_on_every_tracker(6 + level, 1, level);
    leader_waits(10, 0);
    leader_waits(11, 1);
  endtask

  // run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    board = new(model);
    cache.model = model;
    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "idle": begin
        watchdog_cycles = 60000;
        test_idle();
      end
      "random": begin
        watchdog_cycles = 200000;
        test_random();
      end
      "reset": begin
        watchdog_cycles = 200000;
        test_reset();
      end
      "review": begin
        watchdog_cycles = 200000;
        test_review();
      end
      "cases": begin
        watchdog_cycles = 200000;
        test_cases();
      end
      "contexts": begin
        watchdog_cycles = 200000;
        test_contexts();
      end
      "walks": begin
        watchdog_cycles = 200000;
        test_walks();
      end
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
