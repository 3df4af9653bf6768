module realm_context (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         context_request,
  input  wire [15:0]  context_vmid,
  output wire         context_grant,
  output reg          context_valid,
  output reg          context_found,
  output reg  [255:0] context_word,
  input  wire         commit_valid,
  input  wire [5:0]   commit_slot,
  input  wire [255:0] commit_word,
  output reg          commit_done
);

  function [2:0] lowest_of_eight;
    input [7:0] bits;
    begin
      casez (bits)
        8'b???????1: lowest_of_eight = 3'd0;
        8'b??????10: lowest_of_eight = 3'd1;
        8'b?????100: lowest_of_eight = 3'd2;
        8'b????1000: lowest_of_eight = 3'd3;
        8'b???10000: lowest_of_eight = 3'd4;
        8'b??100000: lowest_of_eight = 3'd5;
        8'b?1000000: lowest_of_eight = 3'd6;
        default:     lowest_of_eight = 3'd7;
      endcase
    end
  endfunction

  wire         context_clk;
  wire         match_clk;
  wire [63:0]  hit;
  reg  [63:0]  match;
  reg          match_valid;
  reg          read_valid;
  reg          read_found;
  wire [255:0] read_data;

  // commit owns the macro once no lookup is in the read stage
  wire commit_pending = commit_valid && !commit_done;
  wire commit_write = commit_pending && !match_valid;

  assign context_grant = context_request && !commit_pending;

  // clock gates
  wire context_enable = reset || context_request || match_valid || read_valid || context_valid || commit_valid || commit_done;
  wire match_enable = reset || commit_write;

  clock_gate context_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  clock_gate match_gate (
    .clk         (clk),
    .enable      (match_enable),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  // vmid match array
  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : entry
      reg [15:0] vmid;
      reg        valid;
      wire       load = commit_write && commit_slot == slot;

      always @(posedge match_clk) begin
        if (reset)
          valid <= 1'b0;
        else if (load)
          valid <= commit_word[16];
      end

      always @(posedge match_clk) begin
        if (load)
          vmid <= commit_word[15:0];
      end

      assign hit[slot] = valid && vmid == context_vmid;
    end
  endgenerate

  // lowest matching slot
  wire [7:0]  group_any;
  wire [23:0] group_low;

  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : priority_group
      assign group_any[group] = |match[8 * group + 7:8 * group];
      assign group_low[3 * group + 2:3 * group] = lowest_of_eight(match[8 * group + 7:8 * group]);
    end
  endgenerate

  wire [2:0] first_group = lowest_of_eight(group_any);
  wire [5:0] lookup_slot = {first_group, group_low[3 * first_group +: 3]};
  wire       lookup_found = |group_any;

  // context macro
  wire       macro_enable = commit_write || (match_valid && lookup_found);
  wire [5:0] macro_address = commit_write ? commit_slot : lookup_slot;

  sram_64x256 realm_context (
    .clk          (context_clk),
    .chip_enable  (macro_enable),
    .write_enable (commit_write),
    .address      (macro_address),
    .write_data   (commit_word),
    .read_data    (read_data)
  );

  // lookup stages
  always @(posedge context_clk) begin
    match <= hit;
  end

  always @(posedge context_clk) begin
    if (reset) begin
      match_valid <= 1'b0;
      read_valid <= 1'b0;
      context_valid <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      match_valid <= context_grant;
      read_valid <= match_valid;
      context_valid <= read_valid;
      commit_done <= commit_write;
    end
  end

  always @(posedge context_clk) begin
    read_found <= lookup_found;
    context_found <= read_valid && read_found;
  end

  always @(posedge context_clk) begin
    if (read_valid && read_found)
      context_word <= read_data;
  end

endmodule
