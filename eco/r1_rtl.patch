Revision r1 of the RTL, applied by 'make r1-src' to a copy of rtl/ in build/r1/src (patch -p0): opcode 6,
invalidate plane range, in the AHB slave's opcode check, the TLB and permission-cache scope decode and the walker's
tracker scope, the read-only REVISION register at 0x03C, and a range whose first page lies above its last scanned
with no scope, for opcodes 4 and 6. doc/interface.rst describes both revisions.

--- rtl/ahb_slave.v
+++ rtl/ahb_slave.v
@@ -31,6 +31,10 @@
   localparam WORD_LAST_LOW   = 4'd12;
   localparam WORD_LAST_HIGH  = 4'd13;
   localparam WORD_STATUS     = 4'd14;
+  localparam WORD_REVISION   = 4'd15;
+
+  // revision r1: opcode 6 (invalidate plane range) and the REVISION register
+  localparam [31:0] REVISION = 32'd1;
 
   localparam [31:0] TARGET_MASK = 32'h3F03_FFFF;
   localparam [31:0] HIGH_MASK   = 32'h0000_000F;
@@ -65,7 +69,7 @@
   end
 
   // command check in the wait state
-  wire opcode_legal = ahb_hwdata[2:0] != 3'd0 && ahb_hwdata[2:0] <= 3'd5;
+  wire opcode_legal = ahb_hwdata[2:0] != 3'd0 && ahb_hwdata[2:0] <= 3'd6;
   wire command_accept = command_phase && opcode_legal && !command_busy && !core_unavailable;
   wire command_refuse = command_phase && !command_accept;
 
@@ -164,6 +168,7 @@
       WORD_LAST_LOW:   stored_value = request_last[31:0];
       WORD_LAST_HIGH:  stored_value = {28'd0, request_last[35:32]};
       WORD_STATUS:     stored_value = {29'd0, core_unavailable, error, command_busy};
+      WORD_REVISION:   stored_value = REVISION;
       4'd0:            stored_value = request_word[31:0];
       4'd1:            stored_value = request_word[63:32];
       4'd2:            stored_value = request_word[95:64];
--- rtl/delphinium_mmu.v
+++ rtl/delphinium_mmu.v
@@ -379,6 +379,8 @@
     .command_start   (command_start),
     .command_abort   (command_abort),
     .command_opcode  (command_opcode),
+    .command_first   (scope_first),
+    .command_last    (scope_last),
     .command_idle    (command_idle),
     .command_done    (command_done),
     .command_clk     (command_clk),
--- rtl/maintenance.v
+++ rtl/maintenance.v
@@ -6,6 +6,8 @@
   input  wire       command_start,
   input  wire       command_abort,
   input  wire [2:0] command_opcode,
+  input  wire [35:0] command_first,
+  input  wire [35:0] command_last,
   output wire       command_idle,
   output reg        command_done,
   output wire       command_clk,
@@ -31,8 +33,11 @@
   localparam DRAIN  = 3'd5;
   localparam ABORT  = 3'd6;
 
+  localparam OPCODE_NONE   = 3'd0;
   localparam OPCODE_COMMIT = 3'd1;
+  localparam OPCODE_RANGE  = 3'd4;
   localparam OPCODE_ALL    = 3'd5;
+  localparam OPCODE_PLANE_RANGE = 3'd6;
 
   // marked_busy and drain_busy are sampled from the third cycle after their pulse
   localparam SETTLE_CYCLES = 2'd3;
@@ -49,6 +54,11 @@
 
   assign command_idle = state == IDLE;
 
+  // A range whose first page lies above its last covers no page. It is scanned with no scope, since the group
+  // and span compares would otherwise take the 64 KB group or 2 MB span that holds both ends.
+  wire range_command = command_opcode == OPCODE_RANGE || command_opcode == OPCODE_PLANE_RANGE;
+  wire range_empty = range_command && command_first > command_last;
+
   // clock gate
   wire enable = reset || !command_idle || command_take || command_start || command_done || scan_abort;
 
@@ -103,7 +113,7 @@
             state <= COMMIT;
           end else if (command_start) begin
             scan_start <= 1'b1;
-            scope_kind <= command_opcode;
+            scope_kind <= range_empty ? OPCODE_NONE : command_opcode;
             state <= SCAN;
           end
         end
--- rtl/tag_match.v
+++ rtl/tag_match.v
@@ -34,7 +34,9 @@
     wire kind_plane = scope_kind == 3'd3;
     wire kind_range = scope_kind == 3'd4;
     wire kind_all = scope_kind == 3'd5;
-    wire selected = kind_vmid | (kind_plane & plane_equal) | (kind_range & in_range);
+    wire kind_plane_range = scope_kind == 3'd6;
+    wire selected = kind_vmid | (kind_plane & plane_equal) | (kind_range & in_range) |
+                    (kind_plane_range & plane_equal & in_range);
 
     assign in_scope = kind_all | (valid & vmid_equal & selected);
 
--- rtl/walker.v
+++ rtl/walker.v
@@ -82,6 +82,7 @@
   localparam KIND_PLANE = 3'd3;
   localparam KIND_RANGE = 3'd4;
   localparam KIND_ALL   = 3'd5;
+  localparam KIND_PLANE_RANGE = 3'd6;
 
   wire walker_clk;
   wire walker_enable;
@@ -700,7 +701,8 @@
     sweep_span <= key_span;
   end
 
-  // scope of a tracker: its VMID, plane and 2 MB span
+  // scope of a tracker: its VMID, plane and 2 MB span. Opcode 6 scopes trackers by span, not by page: a walk
+  // of a page outside the range fills the permission cache with its whole 64 KB group, which may lie inside it.
   wire sweep_vmid_match = sweep_vmid == scope_vmid;
   wire sweep_span_match = sweep_span >= scope_first[35:9] && sweep_span <= scope_last[35:9];
   reg  sweep_in_scope;
@@ -711,6 +713,7 @@
       KIND_PLANE: sweep_in_scope = sweep_vmid_match && sweep_plane == scope_plane;
       KIND_RANGE: sweep_in_scope = sweep_vmid_match && sweep_span_match;
       KIND_ALL:   sweep_in_scope = 1'b1;
+      KIND_PLANE_RANGE: sweep_in_scope = sweep_vmid_match && sweep_plane == scope_plane && sweep_span_match;
       default:    sweep_in_scope = 1'b0;
     endcase
   end
