Delphinium-MMU specification
============================

Delphinium-MMU is the stage-2 translation unit of one four-core cluster. It is built flat on ASAP7 as the level ``delphinium_mmu``, with 17 SRAM macros, a core clock ``clk`` of 900 MHz and a fabric clock ``hclk`` of 450 MHz. What is seen at the ports and registers is specified in the interface document (interface.rst). This document specifies how the unit is built: its units, pipelines, memories, protocols, clocking, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``delphinium_mmu``
     - both
     - Top level. Instantiates the units, the reset synchronizer and the coarse clock gates.
   * - ``request_port`` (4)
     - clk
     - Two-entry skid buffer of one core. Ready is a register. The data entries load under a leaf clock gate enabled by the handshake.
   * - ``request_arbiter``
     - clk
     - Chooses the operation that enters S1 each cycle: scan, fill write, fill read, then a lookup by round robin over the ports that hold a request and have credit
   * - ``lookup_pipeline``
     - clk
     - Stages S1 to S5 of the hit path, credits, fill and scan sequencing of the TLB and permission cache, miss hand-off and response routing
   * - ``tlb_array``
     - clk
     - Four ways of tag and data macros, their read registers, tag compare and way select in two channels
   * - ``permission_cache``
     - clk
     - Two ways of tag and data macros, their read registers, tag compare and way select
   * - ``walker``
     - clk
     - ``WALK_TRACKERS`` trackers, the miss table, the descriptor channel, fills and answers
   * - ``walk_cache``
     - clk
     - Two ways of primary-tree level-2 table descriptors, with their own scan
   * - ``realm_context``
     - clk
     - The 64x256 context macro and the 64-entry VMID match array in registers
   * - ``maintenance``
     - clk
     - Runs commands from the crossing, invalidation scans, tracker marking, completion, and the clear after a core reset
   * - ``response_queue`` (4)
     - clk
     - Eight-entry response queue of one core, with slot reservation and two write ports
   * - ``ahb_slave``
     - hclk
     - AHB-Lite registers, staging, command issue and status
   * - ``command_crossing``
     - both
     - Four-phase request and acknowledge between hclk and clk. The clk side copies the payload.
   * - wrappers
     -
     - ``sram_256x64``, ``sram_128x64``, ``sram_64x256``, ``clock_gate``, ``sync_cell``, ``reset_sync``

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Use
   * - ``WALK_TRACKERS``
     - 12 (12 to 24 allowed)
     - Walks in flight. It sets the placed cell count most, so it was chosen after the first synthesis as the value whose placed count lies nearest 48,000 (runs/004 and runs/008).
   * - miss table
     - 2 x ``WALK_TRACKERS``
     - Requests waiting for a walk
   * - response queue depth
     - 8 per core, first in first out
     - Enough for one core alone to issue every cycle with five lookups in S1 to S5. The drain countdown relies on the order.
   * - tracker hold window
     - 6 cycles
     - Time a tracker stays visible to the S4 match after its fill is written

Arrays
------

Every array entry is one 64-bit tag word and one 64-bit data word at the same set in two macros of one way. A write always writes whole words. The hashed set indices spread realms and planes that share an IPA layout over the sets.

.. list-table:: TLB, 4 ways of 256 sets
   :header-rows: 1

   * - Item
     - Content
   * - set
     - IPA[19:12] XOR VMID[7:0] XOR (plane << 6)
   * - tag bits 0, 16:1, 18:17, 46:19
     - valid, VMID, plane, IPA[47:20]
   * - data bits 31:0, 39:32, 42:40, 50:43
     - PA[43:12], attributes, primary permission (read, write, execute), primary generation

.. list-table:: Permission cache, 2 ways of 256 sets
   :header-rows: 1

   * - Item
     - Content
   * - set
     - IPA[23:16] XOR VMID[7:0] XOR (plane << 6)
   * - tag bits 0, 16:1, 18:17, 42:19
     - valid, VMID, plane, IPA[47:24]
   * - data bits 47:0, 55:48
     - 16 auxiliary permissions (page i in bits 3i+2 to 3i), auxiliary generation

