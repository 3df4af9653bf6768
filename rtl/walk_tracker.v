module walk_tracker (
  input  wire        clk,
  input  wire        reset,

  input  wire [15:0] s4_vmid,
  input  wire [1:0]  s4_plane,
  input  wire [35:0] s4_page,
  output wire        s4_match,

  input  wire        allocate_direct,
  input  wire [15:0] direct_vmid,
  input  wire [1:0]  direct_plane,
  input  wire [35:0] direct_page,
  input  wire        direct_skip_candidate,
  input  wire [7:0]  direct_skip_generation,
  input  wire [2:0]  direct_skip_permission,
  input  wire        allocate_queued,
  input  wire [15:0] queued_vmid,
  input  wire [1:0]  queued_plane,
  input  wire [35:0] queued_page,

  input  wire        setup_pick,
  input  wire        setup_finish,
  input  wire [1:0]  finish_fault,
  input  wire [31:0] finish_primary_base,
  input  wire        finish_level3,
  input  wire [31:0] finish_aux_base,
  input  wire [7:0]  finish_generation,
  input  wire        finish_skip,

  input  wire        request_grant,
  input  wire        response_select,
  input  wire [63:0] response_data,
  input  wire        response_error,
  output reg         waiting_response,
  output reg  [1:0]  level,
  output wire [8:0]  bypass_index,
  output wire [40:0] request_address,

  input  wire        fill_load,
  input  wire        fill_done,
  input  wire        fill_drop,
  input  wire        walk_fill_start,
  input  wire        walk_fill_done,
  input  wire        mark,
  input  wire        waiting,
  input  wire        joining,
  input  wire        answering,

  output reg         allocated,
  output reg         marked,
  output reg         need_setup,
  output reg         request_pending,
  output reg         done,
  output reg         tlb_fill,
  output reg         walk_fill,
  output wire        retire,

  output reg  [15:0] vmid,
  output reg  [1:0]  plane,
  output reg  [35:0] page,
  output reg         skip_candidate,
  output reg  [7:0]  generation,
  output reg  [1:0]  fault,
  output reg  [31:0] physical_page,
  output reg  [7:0]  attributes,
  output reg  [2:0]  primary_permission,
  output reg  [2:0]  aux_permission,
  output reg         permission_valid,
  output wire [47:0] permission_bits,
  output reg  [31:0] primary_pointer
);

  localparam FAULT_TRANSLATION = 2'd1;
  localparam HOLD_CYCLES = 3'd6;

  reg        closed;
  reg        aux;
  reg        skip;
  reg        level2_read;
  reg        tlb_loaded;
  reg        walk_filling;
  reg [2:0]  hold;
  reg [31:0] aux_pointer;
  reg [15:0] permission_high;

  assign permission_bits = {permission_high, aux_pointer};

  assign s4_match = allocated && !closed && vmid == s4_vmid && plane == s4_plane && page == s4_page;

  // descriptor addresses
  wire [8:0] leaf_index = aux ? {4'b0000, page[8:4]} : page[8:0];
  reg  [8:0] request_index;
  reg  [8:0] following_index;

  always @(*) begin
    case (level)
      2'd0: request_index = page[35:27];
      2'd1: request_index = page[26:18];
      2'd2: request_index = page[17:9];
      default: request_index = leaf_index;
    endcase
  end

  always @(*) begin
    case (level)
      2'd0: following_index = page[26:18];
      2'd1: following_index = page[17:9];
      default: following_index = leaf_index;
    endcase
  end

  assign request_address = {aux ? aux_pointer : primary_pointer, request_index};
  assign bypass_index = following_index;

  // response decode
  wire response_hit = response_select && waiting_response;
  wire table_ok = response_data[0] && response_data[1];
  wire last_level = level == 2'd3;
  wire next_table = response_hit && !response_error && table_ok && !last_level;
  wire primary_leaf = response_hit && !aux && last_level && !response_error && table_ok;
  wire walk_fault = response_hit && (response_error || (!aux && !table_ok));
  wire aux_empty = response_hit && aux && !response_error && (last_level ? !response_data[63] : !table_ok);
  wire aux_leaf = response_hit && aux && last_level && !response_error && response_data[63];
  wire walk_end = walk_fault || aux_empty || aux_leaf || (primary_leaf && skip);
  reg  [2:0] page_permission;
  integer    group_page;

  always @(*) begin
    page_permission = 3'b000;
    for (group_page = 0; group_page < 16; group_page = group_page + 1)
      if (page[3:0] == group_page[3:0])
        page_permission = page_permission | response_data[3 * group_page +: 3];
  end

  assign retire = allocated && closed && done && !request_pending && !waiting_response && !tlb_fill && !tlb_loaded && !walk_fill && !walk_filling && !waiting && !joining && !answering;

  // walk state
  always @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
      closed <= 1'b0;
      marked <= 1'b0;
      need_setup <= 1'b0;
      request_pending <= 1'b0;
      waiting_response <= 1'b0;
      done <= 1'b0;
      fault <= 2'd0;
      aux <= 1'b0;
      level <= 2'd0;
      skip <= 1'b0;
      skip_candidate <= 1'b0;
      level2_read <= 1'b0;
      permission_valid <= 1'b0;
      tlb_fill <= 1'b0;
      tlb_loaded <= 1'b0;
      walk_fill <= 1'b0;
      walk_filling <= 1'b0;
      hold <= 3'd0;
    end else begin
      // retirement has already cleared the request and fill flags
      if (allocate_direct || allocate_queued) begin
        allocated <= 1'b1;
        closed <= 1'b0;
        marked <= 1'b0;
        need_setup <= 1'b1;
        done <= 1'b0;
        fault <= 2'd0;
        aux <= 1'b0;
        level2_read <= 1'b0;
        permission_valid <= 1'b0;
        skip_candidate <= allocate_direct && direct_skip_candidate;
        hold <= 3'd0;
      end

      if (setup_pick)
        need_setup <= 1'b0;

      if (setup_finish && finish_fault != 2'd0) begin
        fault <= finish_fault;
        done <= 1'b1;
        closed <= 1'b1;
      end else if (setup_finish) begin
        level <= finish_level3 ? 2'd3 : 2'd0;
        skip <= finish_skip;
        request_pending <= 1'b1;
      end

      if (request_grant) begin
        request_pending <= 1'b0;
        waiting_response <= 1'b1;
      end

      if (next_table) begin
        level <= level + 2'd1;
        waiting_response <= 1'b0;
        request_pending <= 1'b1;
        if (!aux && level == 2'd2)
          level2_read <= 1'b1;
      end

      if (primary_leaf && !skip) begin
        aux <= 1'b1;
        level <= 2'd0;
        waiting_response <= 1'b0;
        request_pending <= 1'b1;
      end

      if (aux_leaf)
        permission_valid <= 1'b1;

      if (walk_end) begin
        waiting_response <= 1'b0;
        done <= 1'b1;
      end

      if (walk_fault) begin
        fault <= FAULT_TRANSLATION;
        closed <= 1'b1;
      end else if (walk_end) begin
        tlb_fill <= !marked;
        walk_fill <= level2_read && !marked;
      end

      if (fill_load) begin
        tlb_fill <= 1'b0;
        tlb_loaded <= 1'b1;
      end

      if (fill_done) begin
        tlb_loaded <= 1'b0;
        hold <= HOLD_CYCLES;
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
        if (hold == 3'd1)
          closed <= 1'b1;
      end

      if (fill_drop)
        tlb_loaded <= 1'b0;

      if (walk_fill_start) begin
        walk_fill <= 1'b0;
        walk_filling <= 1'b1;
      end

      if (walk_fill_done)
        walk_filling <= 1'b0;

      if (mark) begin
        marked <= 1'b1;
        closed <= 1'b1;
        tlb_fill <= 1'b0;
        walk_fill <= 1'b0;
      end

      if (retire)
        allocated <= 1'b0;
    end
  end

  // key and skip data
  always @(posedge clk) begin
    if (allocate_direct) begin
      vmid <= direct_vmid;
      plane <= direct_plane;
      page <= direct_page;
    end else if (allocate_queued) begin
      vmid <= queued_vmid;
      plane <= queued_plane;
      page <= queued_page;
    end
  end

  // generation holds the permission entry's until the context is read
  always @(posedge clk) begin
    if (allocate_direct)
      generation <= direct_skip_generation;
    else if (setup_finish)
      generation <= finish_generation;
  end

  // walk pointers
  always @(posedge clk) begin
    if (setup_finish)
      primary_pointer <= finish_primary_base;
    else if (next_table && !aux)
      primary_pointer <= response_data[43:12];
  end

  always @(posedge clk) begin
    if (setup_finish)
      aux_pointer <= finish_aux_base;
    else if (next_table && aux)
      aux_pointer <= response_data[43:12];
    else if (aux_leaf)
      aux_pointer <= response_data[31:0];
  end

  always @(posedge clk) begin
    if (aux_leaf)
      permission_high <= response_data[47:32];
  end

  // result
  always @(posedge clk) begin
    if (primary_leaf) begin
      physical_page <= response_data[43:12];
      attributes <= response_data[63:56];
      primary_permission <= response_data[4:2];
    end
  end

  always @(posedge clk) begin
    if (allocate_direct)
      aux_permission <= direct_skip_permission;
    else if (allocate_queued)
      aux_permission <= 3'b000;
    else if (aux_leaf)
      aux_permission <= page_permission;
    else if (aux_empty)
      aux_permission <= 3'b000;
  end

endmodule
