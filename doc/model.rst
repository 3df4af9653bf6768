Protocol models
===============

The miss, fill and invalidation rules of Delphinium-MMU form its ordering and replay protocol. Two Murphi models check them. ``model/messages.m`` holds the cores, the walker, the descriptor channel and the command crossing, each acting on whole messages. ``model/pipeline.m`` holds the lookup pipeline cycle by cycle, with one TLB set, one permission-cache set, the trackers and the invalidation scan. Both are checked with Rumur, whose C output is compiled with ``cc -O2 -mcx16`` and run on four threads. ``make -C model model`` runs every configuration and ``make -C model model-faults`` runs the variants that must fail. Neither target runs in CI.

A message that the receiving state does not expect is an error. In the message model this covers a descriptor response for a tracker that is not waiting for one, an answer without a waiting request, a response that a core did not ask for, and an acknowledge that belongs to another command.

Checks
------

Order is checked by provenance rather than by descriptor values. Every cached entry, walk, queued response and lookup in flight carries a bit that is set when an invalidation is written (the AHB ``COMMAND`` write, or the arrival of the command in the pipeline model) and the item falls in its scope. Items obtained later start clear, and an item made from a marked one is marked. After busy falls, a core must never take a marked response for a page in the scope of the completed command. This is the guarantee of the interface document (Commands), which forbids any translation, fault or permission obtained, cached or queued before the command was written. It holds even where the page tables did not change. For invalidate range (opcode 4) the permission-cache entry of the range's 64 KB group, the walk-cache entry of its 2 MB span and every tracker in that span are in scope. Invalidate plane range (opcode 6) has the same scope without the walk-cache entry. Translations of other pages of the group are in the scope of neither.

.. list-table::
   :header-rows: 1

   * - Check
     - Model
     - Statement
   * - ownership
     - both
     - At most one open tracker per page. Each waiting request has exactly one answer on its way, and every miss-table entry belongs to a waiting request (messages). Every reserved queue slot belongs to one lookup in S1 to S5 or in the miss table, S5 never finds the miss table full, and a tracker answers only requests for its own page (pipeline).
   * - data
     - both
     - No two ways of the TLB set, or of the permission set, match. A response reaches only the core and page that asked for it, and a commit writes only a payload that software wrote.
   * - order
     - both
     - No response obtained before a completed invalidation of its page is taken after busy falls, and an acknowledge ends only its own command.
   * - progress
     - messages
     - From every state, a state with no waiting request and a state with busy clear can be reached (Rumur liveness, in the runs without resets).
   * - bounded progress
     - pipeline
     - Under steady traffic an invalidation completes within 4 cycles of the scan end, and a lookup is answered and taken within 21 cycles of S1.

A reset discards requests and ends commands, so progress is checked only in the runs without resets. Rumur's liveness pass took 150 s on 259,000 states of a smaller pipeline configuration, so the pipeline model uses bounded checks in a steady run instead. In that run both cores offer a lookup to either page in every cycle and take a response in every cycle, a walk ends within 2 cycles, and the hold window is exactly 6 cycles. Lookups to one page all the time are one of its cases.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - Part
     - Held as
   * - cores
     - 2, each with one request to page 0 or 1 at a time, and a one-entry response queue
   * - trackers
     - 2, with context read, level-2 read (skipped on a walk-cache hit), leaf read, fill, answers, hold window, marking and retirement
   * - miss table
     - 2 entries. A miss joins an open tracker of its page, waits behind a waiting entry of its page, takes a free tracker or waits. A tracker taken from the miss table takes every waiting entry of its page.
   * - descriptor channel
     - one read in flight per tracker, answered in any order, each with or without an error
   * - arrays
     - one TLB entry per page, one permission-cache entry for the 64 KB group that holds both pages, one walk-cache entry for the span of both pages, and the realm context as valid or absent
   * - maintenance
     - commit, invalidation by VMID, by a range holding page 0 and, in revision r1, by a plane range holding page 0. The walk-cache scan is one step in the first half of the scan, and the array scan, marking, wait for marked trackers, drain snapshot and drain follow.
   * - command crossing
     - AHB side, clk side, two-flop synchronizers for request, acknowledge and the core reset state, fabric reset and core reset with its clear