.. list-table:: Walk cache, 2 ways of 128 sets
   :header-rows: 1

   * - Item
     - Content
   * - set
     - IPA[27:21] XOR VMID[6:0]
   * - tag bits 0, 16:1, 43:17, 51:44
     - valid, VMID, IPA[47:21], primary generation
   * - data bits 31:0
     - level-3 table base, PA[43:12], from the level-2 descriptor

Unused bits are written as zero. The macros give unknown read data after a cycle with chip enable low or with write enable high, so read data is used only in the cycle after an enabled read.

A fill never leaves two ways of one set with matching tags. Before it writes, it reads the set and compares the tags (valid, VMID, plane and the IPA tag, generation ignored). A way whose tag matches is overwritten. Otherwise the lowest invalid way is chosen, and when every way is valid, the way named by a free-running two-bit (TLB) or one-bit (permission cache, walk cache) replacement counter. Only one fill of an array is in progress at a time and no scan runs between its read and its write, so nothing else writes the set in between. Since at most one way matches, the way select is an AND-OR of the ways.

A fill is taken in a cycle in which ``fill_valid`` and ``fill_ready`` are both high, and a taken fill is read and written before any scan that starts in or after that cycle. ``fill_ready`` is low from ``scan_start`` until ``mark_trackers``, ``scan_abort`` or the end of the clear after a core reset, while a fill is in progress, and in the cycle of ``fill_done``. The walker withdraws a fill that has not been taken from the cycle after ``scan_start`` until its marking sweep has ended, and raises it again only if its tracker was not marked. Walk-cache fills are held in the same window. Without this, a fill queued during the scan could be written after the scan and before the marking, and leave a stale entry.

Lookup pipeline
---------------

A request accepted in cycle 0 returns its response in cycle 6 when it meets no contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - valid and ready high at the core's port, request written into the skid buffer
   * - 1
     - S1
     - Arbiter chooses one operation. Set indices, chip enables and write data are driven to the twelve TLB and permission macros. The lookup reserves a miss-table entry and a slot in its core's response queue.
   * - 2
     - S2
     - Macro read. The 768 bits are registered in the channels beside the macros.
   * - 3
     - S3
     - Tag compare in four TLB and two permission ways. Way select within each channel (TLB ways 0 and 1, TLB ways 2 and 3, permission ways 0 and 1). Each channel's selected entry and hit bit are registered.
   * - 4
     - S4
     - TLB channels combined. Generation compare between the TLB and permission entries. Page select of the auxiliary permission, permission merge, access check and fault code. The walker compares the page with its trackers.
   * - 5
     - S5
     - A hit is written to its core's response queue. A miss is handed to the walker.
   * - 6
     - respond
     - Response valid at the core's port

A lookup hits when the TLB hits, the permission cache hits, and the two entries carry the same generation. A lookup that misses in any of these ways is handed to the walker. It also carries the permission-cache result (hit with any generation, and the entry), which the walker may use in place of the auxiliary fetch.

The arbiter issues a lookup only when two credits are available, so the pipeline never stalls once a lookup is inside it:

- The core's response queue has a free slot beyond those already reserved. A slot is reserved when a lookup enters S1 and stays reserved until that lookup's response is written, at S5 for a hit and by the walker's answer for a miss. A walk answer therefore always finds its slot, and a full queue of one core never delays another core.
- The miss table has more free entries than there are lookups in S1 to S5. An entry is taken by each miss at S5 and freed when the walker answers it. Since ``miss_table_free`` is a register that counts a miss taken at S5 by the third cycle after it, the credit also counts the misses of the two cycles after S5, and an entry freed by an answer is offered one cycle later.

When the credits run out, the skid buffers fill and ready falls.

Array operations share S1 with lookups, in this order of priority:

