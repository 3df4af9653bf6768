module miss_table #(
  parameter TRACKERS = 16
) (
  input  wire                clk,
  input  wire                reset,

  input  wire [15:0]         s4_vmid,
  input  wire [1:0]          s4_plane,
  input  wire [35:0]         s4_page,
  output wire                s4_leader_hit,
  output wire [5:0]          s4_leader,
  output wire [2*TRACKERS-1:0] s4_leader_select,

  input  wire [2*TRACKERS-1:0] resolve_select,
  output wire                resolve_assigned,
  output wire [4:0]          resolve_tracker,
  output wire                resolve_candidate,

  input  wire                write_valid,
  input  wire [1:0]          write_core,
  input  wire [3:0]          write_id,
  input  wire [1:0]          write_access,
  input  wire [15:0]         write_vmid,
  input  wire [1:0]          write_plane,
  input  wire [35:0]         write_page,
  input  wire                write_assigned,
  input  wire                write_leader,
  input  wire [5:0]          write_link,
  output wire [5:0]          write_index,

  output wire                candidate_valid,
  output reg  [15:0]         candidate_vmid,
  output reg  [1:0]          candidate_plane,
  output reg  [35:0]         candidate_page,
  input  wire                allocate,
  input  wire [4:0]          allocate_tracker,

  input  wire [TRACKERS-1:0] tracker_done,
  output reg  [TRACKERS-1:0] tracker_waiting,

  output reg                 pick_valid,
  output reg  [1:0]          pick_core,
  output reg  [3:0]          pick_id,
  output reg  [1:0]          pick_access,
  output reg  [4:0]          pick_tracker,
  output reg  [5:0]          free_count
);

  localparam ENTRIES = 2 * TRACKERS;

  reg  [ENTRIES-1:0]    valid;
  reg  [ENTRIES-1:0]    answerable;
  reg                   candidate_held;
  reg  [5:0]            candidate_index;
  reg  [ENTRIES-1:0]    candidate_select;
  wire [ENTRIES-1:0]    assigned;
  wire [ENTRIES-1:0]    leader;
  wire [6*ENTRIES-1:0]  link;
  wire [16*ENTRIES-1:0] vmid;
  wire [2*ENTRIES-1:0]  plane;
  wire [36*ENTRIES-1:0] page;
  wire [8*ENTRIES-1:0]  requester;

  wire [ENTRIES-1:0] leader_match;
  wire [ENTRIES-1:0] group;
  wire [ENTRIES-1:0] ready;
  wire [ENTRIES-1:0] waiting_leader = valid & ~assigned & leader;
  wire [ENTRIES-1:0] answer_grant;
  wire [ENTRIES-1:0] free_below;
  reg  [ENTRIES-1:0] free_first;
  reg  [5:0]         free_index;
  wire               write_taken = write_valid && |free_first;
  wire               answer_taken = |answerable;
  wire [5:0]         entry_link = write_leader ? write_index : write_link;
  wire [TRACKERS*ENTRIES-1:0] owner;

  // entries
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : slot
      reg        entry_assigned;
      reg        entry_leader;
      reg [5:0]  entry_link_q;
      reg [15:0] entry_vmid;
      reg [1:0]  entry_plane;
      reg [35:0] entry_page;
      reg [7:0]  entry_requester;

      wire load = write_taken && free_first[entry];

      always @(posedge clk) begin
        if (load) begin
          entry_assigned <= write_assigned;
          entry_leader <= write_leader;
          entry_link_q <= entry_link;
        end else if (allocate && group[entry]) begin
          entry_assigned <= 1'b1;
          entry_leader <= 1'b0;
          entry_link_q <= {1'b0, allocate_tracker};
        end
      end

      always @(posedge clk) begin
        if (load) begin
          entry_vmid <= write_vmid;
          entry_plane <= write_plane;
          entry_page <= write_page;
          entry_requester <= {write_access, write_id, write_core};
        end
      end

      assign assigned[entry] = entry_assigned;
      assign leader[entry] = entry_leader;
      assign link[6 * entry +: 6] = entry_link_q;
      assign vmid[16 * entry +: 16] = entry_vmid;
      assign plane[2 * entry +: 2] = entry_plane;
      assign page[36 * entry +: 36] = entry_page;
      assign requester[8 * entry +: 8] = entry_requester;

      // tracker that owns a waiting request, one-hot
      genvar tracker;
      for (tracker = 0; tracker < TRACKERS; tracker = tracker + 1) begin : decode
        assign owner[ENTRIES * tracker + entry] = valid[entry] && entry_assigned && entry_link_q[4:0] == tracker;
      end

      assign leader_match[entry] = waiting_leader[entry] && entry_vmid == s4_vmid && entry_plane == s4_plane && entry_page == s4_page;
      assign group[entry] = valid[entry] && !entry_assigned && entry_link_q == candidate_index;
    end
  endgenerate

  // requests waiting per tracker, and those whose tracker is done
  integer position;
  reg [ENTRIES-1:0] owner_done;

  always @(*) begin
    owner_done = {ENTRIES{1'b0}};
    for (position = 0; position < TRACKERS; position = position + 1) begin
      tracker_waiting[position] = |owner[ENTRIES * position +: ENTRIES];
      owner_done = owner_done | (owner[ENTRIES * position +: ENTRIES] & {ENTRIES{tracker_done[position]}});
    end
  end

  assign ready = owner_done & ~answer_grant;

  // leader match at S4
  assign s4_leader_hit = |leader_match;
  assign s4_leader_select = leader_match;

  one_hot_index #(.WIDTH(ENTRIES), .INDEX_BITS(6)) leader_encode (
    .one_hot (leader_match),
    .index   (s4_leader)
  );

  // leader state for the S5 join
  reg       resolve_assigned_q;
  reg [4:0] resolve_tracker_q;

  always @(*) begin
    resolve_assigned_q = 1'b0;
    resolve_tracker_q = 5'd0;
    for (position = 0; position < ENTRIES; position = position + 1) begin
      resolve_assigned_q = resolve_assigned_q | (resolve_select[position] & assigned[position]);
      resolve_tracker_q = resolve_tracker_q | ({5{resolve_select[position]}} & link[6 * position +: 5]);
    end
  end

  assign resolve_assigned = resolve_assigned_q;
  assign resolve_tracker = resolve_tracker_q;
  assign resolve_candidate = |(resolve_select & candidate_select);

  // free entry for the next write, kept in a register and replaced once used. An
  // entry freed by an answer is offered a cycle later, which the credit taken at S1
  // already allows for.
  wire [ENTRIES-1:0] written = write_taken ? free_first : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] valid_next = (valid & ~answer_grant) | written;
  wire [ENTRIES-1:0] other_free = ~valid & ~free_first;
  wire [ENTRIES-1:0] other_first = other_free & ~free_below;
  wire [5:0]         other_index;
  wire               free_replace = write_valid || !(|free_first);
  wire [ENTRIES-1:0] free_next = free_replace ? other_first : free_first;
  wire [5:0]         free_next_index = free_replace ? other_index : free_index;

  prefix_or #(.WIDTH(ENTRIES)) free_scan (
    .bits  (other_free),
    .below (free_below)
  );

  one_hot_index #(.WIDTH(ENTRIES), .INDEX_BITS(6)) free_encode (
    .one_hot (other_first),
    .index   (other_index)
  );

  always @(posedge clk) begin
    if (reset) begin
      free_first <= {{ENTRIES-1{1'b0}}, 1'b1};
      free_index <= 6'd0;
    end else begin
      free_first <= free_next;
      free_index <= free_next_index;
    end
  end

  assign write_index = free_index;

  // candidate leader for the next free tracker, held until it is taken and picked again a cycle later
  wire [ENTRIES-1:0] candidate_grant;
  wire [5:0]         candidate_next;
  wire               candidate_load = !candidate_held;

  round_robin #(.WIDTH(ENTRIES)) candidate_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (waiting_leader),
    .advance (candidate_load),
    .grant   (candidate_grant)
  );

  one_hot_index #(.WIDTH(ENTRIES), .INDEX_BITS(6)) candidate_encode (
    .one_hot (candidate_grant),
    .index   (candidate_next)
  );

  assign candidate_valid = candidate_held && |(waiting_leader & candidate_select);

  always @(posedge clk) begin
    if (reset || allocate)
      candidate_held <= 1'b0;
    else if (candidate_load)
      candidate_held <= |waiting_leader;
  end

  always @(posedge clk) begin
    if (candidate_load) begin
      candidate_index <= candidate_next;
      candidate_select <= candidate_grant;
    end
  end

  always @(*) begin
    candidate_vmid = 16'd0;
    candidate_plane = 2'd0;
    candidate_page = 36'd0;
    for (position = 0; position < ENTRIES; position = position + 1) begin
      candidate_vmid = candidate_vmid | ({16{candidate_select[position]}} & vmid[16 * position +: 16]);
      candidate_plane = candidate_plane | ({2{candidate_select[position]}} & plane[2 * position +: 2]);
      candidate_page = candidate_page | ({36{candidate_select[position]}} & page[36 * position +: 36]);
    end
  end

  // answer pick

  round_robin #(.WIDTH(ENTRIES)) answer_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (answerable),
    .advance (answer_taken),
    .grant   (answer_grant)
  );

  always @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      answerable <= {ENTRIES{1'b0}};
    end else begin
      pick_valid <= answer_taken;
      answerable <= ready;
    end
  end

  reg [7:0] answer_requester;
  reg [4:0] answer_tracker;

  always @(*) begin
    answer_requester = 8'd0;
    answer_tracker = 5'd0;
    for (position = 0; position < ENTRIES; position = position + 1) begin
      answer_requester = answer_requester | ({8{answer_grant[position]}} & requester[8 * position +: 8]);
      answer_tracker = answer_tracker | ({5{answer_grant[position]}} & link[6 * position +: 5]);
    end
  end

  always @(posedge clk) begin
    {pick_access, pick_id, pick_core} <= answer_requester;
    pick_tracker <= answer_tracker;
  end

  // occupancy
  always @(posedge clk) begin
    if (reset) begin
      valid <= {ENTRIES{1'b0}};
      free_count <= ENTRIES[5:0];
    end else begin
      valid <= valid_next;
      free_count <= free_count - {5'd0, write_taken} + {5'd0, answer_taken};
    end
  end

endmodule
