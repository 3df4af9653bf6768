Delphinium-MMU verification
===========================

The unit is verified at its ports by one self-checking testbench, ``delphinium_mmu_tb``, written from the interface specification and the plan without reference to the RTL. It drives the four cores, the cluster cache and the AHB-Lite master, and judges every response against a reference model of the translation function. A short four-state simulation checks that no control output is unknown after reset.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/reference_model.sv``
     - Package ``reference_model``. The translation model (memory image with the history of every descriptor, realm contexts as committed, VMID match, tree-synchronization check, primary and auxiliary walks, merge and access check) and the scoreboard of outstanding requests.
   * - ``tb/descriptor_memory.sv``
     - The cluster cache. It answers descriptor reads after a random delay in random order, applies backpressure on ``desc_req_ready``, returns read errors for chosen addresses, and can hold chosen addresses for a set number of cycles.
   * - ``tb/delphinium_mmu_tb.sv``
     - Clocks and resets, the four core agents with response backpressure, the AHB-Lite master, realm and page-table builders, port checks, watchdogs and the tests.

``clk`` runs at the period given by ``+period_ns`` (1.111 ns) and ``hclk`` at 2.222 ns with a phase that depends on ``+seed``. The random runs also stretch an occasional ``hclk`` low phase, so the command crossing meets every phase relation. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every mismatch raises ``$error``.

Judging a response
------------------

Where the specification allows more than one outcome, the scoreboard accepts each allowed outcome and nothing else. The model keeps every value that a descriptor and every realm context has held, with its time. For a response taken at time *t* it enumerates the results that a walk or a cached entry could give from values held within a window ending at *t*:

* The window of the primary part (address, attributes, primary permission and generation) starts at the latest invalidation covering the page's TLB entry whose ``STATUS.busy`` was seen low before *t*, counted from the ``COMMAND`` write, or at the last core reset.
* The window of the auxiliary part starts likewise at the latest invalidation covering the page's permission-cache entry, so a range over a neighbouring page of the same 64 KB group counts.
* Translation and tree-synchronization faults are not cached, so their window also starts no earlier than the last moment before the request at which no request was outstanding.
* A TLB entry and a permission entry combine only when their generations are equal, and only a context that passed the tree-synchronization check can have filled them.
* A commit takes effect between its ``COMMAND`` write and the fall of busy, so both contents of the slot are allowed in that span. A commit does not shorten any window.
* A read error at an address set to fail sometimes allows a translation fault for every page whose walk passes it.

Directed tests then demand the single result of a walk made now (``translate_now``) where the specification leaves no choice, for example after an invalidation has completed.

The bench keeps two rules when it changes page tables, so that every mixed walk equals a walk over one set of values. Table descriptors of levels 0 to 2 are written only while their tree is unreachable, and later changes touch leaf descriptors only. A VMID never reuses a primary generation with another primary tree, so a walk-cache entry never points into a tree of another generation.

Port checks
-----------

Besides the scoreboard, the bench checks these rules at the ports in every run:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Response valid and payload stable until taken
     - Every core, every cycle
   * - One response for each accepted request, with its own ID
     - Scoreboard, and a drain at the end of every test
   * - Descriptor request stable until taken, IDs of outstanding reads distinct, reads only inside tables
     - Cluster cache model
   * - While ``rst_n`` is low (from the second edge) every ready, response valid, ``desc_req_valid`` and ``desc_rsp_ready`` is low
     - Every cycle
   * - After ``rst_n`` rises, ``coreN_req_ready`` rises within 544 cycles (540 for the clear and 4 for the synchronizer and registers), with ``desc_rsp_ready`` and every response valid low until then
     - Every clear
   * - ``desc_rsp_ready`` high outside a reset and its clear
     - Every cycle
   * - AHB reads and writes end after one OKAY cycle, a ``COMMAND`` write after one wait state with OKAY or the two-cycle ERROR
     - Every transfer
   * - ``ahb_hreadyout`` high during ``ahb_hresetn``
     - Every ``hclk`` cycle

Runs
----