1. Scan read and scan write, while an invalidation or the reset clear runs. No lookup or fill is issued during a scan.
2. Fill write of the TLB and permission cache, two cycles after the fill's read result reaches S3.
3. Fill read, which reads the set of the page in the TLB and the permission cache like a lookup.
4. Lookups, round robin over the ports.

A scan starts only when no fill is between its read and its write.

Walker
------

Misses are coalesced by page. A tracker owns one walk, keyed by VMID, plane and IPA page. At S4 the page of every lookup is compared with the open trackers, with the miss in S5 and with the misses waiting in the miss table without a tracker. A miss that matches joins that walk. A miss that matches nothing takes a free tracker at S5, or waits in the miss table when none is free. A tracker allocated from the miss table takes every waiting entry of its page, and also a miss of its page that enters the miss table in the same cycle. A miss that matched a waiting entry, or the miss ahead of it, at S4 joins at S5 a tracker that its page has been given since, and waits only if there is none.

Each tracker works through these steps:

1. Context read. The VMID is matched in the VMID match array, and the slot's 256-bit word is read from the context macro.
2. Tree-synchronization check of the plane's auxiliary generation against the primary generation.
3. Walk-cache lookup of the level-2 descriptor. A hit with the current primary generation skips levels 0 to 2.
4. Primary descriptor reads, from level 0 or from level 3.
5. Auxiliary descriptor reads, levels 0 to 2 and the permission descriptor, unless the miss carried a permission-cache hit whose generation equals the slot's auxiliary generation. Trackers allocated from the miss table always read the auxiliary tree.
6. Fill of the TLB and permission cache through S1, and of the walk cache directly, when the walk ended without a translation or tree-synchronization fault. The walk cache is written with the fill, never when the level-2 descriptor arrives, so a descriptor read before an invalidation cannot reach the walk cache after its scan has passed. The permission cache is filled only from a valid permission descriptor that was read, and the walk cache only from a level-2 descriptor that was read.
7. Answers to every waiting request of the tracker, one per cycle over the walker's answer port, each checked against its own access type.

A tracker is open to new misses while it walks and for the hold window after its fill has been written. A lookup that read the array before the fill therefore still finds the tracker and no second walk of the page starts. A tracker closes when its hold window ends, when it ends in a translation or tree-synchronization fault (which is not cached), and when an invalidation marks it. A closed tracker is not matched at S4. A miss that matched it in S4 before it closed still joins it. It retires once it is closed, has answered every waiting request, and no joining miss is in S5. A later miss to the same page starts a new walk.

Descriptor reads carry the tracker number as their ID. Each tracker has one read outstanding at most, and the request port is shared by round robin. The read that follows a table descriptor of levels 0 to 2 bypasses the round robin, so when the descriptor's response is taken in cycle t, and in cycle t + 1 no read of another tracker is waiting and ``desc_req_valid`` is low or taken, that read is presented in cycle t + 2, a cycle before the round robin could present it. A read error ends the walk with a translation fault. The realm context macro is read for one tracker at a time, so a new walk can start every four cycles.

Free trackers are reserved one cycle ahead, one for the miss table and one for a miss at S5, to keep allocation off the S5 path. When exactly one tracker is free, the miss table gets it, and a new miss at S5 waits in the miss table as the leader of its page. Such a miss then reads the auxiliary tree even when it carried a permission-cache hit. A tracker held for S5 passes to the miss table in any cycle in which no other tracker is free and no miss at S5 takes it, so a leader waits at most one cycle while a tracker is free.

The walk cache lies inside the walker under its clock gate. A walk-cache lookup during a walk-cache scan counts as a miss. A plane-scope scan reads every walk-cache set and writes none, because the walk cache holds primary-tree descriptors only.

Realm contexts and maintenance
------------------------------

A context commit crosses to the core domain, which writes the context macro and the slot's entry of the VMID match array between walker reads. The VMID match array is clocked only by a commit.

