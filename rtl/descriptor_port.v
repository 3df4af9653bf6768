module descriptor_port #(
  parameter TRACKERS = 16
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   core_clearing,

  input  wire [TRACKERS-1:0]    pending,
  input  wire [41*TRACKERS-1:0] pending_address,
  output wire [TRACKERS-1:0]    grant,
  input  wire                   bypass_request,
  input  wire [40:0]            bypass_address,
  input  wire [4:0]             bypass_id,
  output wire                   bypass_grant,

  output reg                    desc_req_valid,
  input  wire                   desc_req_ready,
  output reg  [40:0]            desc_req_addr,
  output reg  [4:0]             desc_req_id,
  input  wire                   desc_rsp_valid,
  output reg                    desc_rsp_ready,
  input  wire [63:0]            desc_rsp_data,
  input  wire [4:0]             desc_rsp_id,
  input  wire                   desc_rsp_error,

  output reg                    response_valid,
  output reg  [4:0]             response_id,
  output reg  [63:0]            response_data,
  output reg                    response_error
);

  reg        stage_valid;
  reg [40:0] stage_addr;
  reg [4:0]  stage_id;

  // round robin over trackers, or the tracker answered last cycle when nobody waits
  wire                arbitrate = !stage_valid && |pending;
  wire [TRACKERS-1:0] arbiter_grant;
  wire [4:0]          grant_id;
  reg  [40:0]         grant_address;

  round_robin #(.WIDTH(TRACKERS)) arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (pending),
    .advance (arbitrate),
    .grant   (arbiter_grant)
  );

  one_hot_index #(.WIDTH(TRACKERS), .INDEX_BITS(5)) grant_encode (
    .one_hot (arbiter_grant),
    .index   (grant_id)
  );

  integer tracker;

  always @(*) begin
    grant_address = 41'd0;
    for (tracker = 0; tracker < TRACKERS; tracker = tracker + 1)
      grant_address = grant_address | ({41{arbiter_grant[tracker]}} & pending_address[41 * tracker +: 41]);
  end

  assign grant = arbitrate ? arbiter_grant : {TRACKERS{1'b0}};
  assign bypass_grant = bypass_request && !stage_valid && !(|pending);

  wire        next_valid = arbitrate || bypass_grant;
  wire [40:0] next_addr = bypass_grant ? bypass_address : grant_address;
  wire [4:0]  next_id = bypass_grant ? bypass_id : grant_id;

  // desc_req_ready only steers the port and stage registers
  wire port_free = !desc_req_valid || desc_req_ready;

  always @(posedge clk) begin
    if (reset) begin
      desc_req_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else if (port_free) begin
      desc_req_valid <= stage_valid || next_valid;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid || next_valid;
    end
  end

  always @(posedge clk) begin
    if (port_free && stage_valid) begin
      desc_req_addr <= stage_addr;
      desc_req_id <= stage_id;
    end else if (port_free) begin
      desc_req_addr <= next_addr;
      desc_req_id <= next_id;
    end
  end

  always @(posedge clk) begin
    if (!stage_valid) begin
      stage_addr <= next_addr;
      stage_id <= next_id;
    end
  end

  // response capture
  always @(posedge clk) begin
    if (reset) begin
      desc_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      desc_rsp_ready <= !core_clearing;
      response_valid <= desc_rsp_valid && desc_rsp_ready;
    end
  end

  always @(posedge clk) begin
    response_id <= desc_rsp_id;
    response_data <= desc_rsp_data;
    response_error <= desc_rsp_error;
  end

endmodule
