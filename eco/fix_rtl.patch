Mend of two RTL faults shared by every level, applied by make to a copy of rtl/ (patch -p0), and after
eco/r1_rtl.patch for revision r1. The command crossing confirms a payload copy on one more sample of the request,
taken at the clk edge after the copy, so that a fabric reset during the copy never commits the reset payload. The
walker passes the tracker reserved for a miss at S5 to the miss table when no other tracker is free, so that a
miss-table leader never waits beside a free tracker. Neither change adds a register.

--- rtl/command_crossing.v
+++ rtl/command_crossing.v
@@ -99,9 +99,12 @@
 
   assign command_take = request_seen && !running && !acknowledge && command_idle;
 
-  // A fabric reset can clear the payload while the synchronized request still shows high,
-  // so the copy is used only if the request is still seen in the two cycles after it.
-  wire confirm = settling && settle_count && request_seen;
+  // A fabric reset can clear the payload before the falling request reaches the synchronizer.
+  // Every crossing path is bounded to one clk period, so the copy is used only if the request
+  // sampled at the edge after the copy still shows high. That sample is awaited with settling
+  // low and settle_count high, which keeps the register set of the released crossing.
+  wire pending = running && !settling && settle_count;
+  wire confirm = pending && request_seen;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -113,7 +116,7 @@
       command_abort <= 1'b0;
     end else begin
       command_start <= confirm;
-      command_abort <= running && !settling && !request_seen;
+      command_abort <= running && !settling && !settle_count && !request_seen;
 
       if (command_take) begin
         running <= 1'b1;
@@ -125,6 +128,9 @@
       end else if (settling) begin
         settle_count <= 1'b1;
         settling <= !settle_count;
+      end else if (pending) begin
+        running <= request_seen;
+        settle_count <= 1'b0;
       end else if (!request_seen || command_done) begin
         running <= 1'b0;
       end
--- rtl/walker.v
+++ rtl/walker.v
@@ -427,14 +427,22 @@
   wire queued_refill = !(|queued_reserve) || queued_allocate;
   wire direct_refill = !(|direct_reserve) || (s5_miss && new_tracker);
 
+  // With no other tracker free, the reserve for S5 passes to the miss table, or a leader
+  // could wait beside it until another walk ends.
+  wire direct_handover = queued_refill && !(|available) && !direct_refill;
+
   always @(posedge walker_clk) begin
     if (reset) begin
       queued_reserve <= {{T-1{1'b0}}, 1'b1};
       direct_reserve <= {1'b1, {T-1{1'b0}}};
     end else begin
-      if (queued_refill)
+      if (direct_handover)
+        queued_reserve <= direct_reserve;
+      else if (queued_refill)
         queued_reserve <= available_lowest;
-      if (direct_refill && queued_refill)
+      if (direct_handover)
+        direct_reserve <= {T{1'b0}};
+      else if (direct_refill && queued_refill)
         direct_reserve <= available_two ? available_highest : {T{1'b0}};
       else if (direct_refill)
         direct_reserve <= available_highest;
