`timescale 1ns/1ps

module xcheck_tb;
  reg clk = 0;
  reg hclk = 0;
  reg rst_n = 0;
  reg ahb_hresetn = 0;
  reg hold_reset = 0;

  reg  [3:0]   req_valid = 0;
  wire [3:0]   req_ready;
  wire [3:0]   rsp_valid;
  reg  [3:0]   rsp_ready = 4'hf;
  wire [3:0]   rsp_id [0:3];
  wire [31:0]  rsp_pa [0:3];
  wire [7:0]   rsp_attr [0:3];
  wire [2:0]   rsp_perm [0:3];
  wire [1:0]   rsp_fault [0:3];

  wire         desc_req_valid;
  wire [40:0]  desc_req_addr;
  wire [4:0]   desc_req_id;
  wire         desc_rsp_ready;
  reg          desc_req_ready = 1;
  reg          desc_rsp_valid = 0;
  reg  [63:0]  desc_rsp_data = 0;
  reg  [4:0]   desc_rsp_id = 0;
  reg          desc_rsp_error = 1;

  reg          ahb_hsel = 0;
  reg  [11:0]  ahb_haddr = 0;
  reg  [1:0]   ahb_htrans = 0;
  reg          ahb_hwrite = 0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [23:0]  scan_out;

  // a case may leave one input floating to show that the check sees unknowns
  reg          float_hresetn = 0;
  reg          float_reset = 0;
  wire         rst_n_pin = float_reset ? 1'bz : rst_n;
  wire         ahb_hresetn_pin = float_hresetn ? 1'bz : ahb_hresetn;

  always #0.5555 clk = ~clk;

  initial begin
    #0.371;
    forever #1.111 hclk = ~hclk;
  end

  delphinium_mmu dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n_pin), .ahb_hresetn(ahb_hresetn_pin),
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_id(4'd0), .core0_req_ipa(36'h12340),
    .core0_req_vmid(16'h0011), .core0_req_plane(2'd0), .core0_req_access(2'd0),
    .core0_rsp_valid(rsp_valid[0]), .core0_rsp_ready(rsp_ready[0]), .core0_rsp_id(rsp_id[0]), .core0_rsp_pa(rsp_pa[0]),
    .core0_rsp_attr(rsp_attr[0]), .core0_rsp_perm(rsp_perm[0]), .core0_rsp_fault(rsp_fault[0]),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_id(4'd1), .core1_req_ipa(36'h12341),
    .core1_req_vmid(16'h0022), .core1_req_plane(2'd1), .core1_req_access(2'd1),
    .core1_rsp_valid(rsp_valid[1]), .core1_rsp_ready(rsp_ready[1]), .core1_rsp_id(rsp_id[1]), .core1_rsp_pa(rsp_pa[1]),
    .core1_rsp_attr(rsp_attr[1]), .core1_rsp_perm(rsp_perm[1]), .core1_rsp_fault(rsp_fault[1]),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_id(4'd2), .core2_req_ipa(36'h12342),
    .core2_req_vmid(16'h0033), .core2_req_plane(2'd2), .core2_req_access(2'd2),
    .core2_rsp_valid(rsp_valid[2]), .core2_rsp_ready(rsp_ready[2]), .core2_rsp_id(rsp_id[2]), .core2_rsp_pa(rsp_pa[2]),
    .core2_rsp_attr(rsp_attr[2]), .core2_rsp_perm(rsp_perm[2]), .core2_rsp_fault(rsp_fault[2]),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_id(4'd3), .core3_req_ipa(36'h12343),
    .core3_req_vmid(16'h0044), .core3_req_plane(2'd3), .core3_req_access(2'd3),
    .core3_rsp_valid(rsp_valid[3]), .core3_rsp_ready(rsp_ready[3]), .core3_rsp_id(rsp_id[3]), .core3_rsp_pa(rsp_pa[3]),
    .core3_rsp_attr(rsp_attr[3]), .core3_rsp_perm(rsp_perm[3]), .core3_rsp_fault(rsp_fault[3]),
    .desc_req_valid(desc_req_valid), .desc_req_ready(desc_req_ready), .desc_req_addr(desc_req_addr),
    .desc_req_id(desc_req_id), .desc_rsp_valid(desc_rsp_valid), .desc_rsp_ready(desc_rsp_ready),
    .desc_rsp_data(desc_rsp_data), .desc_rsp_id(desc_rsp_id), .desc_rsp_error(desc_rsp_error),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0), .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .scan_en(1'b0), .scan_in(24'h0), .scan_out(scan_out)
  );

  // control outputs are judged from the third edge of each reset on
  reg     core_checked = 0;
  reg     fabric_checked = 0;
  integer core_edges = 0;
  integer fabric_edges = 0;
  integer unknowns = 0;
  integer checks = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_edges = core_edges + 1;
    if (core_edges >= 3)
      core_checked = 1;
    if (core_checked) begin
      checks = checks + 1;
      if ((^{req_ready, rsp_valid, desc_req_valid, desc_rsp_ready, scan_out}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("unknown at %0.3f ns: req_ready %b rsp_valid %b desc_req_valid %b desc_rsp_ready %b scan_out %h",
                   $realtime, req_ready, rsp_valid, desc_req_valid, desc_rsp_ready, scan_out);
      end
    end
  end

  always @(posedge hclk) begin
    if (!ahb_hresetn)
      fabric_edges = fabric_edges + 1;
    if (fabric_edges >= 3)
      fabric_checked = 1;
    if (fabric_checked) begin
      checks = checks + 1;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("unknown at %0.3f ns: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    if ($test$plusargs("float_hresetn"))
      float_hresetn = 1;
    if ($test$plusargs("float_reset"))
      float_reset = 1;
    repeat (8) @(posedge hclk);
    ahb_hresetn <= 1;
    repeat (4) @(negedge clk);
    rst_n = 1;

    // every port offers a request through the clear, so ready is seen rising
    req_valid = 4'hf;
    repeat (620) @(posedge clk);
    req_valid <= 0;

    // one STATUS read
    @(posedge hclk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h038;
    @(posedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 0;
    repeat (40) @(posedge clk);

    if (!core_checked || !fabric_checked || checks < 600) begin
      $display("XCHECK FAIL: reset never reached the checks (%0d checks)", checks);
      $finish;
    end
    if (unknowns != 0)
      $display("XCHECK FAIL: %0d samples with an unknown control output in %0d", unknowns, checks);
    else
      $display("XCHECK PASS: %0d samples, no unknown control output", checks);
    $finish;
  end
endmodule