A lookup is one step. It hits when the TLB entry of its page and the permission-cache entry are both valid, and then queues its response. A miss is handed to the walker at once. A miss that starts a walk carries the permission-cache entry when it is valid, and that walk reads no auxiliary descriptor and fills no permission. A walk taken from the miss table always reads the auxiliary tree. The leaf read stands for the primary leaf and the auxiliary reads together. A walk that made those reads fills the permission-cache entry of the whole group along with the TLB entry of its page. No lookup enters while a scan runs, and no fill is written during a scan.

The constant ``REVISION`` selects the revision. Revision r0 answers a ``COMMAND`` write of opcode 6 with ERROR and no effect, so its runs never take one. Revision r1 takes it like the other invalidations. Its scan removes the TLB entry of page 0 and the permission-cache entry, passes over the walk cache, and marks every allocated tracker, since both pages lie in one span. With one plane, opcode 6 differs from opcode 4 only in the walk cache. The two pages in one group, with only page 0 in the range, are the smallest layout in which a walk outside the range fills a permission inside it. A walk of page 1 writes the group's entry, and a later miss of page 0 carries that entry to its own walk.

The crossing is checked on its own in a clocked run. There every synchronizer flop samples at its own clock edge, every hclk period holds at least one clk edge and every two consecutive periods at least three, and no lookups are made. At the first clk edge after a fabric reset, the first flop of the request synchronizer may still take the request high while the copy already sees the cleared payload, because the request's path can be slower than the payload's or the flop can resolve high. From the second edge on it takes the lowered request, as every crossing path is bounded to one clk period. The other runs hold the walker behind a crossing without latency that follows the corrected handshake.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
   * - ``messages``
     - walker, crossing without latency, both resets
   * - ``messages-progress``
     - as ``messages`` without resets, with the liveness checks
   * - ``messages-r1``
     - as ``messages`` in revision r1, with commits and opcode 6 as the only commands
   * - ``messages-r1-progress``
     - as ``messages-progress`` in revision r1, with every command
   * - ``messages-crossing``
     - clocked crossing, both resets
   * - ``messages-crossing-progress``
     - clocked crossing without resets, with the liveness checks

The run ``messages-r1`` writes no invalidation by VMID or by range. Revision r1 does not change them, the run ``messages`` covers them, and leaving them out keeps the run short.

The message model leaves out access types and permission faults, planes, the levels of the auxiliary tree, other groups and their permission-cache entries, generations and the tree-synchronization check (a missing realm stands for every fault found at the context), descriptor levels 0 and 1, descriptor contents, the commands invalidate plane and invalidate all (with one VMID and one plane, VMID and range cover their scopes), the rule that one tracker at a time reads the context macro, and the reservation of free trackers one cycle ahead (a miss takes any free tracker).

Pipeline model
--------------

The pipeline moves one cycle per rule, and each cycle runs S1 to S5 with the walker and maintenance, using the registered state of the cycle before. Between cycles a walk may end with a translation or a fault, a core of the general run may take the head of its queue, and an invalidation may arrive.