An invalidation runs a scan of the three arrays in parallel, one set every two cycles (a read, then a write of the cleared tags), over 256 sets (the walk cache scans its 128 sets in the first half). Lookups and fills are held off for the whole scan. The scope of each command is given in the interface document. Trackers are marked against the whole of what they could fill: a range command marks a tracker whose 2 MB span overlaps the range, since its fills of the TLB, the permission cache and the walk cache all lie within that span.

When the scan ends, every allocated tracker in scope is marked and closed. The walker marks them in a sweep of one tracker per cycle, which lasts ``WALK_TRACKERS`` + 3 cycles after ``mark_trackers``, with ``marked_busy`` high from the cycle after the pulse. A marked tracker finishes its walk and answers its waiting requests, but fills nothing. Trackers allocated after the scan ends start their walks after every array has been cleared, so they need no mark; one allocated during the sweep may be marked as well, which costs it only its fill. The scope signals stay stable from ``scan_start`` until the command completes.

The scan reads a set in every other cycle, from set 0 upwards, and writes its cleared tags (all zero) three cycles after the read, so 256 sets take 514 cycles. ``array_scan_done`` pulses one cycle after the last write, or one cycle after ``scan_abort`` when a scan was pending or running; writes still in flight at an abort are dropped. ``scan_abort`` is also sent when a command is abandoned after its scans ended and before ``mark_trackers``, so that the fill window reopens. ``marked_busy`` and ``drain_busy`` follow their pulses within two cycles, and maintenance samples them from the third cycle.

The clear after a core reset took 522 cycles from the release of ``rst_n`` to ready, and an idle invalidate-all 557 cycles from the AHB write to busy falling, in the testbench run ``test=review``.

A command completes, and ``STATUS.busy`` falls, when all of these hold:

1. The scan is done.
2. Every marked tracker has retired.
3. Every response that was in a response queue when the last marked tracker retired (or when the scan ended, if none was marked) has been taken by its core. Each queue counts down the entries that it held at that moment.

The third condition covers the hits that were queued before or during the scan and every answer of a marked tracker.

After a core reset the same engine runs an invalidate-all scan before any port accepts a request. Every core-domain clock gate is held open while the domain is in reset.

Command crossing
----------------

The AHB side raises a request when it accepts a ``COMMAND`` write and holds its argument registers while busy. It raises a new request only once the previous acknowledge has fallen. ``STATUS.busy`` is set by the accepted write and falls when the acknowledge of its request is seen, so a ``COMMAND`` written right after busy reads 0, or right after a fabric reset, can never take an old acknowledge as its own. The clk side sees the request through a ``sync_cell``, copies the opcode, arguments and staging words into its own registers, and starts the command. When the command completes, it raises the acknowledge, which reaches hclk through a ``sync_cell``. The AHB side then lowers the request and clears busy, and raises its next request only once the acknowledge has fallen.

After a fabric reset the AHB side raises no request before the fourth rising edge of hclk after the last edge at which ``ahb_hresetn`` is sampled low, and a command written earlier waits with ``STATUS.busy`` set. By then the clk side has seen the request fall and has lowered any acknowledge that it raised for the abandoned command, as long as any two hclk periods hold at least three clk edges, which the clock ratio of 2 gives. The clk side copies the payload when it takes a request, and starts the command only if the synchronizer's first stage still samples the request high at the clk edge after the copy. Otherwise the copy is discarded without effect. A fabric reset clears the argument registers and lowers the request at the same hclk edge, and every crossing path is bounded to one clk period, so a reset that reached any payload bit before the copy has lowered the request by that sample. The argument also needs the clock skews at both ends, between the request and payload flops on hclk and between the copy registers and the synchronizer on clk, to stay below the shortest payload path less the copy register's hold time, plus what the request's path leaves of the clk period after the synchronizer's setup time and the clock uncertainty. The crossing's maximum delay, set without clock latency, does not bound these skews, so ``make check-crossing`` measures the margin of every payload bit on the routed database at the slow and fast corners, with the on-chip variation derates and without credit for the clock paths that both ends share. The margin is T - U + L(S) - setup(S) - L(C) - hold(C) + A(C) - A(S) and must not be negative, where T is the clk period, U its setup uncertainty, L the clock arrival at the synchronizer's first flop S or the copy register C, and A the data arrival from hclk at the D pin, hclk latency included, the earliest at C and the latest falling one at S.