The runs are listed in the ``bench`` entry of ``design.json`` and are named after their plusargs.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - Four realms that share one IPA layout, one per core and plane, 64 pages each. Their VMIDs put four pages in each TLB set from 40h to 7Fh and two groups in each of eight permission-cache sets, so every way of those sets holds an entry. After warm-up, four busy ports for 4,000 cycles, all hitting, then one busy port for 1,500 cycles. The run fails on a descriptor read in either phase, on fewer than 1,000 lookups or hits per 1,000 cycles with four busy ports, on a port whose share of those lookups differs from one in four by more than two, and on a hit of the single port that takes more than 6 cycles. Prints the throughput and latency figures. Its activity is the one used for power.
   * - ``test=idle``
     - The same realms, warm-up, then 20,000 cycles with clocks running and no request (``FIGURE idle_begin_ns`` and ``idle_end_ns`` bound the window). Then one request on every port in the same cycle and one on each port alone.
   * - ``test=review``
     - Directed tests of the review findings (table below).
   * - ``test=cases``
     - The five directed cases (table below).
   * - ``test=reset``, ``test=reset seed=2``
     - Register map, refused opcodes, command while busy, argument writes while busy. A core reset in the middle of each command kind, with every port offering a request through the reset and the clear. A fabric reset in the middle of each command kind, and in a VMID invalidation that waits on a marked walk or on a held response, each released with a write in the first ``hclk`` cycle, a read-back and a following command whose effect is checked. A reset with ``clk`` stopped. A reset while a core holds responses back. The two commit sweeps of the model findings.
   * - ``test=random seed=1`` to ``seed=4``
     - Six realm slots with the special cases of the VMID match (a VMID in two slots, a slot with the valid bit clear, a VMID never committed, a plane out of synchronization). Pages unmapped, with the page bit clear, under an invalid level 0 or level 2, under a level-2 descriptor that is not a table, with read errors always or sometimes, and auxiliary groups and paths missing. Random traffic from all cores with coalescing, random response backpressure, descriptor backpressure, delays and reordering. Forty operations in mid-traffic: leaf changes followed by an invalidation of each kind or none, moves of a realm to new trees and a new generation, planes put out of and back into synchronization, plain recommits, long response holds and new traffic settings. A final invalidate-all and a check of sampled pages against the current tables. Each run fails if it did not return every fault code, a descriptor error, reordering and backpressure, every invalidation kind and a long hold.
   * - ``test=contexts``
     - A realm in each of the 64 context slots, the even ones at generation 0, and a first lookup of a new page of each. Then, for every pair of adjacent slots and six pairs across groups of eight (0 and 63, 6 and 14, 7 and 55, 15 and 48, 31 and 32, 54 and 62), the lower slot's VMID is committed into the upper slot with other trees, and new pages are looked up: the lower slot must win, the upper slot's own VMID must give a translation fault, and with the lower slot committed invalid the upper slot must be used. Every page is mapped in each tree that holds its VMID, to its own address, and judged exactly.
   * - ``test=walks``
     - Sixteen pages walked at once, which is every one of the 12 trackers plus four misses waiting for one. With the leaves held 300 cycles, two more misses to each page must join its walk, so each leaf is read once, and every tracker number must appear on the descriptor channel. With the leaves held 400 cycles and the pages remapped, a VMID invalidation must wait for every walk in flight, and the pages then return their new translations and hit. A read error at each level of the primary tree and of the auxiliary tree, in turn, on sixteen pages at once, must give a translation fault on each and reach all 12 tracker numbers. Two misses to one page with one tracker free, as in the model findings.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Check
   * - 1, back-to-back hits of other VMIDs
     - ``workload``, ``review``
     - Four cores of four VMIDs hit every cycle, each response judged by the scoreboard
   * - 2, miss table full
     - ``review``
     - 180 distinct misses from four cores with 60 to 120 cycles per read. Every request answered, and the ports seen to stall. The internal assertion that S5 never finds the table full is not reachable from the ports.
   * - 3, same-page misses in consecutive cycles
     - ``review``
     - Six misses to one page from one core and twelve to another page from four cores. Exactly one read of each page's leaf, then hits. At most one way per set is checked only through the results.
   * - 4, invalidation with walks in flight
     - ``review``, ``walks``
     - For VMID, plane and range: walks held in flight 300 cycles, their pages and warm pages remapped, invalidation, every answer taken before busy fell, then only the new translations. The same for a VMID invalidation with all 12 trackers walking.
   * - 5, idle gap then a request on each port
     - ``idle``, ``review``
     - Requests after 20,000 and 3,000 idle cycles, judged exactly
   * - 6, idle power
     - none
     - The ``idle`` run gives the activity; the figure belongs to the idle power script
   * - 7, AHB write in the first cycle after the fabric reset
     - ``reset``
     - Write in the first ``hclk`` cycle after release, then read-back
   * - 8, reset in the middle of every command kind
     - ``reset``
     - Both resets during commit, invalidate VMID, plane, range and all, and a fabric reset while an invalidation waits on a marked walk or a held response. ``STATUS`` reads error after a core reset and is clear after a fabric reset. The next command runs and has its effect.
   * - 9, reset with the clock stopped, and responses held through a reset
     - ``reset``
     - Ports stay not ready for a clear after a reset made with ``clk`` stopped, and the VMID match is empty. No response appears after a reset of a core that held its responses back with a full queue.
   * - 10, 11
     - none
     - Skew, hold and ECO timing are judged on the layout
   * - 12, four VMIDs sharing an IPA layout
     - ``workload``
     - No descriptor read while four realms with one layout hit, with all four TLB ways and both permission-cache ways of their shared sets in use
   * - 13, invalidation timing and result
     - ``review``
     - Invalidate all takes at least 512 cycles (a scan of 256 sets at two cycles each) and the page changed before it returns its new translation, then hits. After a range invalidation of each realm's pages 5 to 9, a plane invalidation that matches no entry, one that matches a realm, and a VMID invalidation, every warm page is looked up. A page outside the scope must hit within 6 cycles with no descriptor read. A page inside it must read its leaf again, and the first page of a group whose permission entry was in scope must read the group's descriptor again.
   * - 14, generation change with a valid permission entry
     - ``review``
     - After a move to a new generation, the walk of a page of a cached group reads the auxiliary leaf, and the page then hits

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - 1, stale group permission
     - ``cases``
     - B's auxiliary read is held 1,500 cycles. Write on A is revoked and A's range invalidated while B's walk is in flight. Afterwards a write and a read-modify-write to A get a permission fault.
   * - 2, generation move and refill
     - ``cases``
     - A at generation 4, trees moved to generation 5 without invalidation, B refills the group. A then returns its new address exactly, and hits four times.
   * - 3, invalidation of a walk under lookups
     - ``cases``
     - Four cores look up P every cycle while its walk is in flight and its VMID is invalidated. Busy must fall within 3,000 ``hclk`` cycles, and P is then walked again.
   * - 4, held response and busy
     - ``cases``
     - Core 2 holds a hit response. The page is unmapped and its VMID invalidated. Busy must stay set over 1,200 reads of ``STATUS`` until core 2 takes the response, and the page then faults.
   * - 5, miss among hits
     - ``cases``
     - One miss followed by 1,500 hits on core 0, which takes a response every second cycle. The miss must be answered within 1,000 cycles.

