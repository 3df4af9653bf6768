Design review table
===================

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second reading of the plan added cases 15 to 19. Each row gives the failing case as found, its severity, the change made to the plan or specification, and the test or run that would fail if the fault came back. Bench runs are named by their plusargs (see verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 28 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - Two hits enter S1 in consecutive cycles. With only hit vectors registered at S3, the second lookup's words overwrite the S2 registers, so S4 applies the first lookup's hit vector to the second lookup's data and returns another VMID's address.
     - S3 selects the way within each channel and registers the selected entry together with its hit bit.
     - bench ``test=workload`` and ``test=review``: four cores of four VMIDs hit in consecutive cycles, each response judged by the reference model
   * - 2
     - high
     - Miss table of 32 entries with 27 in use. With the credit checked at the ports against S1 to S5 only, several ports and both skid entries accept in the same cycles, eight misses reach S5 with five free entries, and a response is lost.
     - Both credits are charged where a lookup enters S1. The skid buffers fill and ready falls.
     - bench ``test=review``: 180 distinct misses from four cores with slow descriptor reads, every request answered and the ports seen to stall. The assertion at S5 is not reachable from the ports, so only its effect is checked.
   * - 3
     - high
     - Two misses to one page in consecutive cycles. The second does its S4 match before the first has a tracker, starts a second walk, and the page fills two TLB ways. Misses waiting without a tracker have the same hole.
     - The S4 match also covers the miss in S5 and the waiting misses, and a tracker allocated from the miss table takes every waiting entry of its page.
     - Murphi pipeline model; bench ``test=review``: same-page misses in consecutive cycles from one core and from four, exactly one leaf read per page
   * - 4
     - high
     - Invalidation by VMID at cycle T. A lookup misses at T+20 in a set already cleared, takes a tracker that is not marked, walks through a walk-cache entry not yet cleared, and refills the set with the old address after status reads done.
     - Lookups and fills are held off during the scan. Every tracker in scope is marked when the scan ends and fills nothing. The command completes only when the marked trackers have retired.
     - Murphi pipeline model; bench ``test=review``: VMID, plane and range invalidations with walks held in flight and pages remapped, then only new translations
   * - 5
     - high
     - Unit idle with every gate closed and ready high. A request is accepted, but only the valid register is clocked, so the lookup runs on the previous request's IPA and ID.
     - The skid data registers load under a leaf gate enabled by the handshake.
     - bench ``test=idle`` and ``test=review``: requests on every port after 20,000 and 3,000 idle cycles, judged exactly
   * - 6
     - high
     - At idle about 1,600 flops stay clocked (skid data and the VMID match array), against about 4,400 clocked at full load, so idle power exceeds 15%.
     - Leaf gates on the skid data, and a commit-only clock on the VMID match array.
     - idle power script on the routed design, with the activity of ``test=idle`` and ``test=workload``: 10.1% in run 015
   * - 7
     - high
     - ``ahb_hresetn`` passes through a two-flop synchronizer, so the slave is still in reset at the first hclk edge after release and drops the first NONSEQ transfer.
     - ``ahb_hresetn`` is released on an hclk edge, so it is timed as an AHB input and used directly.
     - bench ``test=reset``: AHB write in the first hclk cycle after the release, then read back
   * - 8
     - high
     - A fabric reset during a long invalidation drops the request. A new command raises it again, the old command's acknowledge is taken as the new one's, and the new command never runs. A core reset during a commit leaves the AHB side unable to tell reset from busy.
     - The clk side copies the payload and abandons the command if the request falls first. The core's reset-and-clear state crosses to hclk, and the AHB side then ends a waiting command with an error.
     - Murphi message model; bench ``test=reset``: each reset alone in every command kind, then a command that must take effect
   * - 9
     - high
     - ``rst_n`` is released before ``clk`` starts, with synchronous-reset flops as the synchronizer, so the core domain never enters reset. A response queue behind a closed gate keeps old responses through a reset.
     - ``reset_sync`` uses two non-scan flops with asynchronous reset, and every clock gate is held open during reset.
     - bench ``test=reset``: reset with ``clk`` stopped, and a reset while a core holds a full queue, with no response after it
   * - 10
     - medium
     - Macro clocks made 29 ps early at the fast corner cost about 56 ps at the slow corner, leaving 24 ps of the 80 ps skew for the flops.
     - Macro clock pins are balanced with the flops, at most 10 ps early, and hold at the macro inputs is met with delay cells counted in the cell budget.
     - skew script and hold report on the routed design: macro clock pins at most 7.9 ps early in run 015, but flop skew 93.1 ps at the slow corner (open)
   * - 11
     - medium
     - A 10 to 15% rise in wire capacitance adds 33 to 50 ps to a 30-stage path, and an SLVT flop replaced by LVT adds 13 ps, against 25 ps of margin.
     - 50 ps of setup margin at the slow corner at freeze, flops and clock gates in LVT from synthesis, and timing repair inside the ECO.
     - frozen and ECO sign-off runs: the frozen design's first run (015) kept no margin, -30.9 ps at SS before repair on the extracted wires; the ECO is not yet run
   * - 12
     - medium
     - Four realms using the same 64 KB IPA group map to one permission-cache set of two ways and thrash.
     - Both set indices are hashed with VMID and plane.
     - bench ``test=workload``: four realms sharing one IPA layout hit with no descriptor read
   * - 13
     - medium
     - A scan of one set per cycle cannot read, compare and write back on a single-port macro.
     - The scan takes two cycles a set.
     - bench ``test=review``: invalidate-all takes at least 512 cycles and the changed page then returns its new translation
   * - 14
     - medium
     - A permission-cache hit with an old generation makes the walker skip the auxiliary fetch, so the page misses on every later lookup.
     - A generation mismatch counts as a permission-cache miss, and the walker uses a cached permission entry only when its generation equals the context's.
     - bench ``test=review``: after a generation move, a page of a cached group reads the auxiliary leaf and then hits
   * - 15
     - high
     - Pages A and B share a 64 KB group. B's walk has read the auxiliary leaf that still lets A be written. Software revokes write on A and invalidates A's range, which does not include B, so B's tracker is not marked, and B refills the group's permission entry with A's old write permission. A later write to A hits it and is allowed.
     - A range command marks every tracker whose 2 MB span overlaps the range, which covers all it could fill in the three arrays.
     - Murphi pipeline model; bench ``test=cases`` case 1: write to A after the range invalidation gets a permission fault
   * - 16
     - high
     - TLB way 0 holds A at generation 4 with address X. After a move to generation 5, A's walk writes way 1 with Y, so both ways match. An AND-OR select returns X OR Y with generation 5.
     - Every fill reads the set first and overwrites a way whose tag matches, with no other write to the set in between.
     - Murphi pipeline model; bench ``test=cases`` case 2: A returns exactly its new address and keeps hitting
   * - 17
     - high
     - A walk of P is marked by an invalidation. The cores keep looking up P every cycle, each miss joins the marked tracker, its list never empties, and the command never completes.
     - Marked trackers close when the scan ends, and a faulting tracker closes when its result is known. Later misses start a new walk.
     - Murphi pipeline model; bench ``test=cases`` case 3: busy falls within 3,000 hclk cycles under lookups of P every cycle, and P is walked again
   * - 18
     - high
     - Core 2 holds its response ready low with a hit to page X in its queue. Software unmaps the page and invalidates the VMID, status reads done, X is given to another realm, and core 2 then receives X.
     - A command completes only after every response queued before the last marked tracker retired has been taken by its core.
     - bench ``test=cases`` case 4: busy stays set until core 2 takes its held response
   * - 19
     - high
     - The response slot of a miss is no longer counted after S5. A stream of hits from the same core takes every slot, and the walk's answer starves or overwrites a response.
     - A slot reserved at S1 stays reserved until the response is written, so a walk answer always has its slot.
     - bench ``test=cases`` case 5: the miss among 1,500 hits is answered

Compact derivative
------------------

The plan's section on the compact derivative and its limits were read against the requirements by a reader who had no part in them, with the release's run records for facts. Each finding below was worked as a concrete case and the plan changed as given.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 28 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 20
     - high
     - The plan said that every target of the requirements holds, but any die under the cap of 32,765 um2 starts at 60.3% utilization or more against the requirements' 54%, and its first candidate die of 207.36 x 154.44 um is 1.3427:1, not 4:3.
     - The outline is the one target that differs, by the definition of the derivative, at about 61% starting utilization. The die is exactly 4:3: 207.36 x 155.52 um around a core of 203.04 x 152.28 um.
     - the floorplan and scan check of the derivative at its own numbers, with its own spoiled case (``make compact-check-floorplan`` and ``compact-check-floorplan-bad``); sign-off's goal on die area
   * - 21
     - medium
     - A first detailed route that stops on DRT-1231, as round 1 of the frozen post-route stage did at ``ring[76]/SE`` in runs 021, 024 and 030, would have stopped the derivative's build, since the plan asked every route to finish at its first attempt.
     - The post-route stage keeps its retry, and the run record gives the attempts of each route and the cause of any second one.
     - the derivative's run records
   * - 22
     - medium
     - The idle-power check extracted with the platform's rules whatever the kit, so it would judge the derivative on wires 10 to 15% lighter than its own.
     - Every own check that extracts wires reads the rules of its level's kit, and the idle-power report names the file.
     - ``make compact-checks``: the idle-power log's line ``extraction rules``
   * - 23
     - low
     - The plan's stack of the release's arrangement added to 165.5 um, counting the rows under the context macro twice.
     - Restated as 22.1 + 85.2 + 54.7 = 162 um. The release's arrangement still does not fit the core's 152.28 um.
     - none needed

One finding was not taken. The reader asked for the derivative's planned size to be 48,000 cells, which would halve the size bar to 72,000 cells. The limit stays at twice the estimate, as for the released level, because synthesis settings alone move the count by half, and the derivative synthesizes on a kit without its weakest cells. Its measured count is given in the README beside the release's.

Revision r1
-----------

The plan's section on revision r1 was read against the requirements, the specification and the RTL by a reader who had no part in it. The reader numbered the findings 19 to 22 of that reading, and they are rows 24 to 27 here. Row 28 was found by r1's testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 28 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 24
     - high
     - Opcode 6 for the one page Q in plane 1. A walk of page P, in Q's 64 KB group but outside the range, had read the group's auxiliary leaf before the change. With trackers scoped by page it was not marked, and after the scan it filled the permission cache with the whole group's old permissions. A later lookup of Q hit that entry and returned the old permission after busy fell.
     - A tracker is in scope when its VMID and plane match and its 2 MB span overlaps the range, by the span compare of opcode 4.
     - r1 bench ``test=cases``: opcode 6 for Q while the walk of P holds its auxiliary read, then Q faults on the revoked permission after busy falls; message model variant ``plane-range-by-page`` (``make model-faults``)
   * - 25
     - medium
     - A page-exact tracker scope needs the nine low page bits in the walker's sweep, nine new flops. Put into the shortest chain, they made it 456 flops against 447 to 448, and as new sinks they broke a ``clock_tree`` keep item.
     - The span scope of row 24 needs no register. A register that r1 needs after all puts one flop into each of the shortest chains and is listed under ``except``.
     - r1's scan shift check (``make r1-checks``) and the ``frozen`` check's ``clock_tree`` item
   * - 26
     - medium
     - The plan removed r0 gates that drive nothing but kept ``placement`` without exceptions, which counts a removed cell, and kept ``logic``, which allows no functional change. The level could not pass ``frozen``.
     - Keep ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``placement``, list the removed gates under ``except`` with their reason, and leave out ``logic``, whose function ``equiv`` against r1's synthesis proves.
     - r1's sign-off run, ``frozen`` and ``equiv``
   * - 27
     - medium
     - The plan routed the patch once and went to sign-off. A detailed route can stop on DRT-1231 at untouched nets, and it moves neighbouring wires. The ECO database keeps +8.1 ps of hold at FF and 288.0 ps of slew at SS against 320 ps, and a rerouted neighbour has raised a pin's slew by up to 14.7%.
     - The patch's route keeps the retry, and the ECO's electrical step and hold repair run on its extracted wires before sign-off.
     - r1's run record with each route's attempts, and sign-off ``electrical`` and ``slack``
   * - 28
     - medium
     - Opcode 6 with its first page above its last, both in one 64 KB group. The permission cache compares group numbers, so the group that holds both ends was removed, though the range covers no page. r0's opcode 4 does the same, and its walk-cache and tracker compares take the 2 MB span of both ends.
     - A range command whose first page lies above its last is scanned with no scope, in r1, for opcodes 4 and 6.
     - r1 bench ``test=cases``: first above last in one group

Review of the mend
------------------

Two RTL faults were found in logic that every level shares. They are mended by ``eco/fix_rtl.patch`` on each level's database (``doc/eco.rst``). They are rows 29 and 30. The patch and the plan's new text were then read against the requirements, the specification and the RTL by a reader who had no part in them, who simulated the crossing with transport delays on its request, acknowledge and payload paths and the walker with 12, 13, 16 and 24 trackers, and found no fault in the RTL change. The reader's two findings on the documents are rows 31 and 32.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 28 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 29
     - low
     - Twelve trackers held on their leaf reads, ten answered together, the eleventh 60 cycles later and the twelfth 5 to 13 cycles after it, then twelve new pages at S5. A tracker retired while a new miss was at S5 with the S5 reservation empty, so the miss became a miss-table leader, and so did the next one. The S5 reservation then took the retired tracker, the miss table gave its own to the first leader and refilled to nothing, and the second leader waited beside the free tracker until another walk ended. Only eleven walks were in flight.
     - The S5 reservation passes to the miss table in a cycle in which the miss table's reservation refills, no other tracker is free and no miss at S5 takes it.
     - ``tests/unit/walker_reserve_tb.sv`` (``make fix-unit``): fails in 10 of 549 rounds with 12 trackers and 9 of 1,449 with 24 on the released RTL, passes on the mended r0 and r1
   * - 30
     - high
     - A commit to slot 5 with a fabric reset sampled at the hclk edge just before the clk edge of the payload copy. The cleared payload reached the copy registers before that edge, and the falling request reached the synchronizer after it. The two confirming samples, at the edge before the copy and at the copy edge, read high, and slot 0 was committed with VMID 0 and a zero word.
     - The copy is confirmed on one more sample, at the clk edge after the copy, with the crossing's own registers. The crossing's reason in the sign-off configurations states the qualification as built.
     - ``tests/unit/command_crossing_tb.sv`` (``make fix-unit``), with a transport delay on the request's path: 8 to 178 bad commits per hclk period and delay on the released RTL, none on the mended r0 and r1
   * - 31
     - medium
     - The message model's clocked crossing had no path delay, so its synchronizer took the lowered request at the first clk edge after a fabric reset, and the released two-sample rule passed there.
     - The model lets the synchronizer's first flop keep the raised request for one clk edge after the reset, while the payload copy already sees the reset, and the released rule is a variant that must fail.
     - ``make -C model model`` and ``model-faults``
   * - 32
     - low
     - The plan said a leader never waits while a tracker is free. The miss table's reservation refills one cycle ahead, so a leader waits one cycle when a tracker frees while both reservations are empty (820 such cycles in 200,000 in the reader's simulation, none longer).
     - The plan says a leader waits at most one cycle while a tracker is free.
     - the reader's walker simulation, not part of any check

The reader also noted that the crossing's argument needs the clock skews at both ends to stay within a bound that the crossing's maximum delay, set without clock latency, does not give. No failing case was shown. The reader put the bound as the shortest payload path plus the setup time. The plan now states it as the shortest payload path less the copy register's hold time, plus what the request's path leaves of the clk period, and ``make check-crossing`` measures it on each level's routed database: at least 854.6 ps at SS and 948.8 ps at FF over the four mended levels (``runs/047_mended_levels.rst``).