.. list-table::
   :header-rows: 1

   * - Part
     - Held as
   * - ports
     - 2 cores, each offering a lookup to page 0 or 1, or none, in every cycle, with round-robin arbitration
   * - response queues
     - first in, first out, 2 entries for core 0 and 1 for core 1, with slot reservation at S1
   * - credits
     - a free queue slot beyond those reserved, and more free miss-table entries than lookups in S1 to S5, counted without the lag of ``miss_table_free`` that the specification makes up for
   * - S1 to S5
     - array read in S1, S4 match against open trackers, the miss in S5 and waiting entries, hit written or miss handed over in S5
   * - arrays
     - one TLB set of 2 ways and one permission set of 2 ways, both pages in one 64 KB group
   * - fills
     - one at a time, read in S1, tags compared, write issued in S1 four cycles later, with the permission way written only when the walk read the permission descriptor
   * - trackers
     - 2, with walk, fill, hold window, answers over one port, closing, marking and retirement. Free trackers are counted from registered state. A miss at S5 takes one only when two are free, and otherwise waits in the miss table as the leader of its page.
   * - miss table
     - 2 entries, or 3 in the run ``pipeline-entries3``. A free tracker taken from the miss table takes every waiting entry of its page.
   * - scan
     - read and write of the modelled set in S1, with 4 cycles of other sets before it, or after it when the modelled set comes first. Lookups and fills are held off, every allocated tracker is marked at the scan end, then come the wait for marked trackers, the drain snapshot and the drain.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
   * - ``pipeline``
     - 2 miss-table entries, both scopes and both scan orders
   * - ``pipeline-entries3``
     - 3 miss-table entries, invalidation by VMID with the modelled set scanned first
   * - ``pipeline-steady``
     - steady traffic with the bounded checks

Three miss-table entries with both scopes ran for 650 s in an earlier version of the model, so that run is limited to one scope and one scan order. Three lookups in flight against two entries still exercise the miss-table credit in the run ``pipeline``.

The pipeline model leaves out the command crossing, both resets and commits, generations (every generation compare passes), VMIDs and planes (one of each), access types, the walk cache and its scan, the descriptor steps of a walk, the skid buffers, and the other 255 sets. Marking is one step at the scan end instead of a sweep of one tracker per cycle. Fills of unmarked trackers wait until that step, as the fill withdrawal window provides, so a tracker that the sweep would mark late behaves the same. The write of the modelled set follows its read at once, where the scan schedule puts it three cycles later, while lookups and fills are held off in any case. A core may withdraw an offer, which is looser than valid and ready. The hold window lasts at least 2 cycles and ends at any later cycle, which covers the design's 6 cycles. The answer port and the way chosen when every way is valid are free choices. Outside the steady run, a walk may take any number of cycles and a core may leave its responses in the queue for any time.

Decisions
---------

Writing the models required these decisions. Those marked as a proposed rule belong in the specification.

.. list-table::
   :header-rows: 1

   * - Subject
     - Decision
   * - walk-cache fill
     - The walk cache is written with the fill of the TLB and permission cache, so it is never written while a scan runs and never by a marked tracker. Written when the level-2 descriptor arrives, it fails (finding 3).
   * - synchronizers
     - The ``sync_cell`` flops have no reset, so a fabric reset does not clear the AHB side's view of the acknowledge.
   * - clocks
     - The checks assume that every hclk period holds at least one clk edge and every two consecutive periods at least three, which the clock ratio of 2 gives with a wide margin. With one clk edge in every hclk period, the late fall of the request after a fabric reset lets the acknowledge of the abandoned command rise one clk edge later, and a hold of 4 hclk edges after the reset fails while 5 pass.
   * - fabric reset
     - ``ahb_hresetn`` is low for at least one hclk edge, and a command written in the first cycle after the release would raise its request at the second edge after the release.
   * - clear after a core reset
     - The clear outlasts a round trip through the crossing, so the AHB side has ended its waiting command and the request has settled before the clk side takes a request again.
   * - ``STATUS.error``
     - Proposed rule: a command that ends with ``STATUS.error`` may have taken effect, since a commit written before the reset is kept. Repeating it is safe, because every command is idempotent.
   * - retirement
     - A tracker retires at the earliest in the cycle after it closes, so a miss matched at S4 in the cycle in which the tracker closes is in S5 when retirement is next considered.
   * - response queue
     - Proposed rule: each response queue is first in, first out, so the countdown of the entries present at the drain snapshot ends exactly when those entries have been taken.
   * - scan start
     - Lookups are not held while a command waits for a fill to finish, and a fill read is not started then.
   * - opcode 6 and the walk cache
     - The model counts the TLB entry, the permission-cache entry and the walk as obtained before opcode 6, and not the walk-cache entry, which opcode 6 leaves in place. The interface says so (section on revisions r0 and r1): a walk after opcode 6 may still use a primary-tree table descriptor read before it, and software that changed the primary tree uses opcode 2, 4 or 5.
   * - provenance of a walk
     - A walk counts as obtained before the command when any part of it was, a permission carried from the cache included, even when it ends in a fault. This can add failures but never hide one.
   * - hold window
     - No check fails in the run ``pipeline`` with a hold window of at least 1 cycle (763,979 states, 85 s), because the fill compares tags. The 6-cycle window saves walks and is not needed for correctness.