If the request falls before the acknowledge, because of a fabric reset, the clk side abandons the command (a commit not yet written is dropped, and a scan stops at its current set) and waits for a new request. The core domain's reset-and-clear state crosses to hclk through a ``sync_cell``. While it is set, the AHB side ends a waiting command with ``STATUS.error`` and refuses every ``COMMAND`` write with ERROR.

While a commit is pending, ``context_grant`` stays low for at most two cycles, so the commit writes the macro and the VMID entry in a cycle with no walker read.

The payload crossing is qualified by the synchronized request. Outside a fabric reset the payload registers are stable for at least two ``clk`` cycles before they are copied, and each crossing path is bounded to one ``clk`` period. Across a fabric reset, the sample of the request after the copy qualifies it. A command that ends with ``STATUS.error`` may have taken effect, since a commit written before a reset is kept. Repeating it is safe, because every command is idempotent.

The two rules above came from counterexamples of the message model (model.rst), and the first version of the RTL broke both. The frozen RTL in ``rtl/`` confirms the copy only up to the copy edge, and ``eco/fix_rtl.patch`` adds the sample after it on every level.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``clk``
     - 1.111 ns
     - 30 / 8 ps
     - every unit but the AHB slave
   * - ``hclk``
     - 2.222 ns
     - 50 / 8 ps
     - ``ahb_slave`` and its side of ``command_crossing``

The two clocks are asynchronous in mode ``func``. In mode ``shift`` both run at 100 MHz in phase with ``scan_en`` high.

``rst_n`` is asserted asynchronously and released through ``reset_sync``, two non-scan flops with asynchronous reset, so that reset takes effect before ``clk`` runs. ``ahb_hresetn`` is released on an hclk edge, so it is timed as an AHB input and used directly as a synchronous reset. Every other register has a synchronous reset or none.

Coarse clock gates sit high in the tree. Each is a ``clock_gate`` wrapper around an ASAP7 ICG whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - lookup
     - S1 to S5, ``tlb_array``, ``permission_cache`` and their macros, the arbiter's state
     - a request in a skid buffer, a lookup in S1 to S5, a fill or scan operation, reset
   * - walker
     - ``walker`` and ``walk_cache``
     - a tracker or miss-table entry in use, a lookup in S4 or S5, a walk-cache scan or a mark, reset
   * - context
     - the context macro and its read registers
     - a walker request or a commit in progress, reset
   * - maintenance
     - command registers and scan state
     - a command or clear in progress, a new request from the crossing, reset
   * - response N
     - queue of core N
     - queue not empty, a write or reservation this cycle, reset
   * - staging
     - AHB argument and staging registers
     - an AHB write to them, ``ahb_hresetn``
   * - port N leaf
     - skid data of core N
     - the request handshake of core N
   * - VMID match
     - VMID match array
     - a commit write, reset

Each skid entry has a leaf gate of its own, and each response queue's head register has its own gate, so that ``coreN_rsp_ready`` drives a single enable. The lookup gate stays open while the miss-table credit is zero, so that the credit never goes stale. With no requests, every coarse gate is closed, and only the port valid registers, the gate enables and the synchronizers are clocked.

``coreN_req_ready`` and ``coreN_rsp_valid`` are registers ANDed with the output of ``reset_sync``, so they fall as soon as ``rst_n`` is asserted, even with ``clk`` stopped. This adds a path from ``rst_n`` through the asynchronous clear of ``reset_sync`` to these outputs, which the constraints bound. ``desc_req_valid`` and ``desc_rsp_ready`` are plain registers with synchronous reset, so they fall at the first ``clk`` edge of the reset. The cluster cache is reset with the core domain, so it takes no transfer in that cycle.