Model findings
--------------

Three counterexamples of the protocol models (Protocol models, Findings 1, 2 and 4) are replayed at the ports. Finding 3 concerns the order of a walk-cache fill inside the walker and has no scenario here.

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - Check
   * - 1, stale acknowledge after a fabric reset
     - ``reset``
     - Busy set after an invalidate-all written in the first ``hclk`` cycle after a one-cycle fabric reset, and the old translations gone when it clears
   * - 2, payload cleared during the copy
     - ``reset``
     - A commit cut by a one-cycle fabric reset leaves its slot with the old or the new realm and every other slot unchanged
   * - 4, second walk of a page whose leader waits
     - ``walks``
     - One leaf read for two misses to one page in consecutive cycles while exactly one tracker is free

Both commit sweeps hold ``ahb_hresetn`` low for exactly one ``hclk`` edge. The trials of a sweep place that edge at each of the 24 ``hclk`` cycles after the ``COMMAND`` write, one cycle per trial, which covers the copy, the slot write, the acknowledge and the idle cycles after it.

In the acknowledge sweep, sixteen warm pages of one realm are remapped before each trial, and the swept command is a recommit of another realm with its own contents. An invalidate-all is written in the first ``hclk`` cycle after the release. Its write must be answered OKAY, ``STATUS`` must then read busy, and busy must clear without error within 3,000 ``hclk`` cycles. Each remapped page must then return its new translation. An acknowledge of the cut commit taken for the invalidation would end it early and leave the old translations in the TLB.

In the payload sweep, slot 5 holds one realm and is committed with another of a different VMID, trees and generation. Twenty ``hclk`` cycles after the release ``STATUS`` must read 0, and an invalidate-all removes every cached entry. Exactly one of the two VMIDs must then translate its page, and the scoreboard judges that translation against the contents it belongs to. Lookups through slots 0, 1, 4, 6, 7 and 10 must return their realms' translations exactly. Every mix of the slot bits of ``TARGET`` with their reset value names one of slots 0, 1, 4 and 5, so a commit into a slot chosen by changing bits is seen. The old realm is committed again before the next trial.

In the ``walks`` run, eleven walks are held for 300 cycles at their leaf reads, so exactly one of the 12 trackers is free. Two misses to one new page are then offered together, first both on core 0, which must take them in consecutive cycles, then on cores 0 and 1 with another page. The page's leaf must be read exactly once, both misses answered, and the page must then hit.

Results
-------

The twelve runs above, built with Verilator 5.046 by ``verilator --binary --timing``, all pass in the bench check of ``signoff run signoff/delphinium_mmu.toml --only design,bench``. Their Verilator wall times in that check add up to 5.7 s, of which the two ``reset`` runs take 2.2 s at about 90,600 cycles each.

.. list-table:: Figures of ``test=workload``
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``lookups_per_kcycle``
     - at least 1000
     - 1000
   * - ``hits_per_kcycle``
     - at least 1000
     - 1000
   * - ``hit_latency_cycles``
     - at most 6
     - 6