Findings
--------

Four counterexamples were found. Each one is replayed by a variant in ``make -C model model-faults``, and the committed models use the corrected rule.

1. Stale acknowledge after a fabric reset (``OLD_RAISE_WHEN_ACK_LOW``, clocked run). The specification raises a new request only once the previous acknowledge has fallen, as the AHB side sees it through its synchronizer. A commit runs and the clk side writes the slot. A fabric reset drops the request and clears busy. At the next clk edge the synchronized request still reads high, so the clk side raises the acknowledge of the abandoned commit. Software writes a new command in the first hclk cycle after the reset. The AHB side's synchronizer still shows the acknowledge low, so it raises the request one edge later. Two edges after that, it takes the old acknowledge as the new command's. Busy falls, the request falls with it, and the clk side abandons the new command. The acknowledge of an abandoned command can rise after the reset, so no reading of the acknowledge at that moment can exclude it. A hold of 3 hclk edges still fails and 4 passes.

   Proposed rule (Command crossing): "After a fabric reset the AHB side raises no request before the fourth rising edge of hclk after the last edge at which ``ahb_hresetn`` is sampled low. A command written earlier waits with ``STATUS.busy`` set. By then the clk side has seen the request fall and has lowered any acknowledge that it raised for the abandoned command."

2. Payload copied while a fabric reset clears it (``OLD_ACT_ON_COPY``, clocked run). A commit's request reaches the second synchronizer flop on the clk side. A fabric reset clears the ``TARGET`` and staging registers at the same hclk edge at which the request falls. At the next clk edge the clk side still sees the request, copies the registers while they change and starts the commit. The commit writes a word mixed from old and reset bits into a slot chosen by the changing ``TARGET`` bits, before the clk side sees the request fall. The specification's statement that the payload is stable for two clk cycles before the copy does not hold across a fabric reset.

   ``CONFIRM_CYCLES`` is the number of clk cycles after the copy in which the synchronized request must stay high. In the n-th of them the clk side sees the first flop's sample from n - 2 edges after the copy edge. With 2 cycles the last sample is the one at the copy edge, where the cleared payload can already reach the copy while the first flop still takes the request high. The clk side then acts on the cleared payload, which in the RTL is a commit of a zero word to slot 0 for VMID 0, since the opcode register has no reset. With 3 cycles the sample at the edge after the copy is required as well, and it is low whenever the reset reached any payload bit before the copy, because every crossing path is bounded to one clk period. A confirmation of 1 or 2 cycles fails and 3 pass. The RTL in ``rtl/`` confirms on 2 cycles, and ``eco/fix_rtl.patch`` makes it 3 on every level.

   Proposed rule (Command crossing): "The clk side copies the payload when it takes a request, and starts the command only if the first flop of the request synchronizer still samples the request high at the clk edge after the copy. Otherwise the copy is discarded without effect."

3. Old level-2 descriptor written into the walk cache during a scan (``OLD_WALK_FILL_AT_READ``, run ``messages``). A tracker reads the level-2 descriptor before an invalidation by VMID is written, and the response arrives after the walk-cache scan has passed. Under the reading that the walk cache is filled when the descriptor arrives, the old descriptor is written then. The tracker is marked at the scan end and fills nothing more, but the walk-cache entry stays, and after busy falls a new walk uses it. Step 6 of the walker says only that the walk cache is filled directly.

   The specification now holds walk-cache fills in the fill withdrawal window (Lookup pipeline), which closes this case, and the model follows it. Step 6 should still say that the walk cache is written with the fill and not when the level-2 descriptor arrives.

