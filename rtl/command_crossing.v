module command_crossing (
  input  wire         hclk,
  input  wire         ahb_hresetn,
  input  wire         command_issue,
  input  wire [2:0]   request_opcode,
  input  wire [15:0]  request_vmid,
  input  wire [1:0]   request_plane,
  input  wire [5:0]   request_slot,
  input  wire [35:0]  request_first,
  input  wire [35:0]  request_last,
  input  wire [255:0] request_word,
  output wire         command_busy,
  output wire         command_failed,
  output wire         core_unavailable,
  input  wire         clk,
  input  wire         reset,
  input  wire         command_clk,
  input  wire         core_clearing,
  input  wire         command_idle,
  input  wire         command_done,
  output wire         command_take,
  output reg          command_start,
  output reg          command_abort,
  output reg  [2:0]   command_opcode,
  output reg  [15:0]  command_vmid,
  output reg  [1:0]   command_plane,
  output reg  [5:0]   command_slot,
  output reg  [35:0]  command_first,
  output reg  [35:0]  command_last,
  output reg  [255:0] command_word
);

  reg  waiting;
  reg  request;
  reg  [1:0] reset_hold;
  reg  settling;
  reg  settle_count;
  reg  acknowledge;
  reg  running;
  wire request_seen;
  wire acknowledge_seen;

  // hclk side
  wire complete = request && acknowledge_seen;

  // The clk side can still raise the acknowledge of a command abandoned by a fabric reset
  // while the acknowledge synchronizer shows it low, so no request rises before the fourth
  // hclk edge after the reset.
  wire request_allowed = reset_hold == 2'd3;

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      reset_hold <= 2'd0;
    else if (!request_allowed)
      reset_hold <= reset_hold + 2'd1;
  end

  // A new request is raised only once the previous acknowledge has fallen, so that an
  // acknowledge left over from before a fabric reset is never taken for the new command.
  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (command_issue) begin
      waiting <= 1'b1;
      request <= !acknowledge_seen && request_allowed;
    end else if (complete || (waiting && core_unavailable)) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (waiting && !acknowledge_seen && request_allowed) begin
      request <= 1'b1;
    end
  end

  assign command_busy = waiting;
  assign command_failed = waiting && core_unavailable && !complete;

  sync_cell acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_cell clearing_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (core_clearing),
    .data_out (core_unavailable)
  );

  // clk side
  sync_cell request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign command_take = request_seen && !running && !acknowledge && command_idle;

  // A fabric reset can clear the payload while the synchronized request still shows high,
  // so the copy is used only if the request is still seen in the two cycles after it.
  wire confirm = settling && settle_count && request_seen;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      settling <= 1'b0;
      settle_count <= 1'b0;
      acknowledge <= 1'b0;
      command_start <= 1'b0;
      command_abort <= 1'b0;
    end else begin
      command_start <= confirm;
      command_abort <= running && !settling && !request_seen;

      if (command_take) begin
        running <= 1'b1;
        settling <= 1'b1;
        settle_count <= 1'b0;
      end else if (settling && !request_seen) begin
        running <= 1'b0;
        settling <= 1'b0;
      end else if (settling) begin
        settle_count <= 1'b1;
        settling <= !settle_count;
      end else if (!request_seen || command_done) begin
        running <= 1'b0;
      end

      if (running && request_seen && command_done)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

  // payload copy
  always @(posedge command_clk) begin
    if (command_take) begin
      command_opcode <= request_opcode;
      command_vmid <= request_vmid;
      command_plane <= request_plane;
      command_slot <= request_slot;
      command_first <= request_first;
      command_last <= request_last;
      command_word <= request_word;
    end
  end

endmodule
