module maintenance (
  input  wire       clk,
  input  wire       reset,
  input  wire       scan_en,
  input  wire       command_take,
  input  wire       command_start,
  input  wire       command_abort,
  input  wire [2:0] command_opcode,
  output wire       command_idle,
  output reg        command_done,
  output wire       command_clk,
  output reg        commit_valid,
  input  wire       commit_done,
  output reg        scan_start,
  output reg  [2:0] scope_kind,
  output reg        scan_abort,
  output reg        mark_trackers,
  output reg        drain_snapshot,
  input  wire       array_scan_done,
  input  wire       walk_scan_done,
  input  wire       marked_busy,
  input  wire [3:0] drain_busy,
  output reg        core_clearing
);

  localparam IDLE   = 3'd0;
  localparam CLEAR  = 3'd1;
  localparam COMMIT = 3'd2;
  localparam SCAN   = 3'd3;
  localparam MARK   = 3'd4;
  localparam DRAIN  = 3'd5;
  localparam ABORT  = 3'd6;

  localparam OPCODE_COMMIT = 3'd1;
  localparam OPCODE_ALL    = 3'd5;

  // marked_busy and drain_busy are sampled from the third cycle after their pulse
  localparam SETTLE_CYCLES = 2'd3;

  reg [2:0] state;
  reg       array_seen;
  reg       walk_seen;
  reg [1:0] settle;

  wire array_finished = array_seen || array_scan_done;
  wire walk_finished = walk_seen || walk_scan_done;
  wire scans_finished = array_finished && walk_finished;
  wire scan_running = state == SCAN || state == ABORT;

  assign command_idle = state == IDLE;

  // clock gate
  wire enable = reset || !command_idle || command_take || command_start || command_done || scan_abort;

  clock_gate maintenance_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // scan completion
  always @(posedge command_clk) begin
    if (reset || !scan_running) begin
      array_seen <= 1'b0;
      walk_seen <= 1'b0;
    end else begin
      array_seen <= array_finished;
      walk_seen <= walk_finished;
    end
  end

  // command sequence
  always @(posedge command_clk) begin
    if (reset) begin
      state <= CLEAR;
      core_clearing <= 1'b1;
      scope_kind <= OPCODE_ALL;
      commit_valid <= 1'b0;
      scan_start <= 1'b0;
      scan_abort <= 1'b0;
      mark_trackers <= 1'b0;
      drain_snapshot <= 1'b0;
      command_done <= 1'b0;
      settle <= 2'd0;
    end else begin
      scan_start <= 1'b0;
      scan_abort <= 1'b0;
      mark_trackers <= 1'b0;
      drain_snapshot <= 1'b0;
      command_done <= 1'b0;

      case (state)
        CLEAR: begin
          scan_start <= 1'b1;
          scope_kind <= OPCODE_ALL;
          state <= SCAN;
        end

        IDLE: begin
          if (command_start && command_opcode == OPCODE_COMMIT) begin
            commit_valid <= 1'b1;
            state <= COMMIT;
          end else if (command_start) begin
            scan_start <= 1'b1;
            scope_kind <= command_opcode;
            state <= SCAN;
          end
        end

        COMMIT: begin
          if (commit_done || command_abort) begin
            commit_valid <= 1'b0;
            command_done <= !command_abort;
            state <= IDLE;
          end
        end

        SCAN: begin
          if (scans_finished && command_abort) begin
            scan_abort <= 1'b1;
            state <= IDLE;
          end else if (scans_finished && core_clearing) begin
            core_clearing <= 1'b0;
            state <= IDLE;
          end else if (scans_finished) begin
            mark_trackers <= 1'b1;
            settle <= SETTLE_CYCLES;
            state <= MARK;
          end else if (command_abort) begin
            scan_abort <= 1'b1;
            state <= ABORT;
          end
        end

        MARK: begin
          if (command_abort) begin
            state <= IDLE;
          end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (!marked_busy) begin
            drain_snapshot <= 1'b1;
            settle <= SETTLE_CYCLES;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (command_abort) begin
            state <= IDLE;
          end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (drain_busy == 4'd0) begin
            command_done <= 1'b1;
            state <= IDLE;
          end
        end

        ABORT: begin
          if (scans_finished)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
