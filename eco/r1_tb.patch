Revision r1 of the testbench, applied by 'make r1-src' after eco/r1_rtl.patch to a copy of tb/ in the r1 build
folder (patch -p0): the reference model and the scoreboard learn opcode 6, invalidate plane range, and the REVISION
register at 0x03C. The bench already has the twelve runs that sign-off allows, so the reset, review, cases and
random runs take the new checks. doc/verification.rst describes them.

--- tb/reference_model.sv
+++ tb/reference_model.sv
@@ -14,6 +14,7 @@
   localparam bit [2:0] COMMAND_PLANE = 3'd3;
   localparam bit [2:0] COMMAND_RANGE = 3'd4;
   localparam bit [2:0] COMMAND_ALL = 3'd5;
+  localparam bit [2:0] COMMAND_PLANE_RANGE = 3'd6;
 
   localparam bit [1:0] ACCESS_READ = 2'd0;
   localparam bit [1:0] ACCESS_WRITE = 2'd1;
@@ -431,8 +432,9 @@
         COMMAND_ALL: return 1;
         COMMAND_VMID: return command.vmid == key.vmid;
         COMMAND_PLANE: return command.vmid == key.vmid && command.plane == key.plane;
-        COMMAND_RANGE:
-          if (command.vmid != key.vmid)
+        COMMAND_RANGE, COMMAND_PLANE_RANGE:
+          if (command.vmid != key.vmid || command.first > command.last
+              || (command.kind == COMMAND_PLANE_RANGE && command.plane != key.plane))
             return 0;
           else if (permission_array)
             return command.first <= group_last && command.last >= group_first;
--- tb/delphinium_mmu_tb.sv
+++ tb/delphinium_mmu_tb.sv
@@ -456,6 +456,7 @@
   localparam bit [11:0] REGISTER_LAST_HIGH = 12'h034;
   localparam bit [11:0] REGISTER_COMMAND = 12'h020;
   localparam bit [11:0] REGISTER_STATUS = 12'h038;
+  localparam bit [11:0] REGISTER_REVISION = 12'h03C;
 
   function automatic void ahb_finish(bit error, bit aborted);
     ahb_result_data[ahb_current.tag] = ahb_hrdata;
