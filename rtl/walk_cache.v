module walk_cache (
  input  wire        clk,
  input  wire        reset,

  input  wire        lookup_start,
  input  wire [15:0] lookup_vmid,
  input  wire [26:0] lookup_span,
  output reg         lookup_hit,
  output reg  [7:0]  lookup_generation,
  output reg  [31:0] lookup_base,

  input  wire        fill_start,
  input  wire [15:0] fill_vmid,
  input  wire [26:0] fill_span,
  input  wire [7:0]  fill_generation,
  input  wire [31:0] fill_base,
  output wire        fill_busy,
  output reg         fill_done,

  input  wire        scan_start,
  input  wire [2:0]  scope_kind,
  input  wire [15:0] scope_vmid,
  input  wire [26:0] scope_first_span,
  input  wire [26:0] scope_last_span,
  input  wire        scan_abort,
  output reg         walk_scan_done,

  output wire        active
);

  localparam KIND_VMID  = 3'd2;
  localparam KIND_RANGE = 3'd4;
  localparam KIND_ALL   = 3'd5;

  localparam FILL_IDLE    = 2'd0;
  localparam FILL_READ    = 2'd1;
  localparam FILL_COMPARE = 2'd2;
  localparam FILL_WRITE   = 2'd3;

  reg        lookup_pending;
  reg        lookup_compare;
  reg [1:0]  fill_phase;
  reg [15:0] fill_vmid_q;
  reg [26:0] fill_span_q;
  reg [7:0]  fill_generation_q;
  reg [31:0] fill_base_q;
  reg        fill_way;
  reg        replacement;
  reg        scan_pending;
  reg        scan_active;
  reg [5:0]  scan_pair;
  reg [1:0]  scan_step;
  reg [1:0]  scan_match_even;
  reg [1:0]  scan_match_odd;

  wire [63:0] tag_read0;
  wire [63:0] tag_read1;
  wire [63:0] data_read0;
  wire [63:0] data_read1;

  // port schedule: scan, fill write, fill read, then lookups
  wire scan_read = scan_active && !scan_step[1];
  wire scan_write = scan_active && scan_step[1];
  wire fill_read = !scan_active && fill_phase == FILL_READ;
  wire fill_write = !scan_active && fill_phase == FILL_WRITE;
  wire lookup_want = lookup_start || lookup_pending;
  wire lookup_skip = lookup_want && scan_active;
  wire lookup_read = lookup_want && !scan_active && !fill_read && !fill_write;

  wire [6:0] lookup_set = lookup_span[6:0] ^ lookup_vmid[6:0];
  wire [6:0] fill_set = fill_span_q[6:0] ^ fill_vmid_q[6:0];
  wire [6:0] scan_set = {scan_pair, scan_step[0]};
  wire [6:0] address = scan_active ? scan_set : (fill_read || fill_write) ? fill_set : lookup_set;

  wire [1:0] scan_clear = scan_step[0] ? scan_match_odd : scan_match_even;
  wire       fill_way0 = fill_write && !fill_way;
  wire       fill_way1 = fill_write && fill_way;
  wire       tag_write = fill_write || scan_write;
  wire [63:0] tag_word = fill_write ? {12'd0, fill_generation_q, fill_span_q, fill_vmid_q, 1'b1} : 64'd0;
  wire [63:0] data_word = {32'd0, fill_base_q};

  wire tag_enable0 = lookup_read || fill_read || scan_read || fill_way0 || (scan_write && scan_clear[0]);
  wire tag_enable1 = lookup_read || fill_read || scan_read || fill_way1 || (scan_write && scan_clear[1]);

  sram_128x64 walk_tag_way0 (
    .clk          (clk),
    .chip_enable  (tag_enable0),
    .write_enable (tag_write),
    .address      (address),
    .write_data   (tag_word),
    .read_data    (tag_read0)
  );

  sram_128x64 walk_tag_way1 (
    .clk          (clk),
    .chip_enable  (tag_enable1),
    .write_enable (tag_write),
    .address      (address),
    .write_data   (tag_word),
    .read_data    (tag_read1)
  );

  sram_128x64 walk_data_way0 (
    .clk          (clk),
    .chip_enable  (lookup_read || fill_way0),
    .write_enable (fill_write),
    .address      (address),
    .write_data   (data_word),
    .read_data    (data_read0)
  );

  sram_128x64 walk_data_way1 (
    .clk          (clk),
    .chip_enable  (lookup_read || fill_way1),
    .write_enable (fill_write),
    .address      (address),
    .write_data   (data_word),
    .read_data    (data_read1)
  );

  // tag fields
  wire        valid0 = tag_read0[0];
  wire        valid1 = tag_read1[0];
  wire [15:0] vmid0 = tag_read0[16:1];
  wire [15:0] vmid1 = tag_read1[16:1];
  wire [26:0] span0 = tag_read0[43:17];
  wire [26:0] span1 = tag_read1[43:17];

  // lookup
  wire lookup_hit0 = valid0 && vmid0 == lookup_vmid && span0 == lookup_span;
  wire lookup_hit1 = valid1 && vmid1 == lookup_vmid && span1 == lookup_span;

  always @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
      lookup_compare <= 1'b0;
      lookup_hit <= 1'b0;
    end else begin
      lookup_pending <= lookup_want && !lookup_read && !lookup_skip;
      lookup_compare <= lookup_read;
      if (lookup_compare)
        lookup_hit <= lookup_hit0 || lookup_hit1;
      else if (lookup_skip)
        lookup_hit <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (lookup_compare) begin
      lookup_generation <= ({8{lookup_hit0}} & tag_read0[51:44]) | ({8{lookup_hit1}} & tag_read1[51:44]);
      lookup_base <= ({32{lookup_hit0}} & data_read0[31:0]) | ({32{lookup_hit1}} & data_read1[31:0]);
    end
  end

  // fill: read the set, keep a matching way, else the lowest invalid one, else the counter's
  wire fill_match0 = valid0 && vmid0 == fill_vmid_q && span0 == fill_span_q;
  wire fill_match1 = valid1 && vmid1 == fill_vmid_q && span1 == fill_span_q;
  wire fill_choice = fill_match0 ? 1'b0 : fill_match1 ? 1'b1 : !valid0 ? 1'b0 : !valid1 ? 1'b1 : replacement;

  assign fill_busy = fill_phase != FILL_IDLE;

  always @(posedge clk) begin
    if (reset) begin
      fill_phase <= FILL_IDLE;
      fill_done <= 1'b0;
      replacement <= 1'b0;
    end else begin
      replacement <= !replacement;
      fill_done <= fill_write;
      if (fill_start)
        fill_phase <= FILL_READ;
      else if (fill_read)
        fill_phase <= FILL_COMPARE;
      else if (fill_phase == FILL_COMPARE)
        fill_phase <= FILL_WRITE;
      else if (fill_write)
        fill_phase <= FILL_IDLE;
    end
  end

  always @(posedge clk) begin
    if (fill_start) begin
      fill_vmid_q <= fill_vmid;
      fill_span_q <= fill_span;
      fill_generation_q <= fill_generation;
      fill_base_q <= fill_base;
    end
  end

  always @(posedge clk) begin
    if (fill_phase == FILL_COMPARE)
      fill_way <= fill_choice;
  end

  // scan: read two sets, then write back the cleared tags of both
  wire span_in_range0 = span0 >= scope_first_span && span0 <= scope_last_span;
  wire span_in_range1 = span1 >= scope_first_span && span1 <= scope_last_span;
  reg  [1:0] in_scope;

  always @(*) begin
    case (scope_kind)
      KIND_VMID:  in_scope = {valid1 && vmid1 == scope_vmid, valid0 && vmid0 == scope_vmid};
      KIND_RANGE: in_scope = {valid1 && vmid1 == scope_vmid && span_in_range1, valid0 && vmid0 == scope_vmid && span_in_range0};
      KIND_ALL:   in_scope = {valid1, valid0};
      default:    in_scope = 2'b00;
    endcase
  end

  // a fill between its read and its write finishes before the scan starts
  wire scan_begin = (scan_start || scan_pending) && !fill_busy && !fill_start && !scan_abort;
  wire scan_last = scan_active && scan_pair == 6'd63 && scan_step == 2'd3;

  always @(posedge clk) begin
    if (reset) begin
      scan_pending <= 1'b0;
      scan_active <= 1'b0;
      walk_scan_done <= 1'b0;
    end else begin
      scan_pending <= (scan_start || scan_pending) && !scan_begin && !scan_abort;
      walk_scan_done <= scan_last || (scan_abort && (scan_active || scan_pending));
      if (scan_begin)
        scan_active <= 1'b1;
      else if (scan_last || scan_abort)
        scan_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (scan_begin) begin
      scan_pair <= 6'd0;
      scan_step <= 2'd0;
    end else if (scan_active) begin
      scan_step <= scan_step + 2'd1;
      if (scan_step == 2'd3)
        scan_pair <= scan_pair + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (scan_active && scan_step == 2'd1)
      scan_match_even <= in_scope;
    if (scan_active && scan_step == 2'd2)
      scan_match_odd <= in_scope;
  end

  assign active = lookup_pending || lookup_compare || fill_busy || fill_done || scan_pending || scan_active || walk_scan_done;

endmodule
