module delphinium_mmu #(
  parameter WALK_TRACKERS = 12
) (
  input  wire         clk,
  input  wire         hclk,
  input  wire         rst_n,
  input  wire         ahb_hresetn,

  input  wire         core0_req_valid,
  output wire         core0_req_ready,
  input  wire [3:0]   core0_req_id,
  input  wire [35:0]  core0_req_ipa,
  input  wire [15:0]  core0_req_vmid,
  input  wire [1:0]   core0_req_plane,
  input  wire [1:0]   core0_req_access,
  output wire         core0_rsp_valid,
  input  wire         core0_rsp_ready,
  output wire [3:0]   core0_rsp_id,
  output wire [31:0]  core0_rsp_pa,
  output wire [7:0]   core0_rsp_attr,
  output wire [2:0]   core0_rsp_perm,
  output wire [1:0]   core0_rsp_fault,

  input  wire         core1_req_valid,
  output wire         core1_req_ready,
  input  wire [3:0]   core1_req_id,
  input  wire [35:0]  core1_req_ipa,
  input  wire [15:0]  core1_req_vmid,
  input  wire [1:0]   core1_req_plane,
  input  wire [1:0]   core1_req_access,
  output wire         core1_rsp_valid,
  input  wire         core1_rsp_ready,
  output wire [3:0]   core1_rsp_id,
  output wire [31:0]  core1_rsp_pa,
  output wire [7:0]   core1_rsp_attr,
  output wire [2:0]   core1_rsp_perm,
  output wire [1:0]   core1_rsp_fault,

  input  wire         core2_req_valid,
  output wire         core2_req_ready,
  input  wire [3:0]   core2_req_id,
  input  wire [35:0]  core2_req_ipa,
  input  wire [15:0]  core2_req_vmid,
  input  wire [1:0]   core2_req_plane,
  input  wire [1:0]   core2_req_access,
  output wire         core2_rsp_valid,
  input  wire         core2_rsp_ready,
  output wire [3:0]   core2_rsp_id,
  output wire [31:0]  core2_rsp_pa,
  output wire [7:0]   core2_rsp_attr,
  output wire [2:0]   core2_rsp_perm,
  output wire [1:0]   core2_rsp_fault,

  input  wire         core3_req_valid,
  output wire         core3_req_ready,
  input  wire [3:0]   core3_req_id,
  input  wire [35:0]  core3_req_ipa,
  input  wire [15:0]  core3_req_vmid,
  input  wire [1:0]   core3_req_plane,
  input  wire [1:0]   core3_req_access,
  output wire         core3_rsp_valid,
  input  wire         core3_rsp_ready,
  output wire [3:0]   core3_rsp_id,
  output wire [31:0]  core3_rsp_pa,
  output wire [7:0]   core3_rsp_attr,
  output wire [2:0]   core3_rsp_perm,
  output wire [1:0]   core3_rsp_fault,

  output wire         desc_req_valid,
  input  wire         desc_req_ready,
  output wire [40:0]  desc_req_addr,
  output wire [4:0]   desc_req_id,
  input  wire         desc_rsp_valid,
  output wire         desc_rsp_ready,
  input  wire [63:0]  desc_rsp_data,
  input  wire [4:0]   desc_rsp_id,
  input  wire         desc_rsp_error,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  input  wire         scan_en,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out
);

  // core-domain reset
  wire reset_n;
  wire reset = !reset_n;

  reset_sync core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  // chains are stitched by scan insertion
  assign scan_out = 24'd0;

  // lookup to walker
  wire         s4_valid;
  wire [15:0]  s4_vmid;
  wire [1:0]   s4_plane;
  wire [35:0]  s4_page;
  wire         s5_miss;
  wire [1:0]   s5_core;
  wire [3:0]   s5_id;
  wire [1:0]   s5_access;
  wire [15:0]  s5_vmid;
  wire [1:0]   s5_plane;
  wire [35:0]  s5_page;
  wire         s5_perm_hit;
  wire [55:0]  s5_perm_entry;
  wire         fill_ready;
  wire         fill_done;

  // walker to lookup and response queues
  wire [5:0]   miss_table_free;
  wire         fill_valid;
  wire [15:0]  fill_vmid;
  wire [1:0]   fill_plane;
  wire [35:0]  fill_page;
  wire [50:0]  fill_tlb_data;
  wire         fill_perm_valid;
  wire [55:0]  fill_perm_data;
  wire         answer_valid;
  wire [1:0]   answer_core;
  wire [3:0]   answer_id;
  wire [31:0]  answer_pa;
  wire [7:0]   answer_attr;
  wire [2:0]   answer_perm;
  wire [1:0]   answer_fault;

  // maintenance to arrays and walker, and replies
  wire         scan_start;
  wire [2:0]   scope_kind;
  wire [15:0]  scope_vmid;
  wire [1:0]   scope_plane;
  wire [35:0]  scope_first;
  wire [35:0]  scope_last;
  wire         scan_abort;
  wire         mark_trackers;
  wire         drain_snapshot;
  wire         array_scan_done;
  wire         walk_scan_done;
  wire         marked_busy;
  wire [3:0]   drain_busy;
  wire         core_clearing;

  // realm contexts
  wire         context_request;
  wire [15:0]  context_vmid;
  wire         context_grant;
  wire         context_valid;
  wire         context_found;
  wire [255:0] context_word;
  wire         commit_valid;
  wire [5:0]   commit_slot;
  wire [255:0] commit_word;
  wire         commit_done;

  // command path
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
  wire         command_idle;
  wire         command_done;
  wire         command_take;
  wire         command_start;
  wire         command_abort;
  wire [2:0]   command_opcode;

  lookup_pipeline lookup_pipeline (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .core_clearing    (core_clearing),
    .core0_req_valid  (core0_req_valid),
    .core0_req_ready  (core0_req_ready),
    .core0_req_id     (core0_req_id),
    .core0_req_ipa    (core0_req_ipa),
    .core0_req_vmid   (core0_req_vmid),
    .core0_req_plane  (core0_req_plane),
    .core0_req_access (core0_req_access),
    .core0_rsp_valid  (core0_rsp_valid),
    .core0_rsp_ready  (core0_rsp_ready),
    .core0_rsp_id     (core0_rsp_id),
    .core0_rsp_pa     (core0_rsp_pa),
    .core0_rsp_attr   (core0_rsp_attr),
    .core0_rsp_perm   (core0_rsp_perm),
    .core0_rsp_fault  (core0_rsp_fault),
    .core1_req_valid  (core1_req_valid),
    .core1_req_ready  (core1_req_ready),
    .core1_req_id     (core1_req_id),
    .core1_req_ipa    (core1_req_ipa),
    .core1_req_vmid   (core1_req_vmid),
    .core1_req_plane  (core1_req_plane),
    .core1_req_access (core1_req_access),
    .core1_rsp_valid  (core1_rsp_valid),
    .core1_rsp_ready  (core1_rsp_ready),
    .core1_rsp_id     (core1_rsp_id),
    .core1_rsp_pa     (core1_rsp_pa),
    .core1_rsp_attr   (core1_rsp_attr),
    .core1_rsp_perm   (core1_rsp_perm),
    .core1_rsp_fault  (core1_rsp_fault),
    .core2_req_valid  (core2_req_valid),
    .core2_req_ready  (core2_req_ready),
    .core2_req_id     (core2_req_id),
    .core2_req_ipa    (core2_req_ipa),
    .core2_req_vmid   (core2_req_vmid),
    .core2_req_plane  (core2_req_plane),
    .core2_req_access (core2_req_access),
    .core2_rsp_valid  (core2_rsp_valid),
    .core2_rsp_ready  (core2_rsp_ready),
    .core2_rsp_id     (core2_rsp_id),
    .core2_rsp_pa     (core2_rsp_pa),
    .core2_rsp_attr   (core2_rsp_attr),
    .core2_rsp_perm   (core2_rsp_perm),
    .core2_rsp_fault  (core2_rsp_fault),
    .core3_req_valid  (core3_req_valid),
    .core3_req_ready  (core3_req_ready),
    .core3_req_id     (core3_req_id),
    .core3_req_ipa    (core3_req_ipa),
    .core3_req_vmid   (core3_req_vmid),
    .core3_req_plane  (core3_req_plane),
    .core3_req_access (core3_req_access),
    .core3_rsp_valid  (core3_rsp_valid),
    .core3_rsp_ready  (core3_rsp_ready),
    .core3_rsp_id     (core3_rsp_id),
    .core3_rsp_pa     (core3_rsp_pa),
    .core3_rsp_attr   (core3_rsp_attr),
    .core3_rsp_perm   (core3_rsp_perm),
    .core3_rsp_fault  (core3_rsp_fault),
    .s4_valid         (s4_valid),
    .s4_vmid          (s4_vmid),
    .s4_plane         (s4_plane),
    .s4_page          (s4_page),
    .s5_miss          (s5_miss),
    .s5_core          (s5_core),
    .s5_id            (s5_id),
    .s5_access        (s5_access),
    .s5_vmid          (s5_vmid),
    .s5_plane         (s5_plane),
    .s5_page          (s5_page),
    .s5_perm_hit      (s5_perm_hit),
    .s5_perm_entry    (s5_perm_entry),
    .miss_table_free  (miss_table_free),
    .fill_valid       (fill_valid),
    .fill_vmid        (fill_vmid),
    .fill_plane       (fill_plane),
    .fill_page        (fill_page),
    .fill_tlb_data    (fill_tlb_data),
    .fill_perm_valid  (fill_perm_valid),
    .fill_perm_data   (fill_perm_data),
    .fill_ready       (fill_ready),
    .fill_done        (fill_done),
    .answer_valid     (answer_valid),
    .answer_core      (answer_core),
    .answer_id        (answer_id),
    .answer_pa        (answer_pa),
    .answer_attr      (answer_attr),
    .answer_perm      (answer_perm),
    .answer_fault     (answer_fault),
    .scan_start       (scan_start),
    .scope_kind       (scope_kind),
    .scope_vmid       (scope_vmid),
    .scope_plane      (scope_plane),
    .scope_first      (scope_first),
    .scope_last       (scope_last),
    .scan_abort       (scan_abort),
    .mark_trackers    (mark_trackers),
    .array_scan_done  (array_scan_done),
    .drain_snapshot   (drain_snapshot),
    .drain_busy       (drain_busy)
  );

  walker #(
    .WALK_TRACKERS (WALK_TRACKERS)
  ) walker (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .core_clearing   (core_clearing),
    .s4_valid        (s4_valid),
    .s4_vmid         (s4_vmid),
    .s4_plane        (s4_plane),
    .s4_page         (s4_page),
    .s5_miss         (s5_miss),
    .s5_core         (s5_core),
    .s5_id           (s5_id),
    .s5_access       (s5_access),
    .s5_vmid         (s5_vmid),
    .s5_plane        (s5_plane),
    .s5_page         (s5_page),
    .s5_perm_hit     (s5_perm_hit),
    .s5_perm_entry   (s5_perm_entry),
    .fill_ready      (fill_ready),
    .fill_done       (fill_done),
    .miss_table_free (miss_table_free),
    .fill_valid      (fill_valid),
    .fill_vmid       (fill_vmid),
    .fill_plane      (fill_plane),
    .fill_page       (fill_page),
    .fill_tlb_data   (fill_tlb_data),
    .fill_perm_valid (fill_perm_valid),
    .fill_perm_data  (fill_perm_data),
    .answer_valid    (answer_valid),
    .answer_core     (answer_core),
    .answer_id       (answer_id),
    .answer_pa       (answer_pa),
    .answer_attr     (answer_attr),
    .answer_perm     (answer_perm),
    .answer_fault    (answer_fault),
    .scan_start      (scan_start),
    .scope_kind      (scope_kind),
    .scope_vmid      (scope_vmid),
    .scope_plane     (scope_plane),
    .scope_first     (scope_first),
    .scope_last      (scope_last),
    .scan_abort      (scan_abort),
    .mark_trackers   (mark_trackers),
    .walk_scan_done  (walk_scan_done),
    .marked_busy     (marked_busy),
    .context_request (context_request),
    .context_vmid    (context_vmid),
    .context_grant   (context_grant),
    .context_valid   (context_valid),
    .context_found   (context_found),
    .context_word    (context_word),
    .desc_req_valid  (desc_req_valid),
    .desc_req_ready  (desc_req_ready),
    .desc_req_addr   (desc_req_addr),
    .desc_req_id     (desc_req_id),
    .desc_rsp_valid  (desc_rsp_valid),
    .desc_rsp_ready  (desc_rsp_ready),
    .desc_rsp_data   (desc_rsp_data),
    .desc_rsp_id     (desc_rsp_id),
    .desc_rsp_error  (desc_rsp_error)
  );

  realm_context realm_context (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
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

  maintenance maintenance (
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

  ahb_slave ahb_slave (
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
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

  command_crossing command_crossing (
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

endmodule