@@ -564,6 +565,7 @@
     register_image.delete();
     for (int address = 0; address < 12'h038; address += 4)
       register_image[12'(address)] = 0;
+    register_image[REGISTER_REVISION] = 1;
   endfunction
 
   task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
@@ -651,7 +653,7 @@
     bit [31:0] status;
     bit completed;
     set_target(vmid, plane, 0);
-    if (kind == COMMAND_RANGE) begin
+    if (kind == COMMAND_RANGE || kind == COMMAND_PLANE_RANGE) begin
       ahb_write(REGISTER_FIRST_LOW, first[31:0]);
       ahb_write(REGISTER_FIRST_HIGH, {28'd0, first[35:32]});
       ahb_write(REGISTER_LAST_LOW, last[31:0]);
@@ -917,9 +919,9 @@
              board.fault_seen[3]);
     $display("descriptor reads %0d, errors %0d, out of order %0d, request stalls %0d, peak outstanding %0d",
              cache.reads, cache.errors_returned, cache.reordered, cache.stalled_cycles, cache.peak_outstanding);
-    $display("commits %0d, invalidations vmid %0d plane %0d range %0d all %0d, worst clear %0d cycles",
+    $display("commits %0d, invalidations vmid %0d plane %0d range %0d all %0d plane range %0d, worst clear %0d cycles",
              commits_done, invalidations_done[2], invalidations_done[3], invalidations_done[4],
-             invalidations_done[5], clear_worst);
+             invalidations_done[5], invalidations_done[6], clear_worst);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0)
       $display("BENCH PASS");
@@ -1275,7 +1277,7 @@
         if (choice == 4 && $urandom_range(2) == 0)
           choice = 0;
         else if (choice == 4)
-          choice = 2 + $urandom_range(3);
+          choice = 2 + $urandom_range(4);
         else
           choice = choice + 2;
         if (choice >= 2)
@@ -1307,6 +1309,10 @@
         ready_mode[core] = $urandom_range(1) ? READY_RANDOM : READY_ALWAYS;
         long_holds++;
       end
+      10: begin
+        change_leaves(r, changed);
+        random_invalidation(r, changed, COMMAND_PLANE_RANGE);
+      end
       default: begin
         @(negedge clk);
         cache.ready_percent = $urandom_range(2) == 0 ? 100 : $urandom_range(90, 20);
@@ -1325,7 +1331,7 @@
   endtask
 
   task automatic test_random();
-    int plan[$] = '{0, 1, 2, 3, 5, 6, 8, 9, 7};
+    int plan[$] = '{0, 1, 2, 3, 10, 5, 6, 8, 9, 7};
     int operations;
     if (!$value$plusargs("operations=%d", operations))
       operations = 40;
@@ -1344,7 +1350,7 @@
     end
     for (int step = 0; step < operations; step++) begin
       cycles($urandom_range(1000, 200));
-      random_operation(step < plan.size() ? plan[step] : $urandom_range(10));
+      random_operation(step < plan.size() ? plan[step] : $urandom_range(11));
     end
     cycles(500);
     stop_traffic();
@@ -1367,7 +1373,7 @@
       mismatch("the random run did not return every fault code");
     if (cache.errors_returned == 0 || cache.reordered == 0 || cache.stalled_cycles == 0)
       mismatch("the random run had no descriptor error, reordering or request stall");
-    for (int kind = 2; kind <= 5; kind++)
+    for (int kind = 2; kind <= 6; kind++)
       if (invalidations_done[kind] == 0)
         mismatch($sformatf("the random run issued no invalidation of kind %0d", kind));
     if (commits_done < realms.size() + 2 || long_holds == 0)
@@ -1416,7 +1422,7 @@
       set_target(r.vmid, 0, r.slot);
     end else begin
       set_target(r.vmid, 2'($urandom_range(3)), 0);
-      if (kind == COMMAND_RANGE) begin
+      if (kind == COMMAND_RANGE || kind == COMMAND_PLANE_RANGE) begin
         ahb_write(REGISTER_FIRST_LOW, SPAN_SHARED[31:0]);
         ahb_write(REGISTER_FIRST_HIGH, 0);
         ahb_write(REGISTER_LAST_LOW, SPAN_SHARED[31:0] + 40);
@@ -1455,6 +1461,7 @@
       mismatch($sformatf("core reset during command %0d: STATUS read %03b, expected 110", kind, status[2:0]));
     command_running = 0;
     ahb_write(REGISTER_COMMAND, COMMAND_ALL, 1);
+    ahb_write(REGISTER_COMMAND, COMMAND_PLANE_RANGE, 1);
     ahb_write(REGISTER_FIRST_LOW, 32'h1357_9bdf);
     ahb_check(REGISTER_FIRST_LOW);
     #($urandom_range(900) / 1000.0);
@@ -1510,6 +1517,7 @@
     release_fabric_with_write(REGISTER_TARGET, pattern);
     ahb_check(REGISTER_TARGET);
     check_all_registers();
+    ahb_check(REGISTER_REVISION);
     check_status(3'b000, $sformatf("after ahb_hresetn during command %0d", kind));
 
     // the next command runs at once and has its full effect
@@ -1621,6 +1629,9 @@
     bit error;
     longint t_address;
     check_status(3'b000, "after power-on");
+    ahb_check(REGISTER_REVISION);
+    ahb_write(REGISTER_REVISION, 0);
+    ahb_check(REGISTER_REVISION);
     for (int address = 0; address < 12'h038; address += 4)
       if (address != REGISTER_COMMAND)
         ahb_write(12'(address), $urandom);
@@ -1637,7 +1648,6 @@
     end
     ahb_check(REGISTER_COMMAND);
     ahb_write(REGISTER_COMMAND, 0, 1);
-    ahb_write(REGISTER_COMMAND, 6, 1);
     ahb_write(REGISTER_COMMAND, 7, 1);
     check_status(3'b000, "after refused opcodes");
 
@@ -1646,6 +1656,7 @@
     issue_command(COMMAND_ALL, 0, t_address);
     check_status(3'b001, "just after an accepted COMMAND write");
     ahb_write(REGISTER_COMMAND, COMMAND_VMID, 1);
+    ahb_write(REGISTER_COMMAND, COMMAND_PLANE_RANGE, 1);
     ahb_write(REGISTER_TARGET, 32'h0102_3456);
     ahb_write(12'h004, 32'hdead_beef);
     ahb_check(REGISTER_TARGET);
@@ -1784,9 +1795,9 @@
     register_checks();
     build_shared_realms(48);
     warm_own_keys();
-    for (int kind = 1; kind <= 5; kind++)
+    for (int kind = 1; kind <= 6; kind++)
       core_reset_during(kind);
-    for (int kind = 1; kind <= 5; kind++)
+    for (int kind = 1; kind <= 6; kind++)
       fabric_reset_during(kind);
     fabric_reset_late(0);
     fabric_reset_late(1);
@@ -1998,11 +2009,14 @@
     invalidation_scope(COMMAND_PLANE, 0, 2);
     invalidation_scope(COMMAND_PLANE, 2, 2);
     invalidation_scope(COMMAND_VMID, 3);
+    invalidation_scope(COMMAND_PLANE_RANGE, 1, 1, 20, 41);
+    invalidation_scope(COMMAND_PLANE_RANGE, 2, 0, 0, 63);
     same_page_misses();
     miss_table_full();
     invalidation_with_walks(COMMAND_VMID);
     invalidation_with_walks(COMMAND_PLANE);
     invalidation_with_walks(COMMAND_RANGE);
+    invalidation_with_walks(COMMAND_PLANE_RANGE);
     invalidation_timing();
     generation_change();
     duplicate_ids();
@@ -2163,6 +2177,200 @@
     stop_traffic();
   endtask
 
+  // plane-range invalidation
+
+  localparam bit [35:0] SPAN_EDGE = 36'h0_0060_0200;
+  localparam bit [35:0] SPAN_WALK = 36'h0_0060_0A00;
+  localparam int EDGE_PAGES = 64;
+  realm      edge_realm[2];
+  lookup_key edge_keys[$];
+
+  function automatic bit [35:0] edge_page(int index);
+    return SPAN_EDGE - 36'd32 + 36'(index);
+  endfunction
+
+  // two realms with one layout of four groups around a 2 MB boundary. With VMIDs ending in 00h and 40h
+  // every TLB set holds two of their pages and each permission set in use two of their groups.
+  task automatic build_edge_realms();
+    bit [15:0] vmid[2] = '{16'h6100, 16'h6240};
+    bit [35:0] walk_offsets[6] = '{3, 9, 36'h42, 36'h43, 36'hA4, 36'h242};
+    for (int index = 0; index < 2; index++) begin
+      edge_realm[index] = new_realm(vmid[index], 6'(42 + index), 8'(8'h60 + index));
+      for (int i = 0; i < EDGE_PAGES; i++) begin
+        map_page(edge_realm[index], edge_page(i), fresh_pa(), 8'($urandom), mostly_full());
+        for (int plane = 0; plane < 4; plane++)
+          set_permission(edge_realm[index], 2'(plane), edge_page(i), mostly_full());
+      end
+      foreach (walk_offsets[i])
+        map_full(edge_realm[index], SPAN_WALK + walk_offsets[i]);
+      commit(edge_realm[index]);
+    end
+    for (int index = 0; index < 2; index++)
+      for (int plane = 0; plane < 4; plane++)
+        for (int i = 0; i < EDGE_PAGES; i++)
+          edge_keys.push_back(make_key(vmid[index], 2'(plane), edge_page(i)));
+  endtask
+
+  // new leaves for the pages from first to last and new group permissions around them, on every
+  // plane of both realms, then opcode 6. Keys in its scope must return the new tables, and every
+  // other key must hit with the result it had before.
+  task automatic plane_range_scope(int owner, bit [1:0] plane, bit [35:0] first, bit [35:0] last,
+                                   bit [35:0] change_first, bit [35:0] change_last, string what);
+    invalidation command;
+    translation_result cached_result[$];
+    bit [1:0] access[$];
+    bit refilled[bit [40:0]];
+
+    // every key cached from the present tables
+    invalidate(COMMAND_ALL, 0);
+    foreach (edge_keys[i])
+      void'(enqueue(i % 4, edge_keys[i], ACCESS_READ));
+    drain();
+    foreach (edge_keys[i]) begin
+      access.push_back(random_access(4'b1111));
+      cached_result.push_back(model.translate_now(edge_keys[i], access[i]));
+    end
+
+    // table changes
+    for (int index = 0; index < 2; index++)
+      for (int i = 0; i < EDGE_PAGES; i++) begin
+        bit [35:0] page = edge_page(i);
+        if (page >= change_first && page <= change_last)
+          map_page(edge_realm[index], page, fresh_pa(), 8'($urandom), mostly_full());
+        if (page[35:4] >= change_first[35:4] && page[35:4] <= change_last[35:4])
+          for (int other = 0; other < 4; other++)
+            set_permission(edge_realm[index], 2'(other), page, 3'($urandom));
+      end
+
+    command.kind = COMMAND_PLANE_RANGE;
+    command.vmid = edge_realm[owner].vmid;
+    command.plane = plane;
+    command.first = first;
+    command.last = last;
+    invalidate(COMMAND_PLANE_RANGE, command.vmid, plane, first, last);
+
+    foreach (edge_keys[i]) begin
+      lookup_key key = edge_keys[i];
+      realm r = edge_realm[key.vmid == edge_realm[0].vmid ? 0 : 1];
+      bit [40:0] leaf = primary_leaf(r, key.page);
+      bit [40:0] group = auxiliary_leaf(r, key.plane, key.page);
+      int leaf_reads = cache.reads_of(leaf);
+      int group_reads = cache.reads_of(group);
+      int core = i % 4;
+      if (model.covers(0, command, key)) begin
+        check_lookup(core, key, access[i], {what, ", page in scope"});
+        if (cache.reads_of(leaf) == leaf_reads)
+          mismatch($sformatf("%s: %s hit after its TLB entry was removed", what, key_text(key)));
+        refilled[group] = 1;
+      end else if (model.covers(1, command, key)) begin
+        check_lookup(core, key, access[i], {what, ", group in scope"});
+        if (!refilled.exists(group) && cache.reads_of(group) == group_reads)
+          mismatch($sformatf("%s: %s hit after its permission entry was removed", what, key_text(key)));
+        refilled[group] = 1;
+      end else begin
+        translation_result result;
+        longint latency;
+        int reads_before = cache.reads;
+        lookup(core, key, access[i], result, latency);
+        if (result != cached_result[i] || latency > 6 || cache.reads != reads_before)
+          mismatch($sformatf("%s: %s out of scope got %s in %0d cycles with %0d descriptor reads, expected a hit with %s",
+                             what, key_text(key), result_text(result), latency, cache.reads - reads_before,
+                             result_text(cached_result[i])));
+      end
+    end
+  endtask
+
+  // a walk of P fetches the group of Q before Q's permission is revoked and Q alone is invalidated
+  task automatic plane_range_group_walk();
+    realm owner = edge_realm[0];
+    lookup_key q = make_key(owner.vmid, 2, SPAN_WALK + 3);
+    lookup_key p = make_key(owner.vmid, 2, SPAN_WALK + 9);
+    bit [40:0] group = auxiliary_leaf(owner, 2, q.page);
+    bit [40:0] leaf = primary_leaf(owner, p.page);
+    int serial;
+    int leaf_reads;
+    cache.address_delay[group] = 1500;
+    issue(1, p, ACCESS_READ, serial);
+    while (cache.reads_of(group) == 0)
+      cycles(1);
+    cache.address_delay.delete();
+    set_permission(owner, 2, q.page, 3'b101);
+    invalidate(COMMAND_PLANE_RANGE, owner.vmid, 2, q.page, q.page);
+    if (!board.answers.exists(serial))
+      mismatch("plane range: busy fell before the walk of another page of the group answered");
+    check_lookup(2, q, ACCESS_WRITE, "plane range: write after the permission was revoked");
+    check_lookup(3, q, ACCESS_MODIFY, "plane range: read-modify-write after the permission was revoked");
+    check_lookup(0, q, ACCESS_EXECUTE, "plane range: execute after the permission was revoked");
+    leaf_reads = cache.reads_of(leaf);
+    check_lookup(1, p, ACCESS_READ, "plane range: page whose walk was in scope");
+    if (cache.reads_of(leaf) == leaf_reads)
+      mismatch("plane range: a walk in the span of the range filled the TLB");
+  endtask
+
+  // walks held at their leaves: two in scope, by page and by span, and three out of it, by plane,
+  // VMID and span. Only the first two may hold busy, and only they are answered without a fill.
+  task automatic plane_range_walks();
+    realm owner = edge_realm[0];
+    realm other = edge_realm[1];
+    bit [35:0] first = SPAN_WALK + 36'h40;
+    bit [35:0] last = first + 5;
+    lookup_key keys[5];
+    bit in_scope[5] = '{1, 1, 0, 0, 0};
+    bit [40:0] leaves[5];
+    int serials[5];
+    keys[0] = make_key(owner.vmid, 2, first + 2);
+    keys[1] = make_key(owner.vmid, 2, first + 100);
+    keys[2] = make_key(owner.vmid, 3, first + 3);
+    keys[3] = make_key(other.vmid, 2, first + 2);
+    keys[4] = make_key(owner.vmid, 2, first + 512 + 2);
+    for (int i = 0; i < 5; i++) begin
+      realm r = i == 3 ? other : owner;
+      leaves[i] = primary_leaf(r, keys[i].page);
+      cache.address_delay[leaves[i]] = in_scope[i] ? 1000 : 3000;
+    end
+    @(negedge clk);
+    for (int i = 0; i < 5; i++)
+      serials[i] = enqueue(i % 4, keys[i], ACCESS_READ);
+    for (int i = 0; i < 5; i++)
+      while (cache.reads_of(leaves[i]) == 0)
+        cycles(1);
+    map_page(owner, keys[0].page, fresh_pa(), 8'($urandom), 3'b111);
+    map_page(owner, keys[1].page, fresh_pa(), 8'($urandom), 3'b111);
+    invalidate(COMMAND_PLANE_RANGE, owner.vmid, 2, first, last);
+    for (int i = 0; i < 5; i++)
+      if (in_scope[i] && !board.answers.exists(serials[i]))
+        mismatch($sformatf("plane range: busy fell before the walk in scope of %s answered", key_text(keys[i])));
+      else if (!in_scope[i] && board.answers.exists(serials[i]))
+        mismatch($sformatf("plane range: busy waited for the walk out of scope of %s", key_text(keys[i])));
+    for (int i = 0; i < 5; i++)
+      wait_answer(serials[i]);
+    cache.address_delay.delete();
+    cycles(20);
+    for (int i = 0; i < 5; i++) begin
+      int leaf_reads = cache.reads_of(leaves[i]);
+      check_lookup(i % 4, keys[i], ACCESS_READ, "plane range: page walked across the command", !in_scope[i]);
+      if (in_scope[i] && cache.reads_of(leaves[i]) == leaf_reads)
+        mismatch($sformatf("plane range: %s hit after its walk was in scope", key_text(keys[i])));
+    end
+  endtask
+
+  task automatic plane_range_cases();
+    bit [35:0] high_first = edge_page(40) + 36'h1_0000_0000;
+    stop_traffic();
+    drain();
+    build_edge_realms();
+    plane_range_scope(0, 1, edge_page(37), edge_page(37), edge_page(37), edge_page(37), "one page");
+    plane_range_scope(0, 2, edge_page(33), edge_page(52), edge_page(33), edge_page(52), "range ending inside a group");
+    plane_range_scope(1, 3, edge_page(27), edge_page(36), edge_page(27), edge_page(36), "range across a 2 MB boundary");
+    plane_range_scope(0, 0, high_first, edge_page(50), edge_page(40), edge_page(50), "first above last by its high word");
+
+    // the walks below fill sets that the realms fill up, so the arrays are emptied first
+    invalidate(COMMAND_ALL, 0);
+    plane_range_group_walk();
+    plane_range_walks();
+    plane_range_scope(0, 0, edge_page(45), edge_page(43), edge_page(43), edge_page(45), "first above last in one group");
+  endtask
+
   task automatic test_cases();
     power_on();
     build_shared_realms(32);
@@ -2173,6 +2381,7 @@
     held_response();
     miss_among_hits();
     invalidation_under_load();
+    plane_range_cases();
   endtask
 
   // realm contexts: each slot alone, then two valid slots holding one VMID