4. Second walk of a page whose leader waits (``OLD_WAITING_JOIN``, run ``pipeline``). Exactly one tracker is free, so a miss to page 1 reaches S5 and waits in the miss table as the leader of its page. The next miss to page 1, one cycle behind, matched it at S4 as the miss in S5. In the following cycle the miss table gives a tracker to the leader and takes the waiting entries that it holds, while the second miss reaches S5 and waits, as the leader did. Its entry enters the table one cycle too late for that allocation, so the next free tracker takes it and page 1 has two open walks. The fill compare keeps the TLB consistent, but a second walk of the page is made, which the coalescing rule forbids. Two misses to one page in consecutive cycles with one tracker free are enough. The same happens to a miss that matched a waiting entry at S4 in the cycle in which that entry is given a tracker, which ``pipeline-entries3`` also reaches.

   Proposed rule (Walker): "A tracker allocated from the miss table also takes a miss of its page that enters the miss table in the same cycle. A miss that matched a waiting entry, or the miss ahead of it, at S4 joins at S5 a tracker that its page has been given since, and waits only if there is none."

Testbench scenarios
-------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Scenario
     - Expected
   * - 1
     - Write a context commit, then assert ``ahb_hresetn`` for one hclk cycle, with its start swept over the clk cycles around the commit's acknowledge. Write an invalidation by VMID in the first hclk cycle after each release, with a TLB entry of that VMID present and its page table changed.
     - ``STATUS.busy`` stays set until the invalidation has run. No lookup returns the old translation after busy falls.
   * - 2
     - Write a context commit to one slot and assert ``ahb_hresetn`` in each hclk cycle from the ``COMMAND`` write to the acknowledge, with other slots in use. Repeat with the request's path to the clk side's synchronizer delayed by up to one clk period.
     - Translations through every other slot are unchanged. The target slot gives either its old or its new translation.
   * - 3
     - With walks in flight whose level-2 responses are held back by the descriptor channel, change a level-2 descriptor and write an invalidation by VMID. Release the held responses during the scan, and look up a page under that descriptor after busy falls.
     - The lookup uses the new level-2 descriptor. One walk reads it again from the descriptor channel.
   * - 4
     - Hold every tracker but one in walks with slow descriptor responses. Send two misses to page P in consecutive cycles, from one core and from two. Repeat with a miss to P queued in the miss table and a second miss to P in S4 in the cycle in which a tracker is freed and given to it.
     - The leaf descriptor of P is read once, and every request receives that walk's result.
   * - opcode 6 scope
     - In revision r1, let a walk of page P issue its read of the permission descriptor of P's 64 KB group and hold the response. Change that descriptor, then write opcode 6 for the VMID and plane of P, with a range that holds another page Q of the group but not P. Return the held read with the old descriptor in a cycle swept from the ``COMMAND`` write to the end of the scan, and look up Q after busy falls.
     - The walk of P answers its request and fills neither the TLB nor the permission cache. The lookup of Q returns the new permission.

Runs
----

The figures below come from one run of ``make -C model model`` and one of ``make -C model model-faults`` on this machine, with Rumur 2025.02.02 and four threads. State counts are after symmetry reduction over trackers, miss-table entries and, in the message model, cores.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 17,980,931
     - 206
     - pass
   * - ``messages-progress``
     - 578,011
     - 11
     - pass
   * - ``messages-r1``
     - 8,056,810
     - 90
     - pass
   * - ``messages-r1-progress``
     - 898,165
     - 17
     - pass
   * - ``messages-crossing``
     - 70,204
     - 1
     - pass
   * - ``messages-crossing-progress``
     - 1,382
     - 0
     - pass
   * - ``pipeline``
     - 787,434
     - 88
     - pass
   * - ``pipeline-entries3``
     - 440,984
     - 109
     - pass
   * - ``pipeline-steady``
     - 299,329
     - 19
     - pass