Synthesis adds a leaf gate (an ICG named ``inferred_gate_N``) to every register word of 16 bits or more that shares an enable, in place of a hold multiplexer on each bit. The tree is built in LVT buffers (BUFx4 to BUFx12f, with a BUFx24 root) without non-default rules, and its wires are estimated on M5 and routed on M4 to M7. The macro clock pins are taken off the clock nets while the tree is built, because the tree builder would otherwise give them a tree of their own with a different insertion delay. Each then gets a BUFx12f beside its pin, fed from the parent net of the nearest leaf buffer, so that it is clocked as a sibling of the flops around it. A balancing script then reads the slow-corner arrival at every sink and shifts whole subtrees of gated branches by adding a buffer in front of an early subtree or removing a delay buffer from a late one, since the tree builder balances gated branches from its own delay estimates.

Skew is at most 80 ps over every core-domain sink, flops and macro clock pins together, at the slow and fast corners after routing. The macro clock pins are balanced with the flops and are at most 10 ps early, because an offset bought with tree buffers grows about 1.9 times from the fast corner to the slow one. Hold at the macro inputs is met with delay cells. Idle standard-cell power, with the clocks running and no requests, is at most 15% of the full-load power of the testbench workload, and SLVT cells are at most 32% of all cells.

Scan uses 24 chains balanced to within one flop, on ``scan_in[23:0]``, ``scan_out[23:0]`` and ``scan_en``. A chain that passes from hclk to clk registers does so through a lockup latch, and no chain ends on a synchronizer's first stage. The two ``reset_sync`` flops are the only flops outside the chains. Scan ports stand in the RTL with outputs tied low until scan is inserted.

Unit interfaces
---------------

The interfaces between units written apart are fixed here. Every signal is in the clk domain and is registered at its source unless it is marked combinational. A pulse is high for one cycle.

.. list-table:: ``lookup_pipeline`` to ``walker``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``s4_valid``
     - 1
     - A lookup is in S4 (from the S3 registers)
   * - ``s4_vmid``, ``s4_plane``, ``s4_page``
     - 16, 2, 36
     - Its key. The walker registers its match result into its own S5 register.
   * - ``s5_miss``
     - 1
     - The lookup in S5 missed and is handed over
   * - ``s5_core``, ``s5_id``, ``s5_access``
     - 2, 4, 2
     - Requester
   * - ``s5_vmid``, ``s5_plane``, ``s5_page``
     - 16, 2, 36
     - Key
   * - ``s5_perm_hit``
     - 1
     - The permission cache held the page's group (any generation)
   * - ``s5_perm_entry``
     - 56
     - That entry's data word bits 55:0
   * - ``fill_ready``
     - 1
     - The pipeline can take a fill request
   * - ``fill_done``
     - 1
     - Pulse: the fill write has been issued to the macros

.. list-table:: ``walker`` to ``lookup_pipeline`` and the response queues
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``miss_table_free``
     - 6
     - Free miss-table entries, registered
   * - ``fill_valid``
     - 1
     - A fill is requested. Held with its payload until ``fill_done``.
   * - ``fill_vmid``, ``fill_plane``, ``fill_page``
     - 16, 2, 36
     - Key of the page
   * - ``fill_tlb_data``
     - 51
     - TLB data word bits 50:0
   * - ``fill_perm_valid``
     - 1
     - Write the permission cache too
   * - ``fill_perm_data``
     - 56
     - Permission-cache data word bits 55:0
   * - ``answer_valid``
     - 1
     - An answer is written into the response queue of ``answer_core`` this cycle
   * - ``answer_core``, ``answer_id``
     - 2, 4
     - Requester
   * - ``answer_pa``, ``answer_attr``, ``answer_perm``, ``answer_fault``
     - 32, 8, 3, 2
     - Response fields, zero but the fault on a fault