In the same check every port took 1,000 of the 4,000 lookups of the window, the ``review`` run measures an idle invalidate-all at 557 cycles from the ``COMMAND`` write to busy read low, and every ``reset`` run a clear of 522 cycles.

The scenarios of the model findings were also run on the RTL of the commit before the crossing fix (no request before the fourth ``hclk`` edge after a fabric reset, and a command started only if the request is still seen two cycles after the copy), built the same way with the present bench. Both ``reset`` runs fail there and pass on the fixed RTL. The ``walks`` run passed on both, because the fix does not touch the walker. That ``walks`` result comes from a first version of the scenario that mapped its pages at the start of the run. They are now mapped just before use, so that the earlier tests of the run draw the same random values as before.

.. list-table::
   :header-rows: 1

   * - Scenario
     - RTL before the crossing fix
     - Present RTL
   * - Acknowledge sweep
     - Fails in the trial with the reset 4 cycles after the ``COMMAND`` write (both seeds). ``STATUS`` reads 000 right after the invalidate-all write, and all 16 remapped pages return their old translations.
     - Passes all 24 trials
   * - Payload sweep
     - Fails from the trial at cycle 2 on (both seeds). The realm in slot 0 is lost and its VMID gives a translation fault, as after a commit into slot 0 from the cleared ``TARGET``.
     - Passes all 24 trials
   * - Leader waits
     - Passes
     - Passes

Mutants and coverage
--------------------

``signoff run signoff/delphinium_mmu.toml --only bench,coverage,mutants`` catches 26 of 30 mutants in the main draw and 18 of 20 in the control draw, with ``WALK_TRACKERS`` at 12. Before the workload filled every way and the ``contexts`` and ``walks`` runs were added, it caught 19 and 17.