The whole of ``make -C model model`` took 9 min 48 s, and ``make -C model model-faults`` 4 min 1 s, in that run. Every variant below failed with the named check in it. The steady bounds are the least that pass, since a completion bound of 3 cycles and a response bound of 20 both fail.

.. list-table::
   :header-rows: 1

   * - Variant
     - Run it modifies
     - Check that fails
   * - ``OLD_RAISE_WHEN_ACK_LOW``, ``RESET_HOLD_CYCLES`` 3, ``CLK_EDGES_IN_TWO_HCLK_PERIODS`` 2, ``BUG_NO_ABORT``
     - ``messages-crossing``
     - acknowledge of another command ends this one
   * - ``OLD_ACT_ON_COPY``, ``CONFIRM_CYCLES`` 1 and 2
     - ``messages-crossing``
     - commit acts on a payload that a fabric reset changed
   * - ``OLD_WALK_FILL_AT_READ``, ``BUG_NO_MARK``, ``BUG_NO_DRAIN``
     - ``messages``
     - response obtained before a completed invalidation of its page
   * - ``BUG_NO_COALESCE``
     - ``messages``
     - one open walk per page
   * - ``BUG_ANSWER_KEEPS_ENTRY``
     - ``messages``
     - every waiting request has exactly one answer on its way
   * - ``BUG_RESET_KEEPS_MISSES``
     - ``messages``
     - no miss-table entry without a waiting request
   * - ``BUG_CHANNEL_SURVIVES_RESET``
     - ``messages``
     - descriptor response that the tracker does not expect
   * - ``BUG_MARKED_NEVER_RETIRES``
     - ``messages-progress``
     - every command ends
   * - ``BUG_READ_FAULT_ANSWERS_NOTHING``
     - ``messages-progress``
     - every request is answered
   * - ``BUG_PLANE_RANGE_BY_PAGE``
     - ``messages-r1``
     - response obtained before a completed invalidation of its page
   * - ``OLD_WAITING_JOIN``, ``BUG_NO_S5_MATCH``
     - ``pipeline``
     - one open walk per page
   * - ``BUG_TLB_FILL_NO_COMPARE``
     - ``pipeline``
     - no two ways of the TLB set match
   * - ``BUG_PERM_FILL_NO_COMPARE``
     - ``pipeline``
     - no two ways of the permission set match
   * - ``BUG_SCAN_DURING_FILL``, ``BUG_NO_MARK``
     - ``pipeline``
     - response obtained before a completed invalidation
   * - ``BUG_CREDIT_IGNORES_PIPELINE``
     - ``pipeline``
     - S5 finds the miss table full
   * - ``BUG_RETIRE_IGNORES_S5``
     - ``pipeline``
     - answer carries the walk of another page
   * - ``BUG_ANSWER_KEEPS_ENTRY``
     - ``pipeline``
     - every reserved slot belongs to a lookup in flight
   * - ``BUG_MARKED_STAYS_OPEN``
     - ``pipeline-steady``
     - invalidation does not complete under steady lookups
   * - ``RESPONSE_LIMIT`` 20
     - ``pipeline-steady``
     - lookup not answered under steady traffic

``BUG_PLANE_RANGE_BY_PAGE`` marks a tracker for opcode 6 only when its page lies in the range. A walk of page 1 that read its permission before the command was written is then left unmarked and fills the permission-cache entry of the group after the scan. Once busy has fallen, a miss of page 0 carries that entry to a new walk, whose answer gives page 0 the permission that the command should have removed.

No design fault that breaks only the response bound was found at this size. Three were tried in the steady run of an earlier version, before the tracker reservation was modelled, with both bounds at 40 cycles, and passed: marking trackers allocated after the scan end too, putting lookups ahead of fill reads, and letting a miss in S5 keep every freed tracker from the miss table. At most three lookups are in flight at this size, which is the likely reason. The response check is therefore seen to fail only with its bound set one cycle too tight. The assertions on queue overflow and on a response without a reserved slot were not seen to fail.