.. list-table:: ``maintenance`` to the arrays and the walker
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``scan_start``
     - 1
     - Pulse: start a scan with the scope below
   * - ``scope_kind``
     - 3
     - 2 VMID, 3 plane, 4 range, 5 all, as the command opcodes
   * - ``scope_vmid``, ``scope_plane``
     - 16, 2
     - VMID and plane
   * - ``scope_first``, ``scope_last``
     - 36, 36
     - First and last page of a range, IPA[47:12]
   * - ``scan_abort``
     - 1
     - Pulse: stop the scan at the current set
   * - ``mark_trackers``
     - 1
     - Pulse after both scans are done: mark and close every allocated tracker in scope
   * - ``drain_snapshot``
     - 1
     - Pulse to the response queues: start counting down their present entries

.. list-table:: Replies to ``maintenance``
   :header-rows: 1

   * - Signal
     - Width
     - Source
     - Meaning
   * - ``array_scan_done``
     - 1
     - ``lookup_pipeline``
     - Pulse: TLB and permission-cache scan finished or stopped
   * - ``walk_scan_done``
     - 1
     - ``walker``
     - Pulse: walk-cache scan finished or stopped
   * - ``marked_busy``
     - 1
     - ``walker``
     - A marked tracker has not yet retired
   * - ``drain_busy``
     - 4
     - ``response_queue``
     - Entries of the snapshot not yet taken, one bit per core

.. list-table:: ``walker`` and ``maintenance`` to ``realm_context``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``context_request``, ``context_vmid``
     - 1, 16
     - Walker asks for the context of a VMID. Held until ``context_grant``.
   * - ``context_grant``
     - 1
     - Combinational: the request is taken this cycle
   * - ``context_valid``
     - 1
     - Pulse, a fixed three cycles after the grant: the result below is valid
   * - ``context_found``, ``context_word``
     - 1, 256
     - Slot found, and its word
   * - ``commit_valid``, ``commit_slot``, ``commit_word``
     - 1, 6, 256
     - Maintenance writes a slot. Held until ``commit_done``.
   * - ``commit_done``
     - 1
     - Pulse: the slot and its VMID entry are written

Descriptor formats, the register map and the command scopes are in the interface document.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``tlb_tag_way0`` to ``tlb_tag_way3``
     - fakeram_256x64
     - 16.72 x 42.0
     - TLB tags
   * - ``tlb_data_way0`` to ``tlb_data_way3``
     - fakeram_256x64
     - 16.72 x 42.0
     - TLB data
   * - ``perm_tag_way0``, ``perm_tag_way1``
     - fakeram_256x64
     - 16.72 x 42.0
     - Permission-cache tags
   * - ``perm_data_way0``, ``perm_data_way1``
     - fakeram_256x64
     - 16.72 x 42.0
     - Permission-cache data
   * - ``walk_tag_way0``, ``walk_tag_way1``
     - fakeram7_128x64
     - 16.72 x 21.6
     - Walk-cache tags
   * - ``walk_data_way0``, ``walk_data_way1``
     - fakeram7_128x64
     - 16.72 x 21.6
     - Walk-cache data
   * - ``realm_context``
     - fakeram7_64x256
     - 33.25 x 46.8
     - Realm contexts

Each macro sits behind a wrapper (``sram_256x64``, ``sram_128x64``, ``sram_64x256``) whose instance carries the name above. The macros are single-port and write whole words. Their pins lie on the left edge on M4, and M1 to M4 are blocked over them. Their Liberty is typical only, so paths to and from them carry a 10% derate, and every figure that rests on them is an estimate. The project's own simulation models stand in for the kit's, which either OR a write into the old word or are empty.

Port timing and budgets
-----------------------