With the crossing fix the commands take longer, which shifts the timing of the random runs. Mutant 17 (one bit of the miss table's answer arbiter stuck at 0) was then no longer caught by ``test=random seed=1`` and the main draw fell to 25 of 30. The run ``test=random seed=4`` was added, and it catches that mutant. Mutant 105 lies in the crossing code of the fix itself.

Surviving mutants
~~~~~~~~~~~~~~~~~

Six mutants survive, and no check in the bench catches them. Three change nothing at the ports (28, 92 and 105). Two change only the cycles and tracker IDs with which the walker issues descriptor reads (9 and 15), and one changes only which registers are clocked while the unit is idle (4). The specification states no walk latency, no order of walk-cache fills and no cycle in which a tracker retires, so there is no figure against which 9 could be checked. Mutant 15 delays the read that follows a table descriptor. The specification did not give the cycle of that read when the draw was made, and it now does (section Walker of the specification). The sentence was written from the present RTL after its timing was measured in simulation. The specification also states the enable of the maintenance gate and that every coarse gate is closed while no request is present (section Clocks, resets and modes), which mutant 4 breaks. The bench checks neither rule, because by the sign-off's rules it does not look inside the design, and it does not time descriptor reads. Two unit benches check the rules instead, and each fails on its mutant (rows 4 and 15 below). The sign-off draw runs only the bench, so it still counts 4 and 15 as survivors. ``make unit`` runs every unit bench, and ``make unit-mutants`` applies each of the two mutations (``tests/cases/mutant_4.patch`` and ``mutant_15.patch``) to a copy of ``rtl/`` under ``build/unit`` and requires its bench to fail. CI runs both. The idle power script measures the power of the whole block and was not run on mutant 4.

Each survivor was judged by reading the lines of the RTL given below. No formal proof was made. The mutants were also simulated outside the repository with the bench unchanged. Each mutation was applied by hand to a copy of ``rtl/``, the twelve runs were repeated with Verilator 5.046, and every output port was compared with the unmutated RTL at every ``clk`` and ``hclk`` edge. This comparison is not part of any check.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Mutant
     - Change
     - Reading of the RTL
   * - 4
     - ``maintenance.v`` line 53, ``command_start`` stuck at 1 in the enable of ``maintenance_gate``, so the gate is always open
     - The gate clocks the sequencer of ``maintenance.v`` (lines 62 to 169) and the command copy of ``command_crossing.v`` (lines 139 to 150), and nothing else. The copy loads only under ``command_take``, which both enables contain. In state ``IDLE`` the sequencer holds its state, and each of its pulses is cleared at the edge after it is set, which the unmutated enable also clocks through ``!command_idle``, ``command_done`` and ``scan_abort``. The only registers that the extra edges change are ``array_seen`` and ``walk_seen`` when a scan ends straight into ``IDLE``. Both are read only in states ``SCAN`` and ``ABORT`` (lines 45 to 48) and are cleared at the ``command_take`` edge, which comes before any ``command_start``. The ports therefore see no change, and only the clocking of these registers differs, which costs power. The unit bench ``tests/unit/maintenance_tb.sv`` drives ``maintenance`` alone through the clear, every command kind and an abort in each state, and counts the edges of ``command_clk``. In every cycle in which the sequencer is idle and no command is taken, started or ending, the gate must pass no edge. On the RTL its 1,469 checks pass, 880 of them in such cycles. With the mutation applied to a copy of ``rtl/``, 894 checks fail.
   * - 9
     - ``round_robin.v`` line 12 in ``walker.walk_fill_arbiter``, ``above[4]`` stuck at 0 in ``request & above``, so tracker 4 is never taken as lying above the pointer
     - Tracker 4 is granted only when no other waiting tracker lies above the pointer and none below 4 waits (``round_robin.v`` lines 11 to 35, ``walker.v`` lines 816 to 861). Its fill can therefore follow the fills of other trackers, and it still carries its own VMID, span, generation and base. Fills are held in the invalidation window (``walker.v`` line 822) and a mark withdraws a fill not yet made (``walk_tracker.v`` lines 250 to 255), so a later fill is never written across a scan. At most the walk cache lacks an entry that the unmutated RTL would hold, for instance after a plane invalidation, which does not scan the walk cache but marks the tracker, and a later walk in that span then reads levels 0 to 2 again. Tracker 4 retires only after its fill (``walk_tracker.v`` line 136), so its next walk and the walk-cache hits of later walks in its span can move by some cycles.
   * - 15
     - ``descriptor_port.v`` line 64, ``bypass_request && !stage_valid`` stuck at 0, so a table descriptor never takes the bypass
     - Without the bypass, the tracker's next read is raised as pending at the edge after the response (``walk_tracker.v`` lines 194 to 200) and is granted by the round robin in the following cycle (``descriptor_port.v`` lines 36 to 100), with the same address and ID. ``bypass_sent`` (``walker.v`` lines 616 to 622) only masks a pending bit that the bypass has already served. Each table level after the first leaves one or more cycles later. The unit bench ``tests/unit/descriptor_channel_tb.sv`` runs ``walker`` with 12 trackers against a descriptor memory, through single walks at response latencies of 1 to 8 cycles and 400 random misses with request backpressure. Wherever the rule of the specification applies, the next read must be presented in cycle t + 2. On the RTL its 2,363 checks pass, and the rule applies to 337 reads. With the mutation applied to a copy of ``rtl/``, the rule applies to 241 reads, and each of them comes a cycle late and fails.
   * - 28
     - ``walk_tracker.v`` line 136 in tracker 3, ``done`` stuck at 1 in ``retire``
     - ``closed`` is set with ``done`` at a context fault (lines 179 to 182), at a walk fault in the edge that also sets ``done`` (lines 212 to 219), at the end of the hold window, which starts only after the fill (lines 230 to 237), and by a mark (lines 250 to 255). Only a mark can close a tracker that is not done. From the edge that allocates a tracker, the miss-table entries of its misses are valid and assigned to it (``miss_table.v`` lines 89 to 101, with the entry of a miss at S5 guaranteed by the credit taken at S1), so ``waiting`` is high (lines 120 to 141). An entry is answered only once its tracker is done (lines 135 to 143, 174 to 175 and 260 to 268). ``waiting`` is therefore high whenever tracker 3 is allocated, closed and not done, and ``retire`` is low with or without the mutation.
   * - 92 (control)
     - ``walk_tracker.v`` line 124 in tracker 11, ``!response_error`` stuck at 1 in ``aux_leaf``, so a read error at the auxiliary leaf with data bit 63 set also counts as a leaf
     - The error raises ``walk_fault`` (line 122), so the walk ends with a translation fault and ``tlb_fill`` stays low (lines 212 to 223). The extra loads of ``permission_valid``, ``aux_pointer``, ``permission_high`` and ``aux_permission`` (lines 209, 291 to 303 and 314 to 323) reach only the fill multiplexer, which selects a tracker only while its ``tlb_fill`` is high (``walker.v`` lines 743 to 814), and the answer, which is zeroed on a fault (``walker.v`` lines 921 and 933 to 940). The next allocation clears ``permission_valid`` and loads ``aux_permission`` (lines 171 and 314 to 318), and its setup loads ``aux_pointer`` (lines 291 to 293). ``permission_high`` is loaded again by the next leaf that sets ``permission_valid``. Until then it reaches only the write data of the permission macros while their write enables are low (``lookup_pipeline.v`` lines 317 and 357).
   * - 105 (control)
     - ``command_crossing.v`` line 122, ``settling && !request_seen`` stuck at 0, so a take is not ended when the synchronized request falls during its two settling cycles
     - The request falls during settling only at a fabric reset (lines 60 to 73). Otherwise it falls after an acknowledge, or while the core domain is in reset or clearing, when the clk side is itself in reset or ``maintenance`` is not idle. With the mutation the settling cycles run out, ``confirm`` stays low because the request is low (line 104), and no command starts. ``running`` stays high for one or two cycles more, and ``command_abort`` then pulses once (line 116), which ``maintenance`` ignores in state ``IDLE`` (``maintenance.v`` lines 100 to 109), the state that ``command_take`` requires. While ``running`` is high no new take can happen, but the AHB side raises no request before the fourth ``hclk`` edge after the reset (lines 46 to 56), at least eight ``clk`` cycles, and the request then passes ``request_sync``.

.. list-table:: Survivors simulated outside the repository
   :header-rows: 1

   * - Mutant
     - Runs passed
     - Output ports against the unmutated RTL
     - Where the mutated logic acts, over the twelve runs
   * - 4
     - 12 of 12
     - Equal in every run
     - The mutant's gate is open in every cycle of every run. Unmutated, it is open in 554 of the 23,919 cycles of ``test=idle``, during the reset and the clear after it.
   * - 9
     - 12 of 12
     - Equal in 7 runs. In ``idle``, ``cases`` and ``random`` seeds 1, 3 and 4 some descriptor reads leave with other tracker IDs, in another order, because a moved retirement changes which trackers are free.
     - The grant differs in 19 of 2,323 walk-cache fills
   * - 15
     - 12 of 12
     - Different in every run from the first table read that the bypass would have sent, which leaves one or more cycles later with the same address and ID. ``test=workload`` takes 9,062 cycles against 9,053.
     - The bypass is granted 25,770 times
   * - 28
     - 12 of 12
     - Equal in every run
     - Tracker 3 is allocated, closed and not done in 926 cycles of ``test=cases``, and in none of them is the rest of its retire condition true
   * - 92 (control)
     - 12 of 12
     - Equal in every run
     - 8 read errors at tracker 11's auxiliary leaf with data bit 63 set, in the ``random`` runs
   * - 105 (control)
     - 12 of 12
     - Equal in every run
     - The synchronized request falls during settling 4 times, twice in each ``reset`` run

``signoff run signoff/delphinium_mmu.toml --only bench,coverage,mutants`` reaches 99.3% of the RTL's lines (1,094 of 1,102) and 99.0% of its branches (482 of 487) over all runs.

Revision r1
-----------

Revision r1 is verified by the same testbench with ``eco/r1_tb.patch`` applied. ``make r1-src`` copies ``rtl/`` and ``tb/`` to ``build/r1/src``, applies ``eco/r1_rtl.patch``, ``eco/r1_tb.patch`` and the mend ``eco/fix_rtl.patch`` there with ``patch -p0``, and writes the level's design file with ``eco/patched_design.py``. ``tb/`` is not changed and keeps judging r0. The bench already has the twelve runs that sign-off allows, so the patch adds no run. The new checks are placed in the ``reset``, ``review``, ``cases`` and ``random`` runs.

In the patched reference model, opcode 6 covers a TLB entry whose VMID and plane equal the target's and whose page lies in the range, and a permission-cache entry whose VMID and plane match and whose 64 KB group overlaps the range. A range whose first page lies above its last covers nothing, for opcode 4 as well. The register image holds ``REVISION`` at 1, and opcode 6 is no longer among the refused opcodes.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``test=reset``, ``test=reset seed=2``
     - ``REVISION`` reads 1 after power-on, after a write of 0 and one of all ones, both answered OKAY, and after each fabric reset. Opcode 6 is refused with ERROR while a command is busy and while ``rst_n`` is low. A core reset and a fabric reset in the middle of opcode 6, as for the other command kinds, and after the fabric reset an opcode 6 that must have its effect.
   * - ``test=review``
     - Opcode 6 over pages 20 to 41 of realm 1 on its own plane, then over every page of realm 2 on plane 0, where it holds no entry, each followed by the lookups of finding 13. Walks held in flight across opcode 6, as in finding 4.
   * - ``test=cases``
     - The plane-range cases below, after the five directed cases
   * - ``test=random seed=1`` to ``seed=4``
     - Opcode 6 after leaf changes, once in the fixed part of each run and at random later. The run fails if it issued no opcode 6.

Plane-range cases
~~~~~~~~~~~~~~~~~

Two realms (VMIDs 6100h and 6240h) map one layout of 64 pages, two 64 KB groups on each side of a 2 MB boundary, with random permissions. All four planes of both realms are looked up, 512 keys, and the VMIDs put two of them in each TLB set and two groups in each permission-cache set that they use, so nothing is evicted. Before each scope case the arrays are emptied by an invalidate-all and every key is looked up again. The leaves of the pages from first to last and the permission descriptors of the groups around them are then changed on every plane of both realms, and opcode 6 is written. Afterwards a key in the TLB scope must return the new tables and read its leaf again, and a key whose group alone is in scope must return the new permission, the first such key of a group reading the group again. Every other key must hit within 6 cycles, with no descriptor read and with the result it had before the change.

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Range (pages counted from IPA page 6001E0h)
   * - One page
     - 6100h, plane 1
     - 37 to 37
   * - Range ending inside a group
     - 6100h, plane 2
     - 33 to 52
   * - Range across a 2 MB boundary
     - 6240h, plane 3
     - 27 to 36
   * - First above last by its high word
     - 6100h, plane 0
     - 40 with ``RANGE_FIRST_HIGH`` raised by 1, to 50
   * - First above last in one group
     - 6100h, plane 0
     - 45 to 43

Two cases then hold walks in flight across opcode 6, after an invalidate-all. In the first, the read of the auxiliary leaf by the walk of page P is held for 1,500 cycles. Write permission is then revoked for page Q of the same group and plane, and opcode 6 is written for Q alone. Busy must not fall before P is answered. Q must then give a permission fault for a write, a read-modify-write and an execute, and P must read its leaf again, because its tracker was in scope and did not fill. In the second, five walks are held at their leaves. Two are in scope, a page in the range and a page of the range's 2 MB span outside it, and are held for 1,000 cycles. Three are out of scope, by plane, by VMID and by span, and are held for 3,000 cycles. The two pages in scope are remapped before the command. Busy must fall after both answers in scope and before any answer out of scope. The pages in scope must then read their leaves again and return their new translations, and the pages out of scope must hit.

Results of revision r1
~~~~~~~~~~~~~~~~~~~~~~

The first run of the patched bench, ``signoff run signoff/delphinium_mmu_r1.toml -D r1=build/r1tb --only design,bench --out build/signoff/r1tb -j 4``, passed 15 of the 16 bench items and failed ``test=cases`` at its last case, first above last in one group:

.. code-block:: text

   first above last in one group: vmid 6100 plane 0 page 000600200 out of scope got fault 2 pa 00000000 attr 00 perm 000 in 51 cycles with 5 descriptor reads, expected a hit with fault 0 pa 04001769 attr c8 perm 110

The command had removed the permission-cache entry of the group that holds both ends of the empty range. ``tag_match`` compares the group number of a permission-cache entry with ``RANGE_FIRST`` and ``RANGE_LAST`` shifted down to groups, and that compare is true for the group of both ends whenever they lie in one group. Opcode 4 uses the same compare, and the walk cache and the tracker scope compare 2 MB spans the same way. ``eco/r1_rtl.patch`` now scans a range command whose first page lies above its last with no scope (``maintenance.v``), for opcodes 4 and 6, and the case stays in the run.

On the corrected patch, ``signoff run signoff/delphinium_mmu_r1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/r1-function`` ends in ``SIGNOFF PARTIAL`` with every judged check passing, and CI repeats it (``make ci-r1-function``):

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Measured
   * - bench
     - every run passes
     - 16 of 16 items, the longest run (``test=reset``) about 1 s
   * - coverage, lines
     - 90%
     - 99.3%
   * - coverage, branches
     - 90%
     - 99.0%
   * - mutants, main draw
     - 26 of 30
     - 26 of 30
   * - mutants, control draw
     - 14 of 20
     - 18 of 20

The five points that coverage misses are r0 lines (the ``default`` arms of two case statements, the abort of a finished scan in ``maintenance``, and the dropped fill in the walker and its tracker), none in r1's changes. The survivors are mutants 4, 9, 15, 28, 92 and 105, those of r0 described above, and no mutant of either draw lies in a line that r1 changes. Five mutations of those lines were therefore applied by hand to a copy of the first r1 RTL, outside any check, and ``test=cases`` fails on each: the walker never marking for opcode 6, the walker's opcode-6 scope without its plane compare or without its span compare, and the array scope of opcode 6 without its plane compare or without its range compare. The empty-range scan added afterwards was not mutated by hand. Its cases are the two first-above-last cases of the table above.

The patched bench was also run on the r0 RTL, in ``build/r1tb_r0`` with ``rtl/`` as released, ``eco/r1_tb.patch`` alone and a design file from ``eco/r1_design.py`` (now ``eco/patched_design.py``), by ``signoff run signoff/delphinium_mmu_r1.toml -D r1=build/r1tb_r0 --only design,bench --out build/signoff/r1tb_r0 -j 4``. It ends in ``SIGNOFF FAIL`` with 8 of 16 bench items passed. ``test=review``, ``test=cases`` and the four ``random`` runs fail on ``COMMAND 6 answered ERROR``, and both ``reset`` runs on ``register 03c read 00000000, expected 00000001``. ``workload``, ``idle``, ``contexts`` and ``walks`` pass, since they use neither opcode 6 nor ``REVISION``.

Mend of two RTL faults
----------------------

``eco/fix_rtl.patch`` mends the walker's tracker reservation and the command crossing's confirmation (``doc/design_review.rst`` rows 29 and 30). Each level carries it, and each level's function group judges the mended sources with the locked testbench: ``make ci-function`` the mended r0 in ``build/fix/flow/src`` and ``make ci-r1-function`` r1 with the mend.

.. list-table::
   :header-rows: 1

   * - Item
     - Mended r0
     - r1 with the mend
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage, lines
     - 99.3%
     - 99.3%
   * - coverage, branches
     - 99.0%
     - 99.0%
   * - mutants, main draw
     - 26 of 30
     - 26 of 30
   * - mutants, control draw
     - 18 of 20
     - 18 of 20

The survivors are mutants 4, 9, 15, 28, 92 and 105 of r0, and none lies in a line that the mend adds. Mutant 105 holds the crossing's abandon of a settling copy off, which the sample after the copy still catches, since a fallen request cannot rise again within four hclk edges. The five points that coverage misses are those of r0 above. The latency from the ``COMMAND`` write to the start of the command grows by one ``clk`` cycle, and the bench's figures are unchanged: an idle invalidate-all 557 cycles, the clear 522 cycles, and a hit in 6.

The locked bench sees neither fault. The walker's costs only walk time, which the bench does not judge walk by walk, and the crossing's needs a path delay that zero-delay RTL does not have. Two unit benches test them, and ``make fix-unit`` runs each on the mended r0 and r1, where it must pass, and on the released RTL, where it must fail by its own checks (CI step ``ci-fix-unit``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Input
     - Released RTL
     - Mended r0 and r1
   * - ``tests/unit/walker_reserve_tb.sv``
     - a 12-tracker and a 24-tracker walker, every tracker held on its leaf read, all but two answered together, the next 60 cycles later and the last after a gap of 5 to 13 cycles, then one new page a cycle at S5, with the second round's offset swept over 0 to 60 cycles (12) or 0 to 160 (24). Every tracker must be reading within 400 cycles, and every answer must be right, once, and after its read was released.
     - 10 of 549 rounds fail with 12 trackers and 9 of 1,449 with 24, each with one leader waiting beside a free tracker
     - every round passes, the last walk starting within 54 cycles (12) or 148 (24)
   * - ``tests/unit/command_crossing_tb.sv``
     - the crossing with the AHB slave's staging registers, a commit, and a one-cycle fabric reset at hclk edges 1 to 3 after the write, over every clk phase in 1 ps steps, at hclk periods of 2,230 and 2,400 ps, with the request's path to its synchronizer delayed by 100 or 300 ps (a transport delay forced onto the synchronizer's input). A commit of any payload other than the staged one fails, and so does a commit after a reset that came before the copy.
     - 8, 8, 100 and 178 bad commits (slot 0, VMID 0, zero word) in the four configurations
     - none

``make -C model model`` checks the mended confirmation in the message model's clocked run, where the request's synchronizer may take the raised request for one clk edge after a fabric reset, and the released confirmation fails there (``model-faults`` variant ``confirm-2``, ``doc/model.rst``). The four-state check passes on the mended r0 as on ``rtl/``.

Neither bench bounds the clock skews on which the confirmation relies. ``make check-crossing`` (``tests/checks/crossing.tcl``) computes the crossing's margin, as ``doc/plan.rst`` (Command crossing) defines it, for each of the 355 payload bits on a level's routed database at SS and FF, and each level's own checks run it. Its bad case plants a delay of one clk period on the request's net into its synchronizer (``tests/cases/crossing_request_late.tcl``), and the check fails on it at both corners (``make fault-crossing``: -256.3 ps at SS and -182.9 ps at FF on run 046's database). The smallest margins of the mended levels are 854.6 ps at SS and 948.8 ps at FF, on the derivative (``runs/047_mended_levels.rst``).

Four-state check
----------------

``tests/xcheck/run.sh`` simulates the RTL with the project's macro models in Icarus Verilog (``-g2012``) for about 680 ``clk`` cycles. Every port offers a request through the reset and the clear, and one ``STATUS`` read follows. From the third edge of each reset on, no ``coreN_req_ready``, ``coreN_rsp_valid``, ``desc_req_valid``, ``desc_rsp_ready``, ``ahb_hreadyout``, ``ahb_hresp`` or ``scan_out`` bit may be unknown, and the script exits non-zero on one. ``tests/xcheck/run.sh --expect-fail tests/cases/xcheck_floating_reset.args`` leaves ``rst_n`` floating and passes only if the check then fails, which it does with 679 of 1,017 samples unknown.

Limits
------

The bench sees only the ports, so the internal assertions named in the review (a full miss table at S5, two ways hit in one set) are covered through their effects on responses. A commit cut short by a core reset may have completed before the reset reached it, so after it ``STATUS.error`` is accepted either way, while an invalidation cut short must end with error. The bench does not drive ``scan_en`` high.