Port budgets count from the mean clock arrival at the registers. Every port input is captured by a register beside its pin, and every output is driven by a register, with two exceptions. The ready inputs ``coreN_rsp_ready`` and ``desc_req_ready`` drive the load enables of the output registers that they release, since a registered ready would need a second output register for every response and descriptor field. ``coreN_req_ready`` and ``coreN_rsp_valid`` are ANDed with the reset (see Clocks, resets and modes). Both kinds of path are timed against the port budgets below.

.. list-table::
   :header-rows: 1

   * - Path
     - Figure
   * - core port, inside the block
     - 1111 - 440 - 30 = 641 ps
   * - descriptor port, inside the block
     - 1111 - 560 - 30 = 521 ps
   * - AHB port, inside the block
     - 2222 - 1000 - 50 = 1172 ps
   * - scan ports in mode ``func``, outside the block
     - 555 ps, half the period (the ports are idle in functional operation); ``scan_in[0]`` against ``hclk``, since chain 0 begins with the ``hclk`` flops
   * - every port in mode ``shift``, outside the block
     - 4000 ps of the 10 ns tester period
   * - S2, macro clock to read register
     - 218 ps typical x 1.1 derate = 240 ps, before wire and setup
   * - macro input hold
     - 50 ps x 1.1 + 8 ps = 63 ps, before skew
   * - setup margin kept at freeze for the ECO
     - 50 ps at the slow corner, in mode ``func``

The crossings between ``clk`` and ``hclk`` (the request and acknowledge synchronizers, the reset-and-clear synchronizer and the qualified payload) are bounded to one ``clk`` period with ``set_max_delay -ignore_clock_latency``, and their hold checks are removed, since the two clocks have no fixed phase. ``rst_n`` is bounded the same way into ``reset_sync``.

Floorplan
---------

The floorplan, the outline derivation and the macro placement are given in floorplan.rst. The core is a 4:3 rectangle whose area is the synthesized standard-cell area plus the 11,427.6 um2 of macros, over 0.54. With 12 trackers this gives a core of 216.00 x 162.00 um (run 010).

Power grid and layers
---------------------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, straps on M5 to M9 with each layer joined only to the next, and the block's supply pins on M9 (floorplan.rst, Power grid). M5 straps cross every macro to reach its M4 supply pins. Static IR drop is at most 2.5% per rail, with 3 mW for each 256x64 and 64x256 macro and 1.5 mW for each 128x64, which is 39 mW of macro power in all.

RTL freeze
----------

The RTL is frozen at commit ba8010b, the last change to ``rtl/``. The frozen design has ``WALK_TRACKERS`` at 12, the lowest accepted value, and a core of 216.00 x 162.00 um in a die of 220.32 x 165.24 um. Synthesis gives 47,440 cells by its own count (47,423 by the sign-off's), against the requirements' estimate of about 48,000. The closure run placed 58,129 cells by the sign-off's count (run 019), and the rebuild of its post-route rounds 58,140 (run 021). By the flow's own count of the final database, without fill and taps, they are:

.. list-table::
   :header-rows: 1

   * - Cells
     - Run 019
     - Run 021
   * - logic from synthesis, with its resized and cloned gates
     - 47,498
     - 47,498
   * - repair buffers of placement, routing and the post-route rounds
     - 4,055
     - 4,055
   * - hold buffers
     - 2,835
     - 2,846
   * - clock tree, balance and macro clock buffers
     - 2,701
     - 2,701
   * - port buffers
     - 670
     - 670
   * - tie cells
     - 369
     - 369
   * - scan lockup latch
     - 1
     - 1

Scan adds no cell of its own beyond the lockup latch, since every flop is mapped to a scan flop. Later work on the layout and the kit update leaves ``rtl/`` and the frozen flow scripts as they are, and any change to the logic after freeze is an ECO on the routed database.

Verification
------------

The testbench, its runs and what each covers are described in verification.rst, and the protocol models in model.rst. The review findings and the test or run that covers each are in design_review.rst.
