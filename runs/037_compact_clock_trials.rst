Run 037: the derivative's post-route clock, in trials on routed databases
=========================================================================

Run 036's derivative failed its own skew check (112.8 ps at SS) and sign-off's hold and clock slew. This run tried the post-route rounds again, by hand, on run 036's routed database and on run 038's second-round wires (the former: ``7_route.odb`` and ``7_route.spef`` of commit 1411038. Later commits add settings that only the post-route stage reads, and leave the stages up to the route as they were: a fresh build of commit 638449b reproduced its synthesized netlist and its databases through the clock tree byte for byte before it was stopped, and run 038, of commit c5cb37e, reproduced its routed database). Each trial ran ``flow/postroute.tcl``, the route retry of ``flow/backend.mk`` (``flow/postroute_route.tcl``, up to four attempts), ``flow/extract.tcl``, a read of slew, capacitance and clock slew at SS, TT and FF on the extracted wires, and the own skew check (``make check-skew``) on the round's database with its extracted wires, each from a scratch folder under ``/var/cache``, at 5 threads. The figures below are from those reads; none is from ``signoff``.

Trial A: the rounds with commit a9a1f63's fixes
-----------------------------------------------

Rounds 1 and 2 ran with the scripts of commit a9a1f63 (only new and resized cells legalized, load split on BUFx12 and up); round 3 with those of commit c5cb37e, which differ in the hold round only by the estimates below (its first start failed on a script that was being edited while it started, and ran again).

.. list-table::
   :header-rows: 1

   * - After the round's route
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Pins over slew or capacitance limit SS / TT / FF
     - Clock sinks over 60 ps
     - Skew SS / FF (ps)
   * - round 1 (routed at attempt 2)
     - +61.9 / +214.2 / +282.7
     - +13.1 / +5.6 / -11.0
     - 4 / 4 / 5
     - 0 (worst 59.3)
     - 96.4 / 76.4
   * - round 2 (attempt 1)
     - +38.5 / +207.1 / +277.2
     - +0.3 / -2.6 / -9.8
     - 4 / 4 / 5
     - 4 (worst 79.9)
     - 86.5 / 76.2
   * - round 3 (attempt 1)
     - +38.3 / +207.1 / +277.1
     - +16.6 / +15.1 / -5.6
     - 0 / 0 / 0
     - 0 (worst 58.2)
     - 86.5 / 76.4

After round 3, the one hold miss at FF is ``lookup_pipeline.tlb_array.tlb_tag_way2.ram/wd_in[1]``, launched by ``walker.fill_vmid[0]`` whose clock arrives at 372.3 ps, while the macro's clock arrives at 436.4 ps: 64 ps of skew between the two ends of the path, against a repaired +10.0 ps before the route. The macro clock pins were at most 9.3 ps ahead of the mean flop at SS (``perm_data_way0``), against 10 ps allowed.

Cause of the late sinks
-----------------------

The latest sinks after each round were the slow sinks that the clock tuning had moved from a leaf to a new buffer among them (``clkbuf_split_N``), and the other sinks of the same parent nets. On round 1's database, read with the flow's own loading before the route (the round's ``7_postroute_global.odb`` with the wires of the route stage):

- ``clkbuf_split_12`` had its input timed at its driver's output (662.7 ps), since the extracted wires of the parent net ``clknet_0_clonenet_1_walker.misses._9169_`` reach none of the pins that it gained; on the placement estimate of that one net its input was at 679.9 ps and its sinks at 716.6 ps, against 691.8 ps as read. After the round's route the wire from the parent's driver to it took 34.7 ps (639.5 to 674.2 ps).
- ``clkbuf_split_1`` gave its output at 623.6 ps as read, and 667.1 ps after the route. The balancing took its subtree as early and padded it with ``clkbuf_balance_65``; a sink below it, seen at 679.7 ps, came out at 727.6 ps.
- The split buffers stand 31 to 33 um from the parent's driver, at the far end of the leaf whose slow sinks they took, and hang that wire on the parent net.

Commit c5cb37e therefore times every net whose pins differ from those of its extracted wires on the placement estimate (``estimate_changed_nets``, the derivative only), before each balancing round, after the tuning and after the hold round's split.

Trial B: round 1 with the estimates (commit c5cb37e)
----------------------------------------------------

Nets timed on the estimate: 45 after the splits, 58 at the end of the balancing. The balancing saw the core clock's sinks between 610.2 and 674.1 ps at SS. Round 1 routed at attempt 2 (DRT-1231 at ``walker.tracker[9].walk.aux_permission[0]$_DFFE_PP_/SE``, as in run 036), and after its route: setup +57.8 / +216.9 / +285.0 ps, hold +13.8 / -2.3 / -11.1 ps, 27 / 10 / 10 pins over their slew or capacitance limit, one clock sink over 60 ps (78.5 ps), skew 90.6 ps at SS (618.1 to 708.8 ps) and 68.7 ps at FF, ``tlb_tag_way3`` 5.2 ps ahead of the mean flop at SS. Against trial A's round 1, the skew at SS fell from 96.4 to 90.6 ps; the latest sinks were still those of ``clkbuf_split_11`` and ``clkbuf_split_12`` (703 to 709 ps), whose input wires the estimate gives as 15 ps and the route made 35 ps.

Trial C: split buffers beside the leaf's driver (commit 65bdf1d, reverted)
--------------------------------------------------------------------------

With the buffer that takes a leaf's slow sinks placed beside the leaf's driver, the parent net gains no wire, but the sinks stay at the far end of the driver's wire. Round 1 routed at attempt 2, and after its route: hold -5.6 / -16.2 / -26.4 ps at SS / TT / FF, 47 clock sinks over 60 ps (worst 130.4 ps at ``lookup_pipeline.core[3].request.write_pointer``), skew 112.5 ps at SS and 99.6 ps at FF, the latest sinks now those of ``clkbuf_split_6`` (736.0 ps, 88.5 ps of slew). Commit 90c8989 reverted it.

Trial D: the last round balances the tree again (commit 7fc29ae), on trial A's wires
------------------------------------------------------------------------------------

Round 3 on trial A's round-2 wires, with the clock balancing of ``flow/clock_balance.tcl`` run again after the slew split and before the repairs. Its first start stopped on EST-0104 in ``repair_design``, since the balancing had edited the netlist after the estimate and the wires were read; the balancing was moved ahead of that read, and it ran again. The balancing saw the core clock's sinks between 627.6 and 707.3 ps at SS, pushed 53 subtrees toward a target of 682.6 ps, and left them between 639.7 and 707.3 ps. After the round's route (attempt 1): setup +9.6 / +210.4 / +279.9 ps, hold +8.7 / +6.2 / -2.1 ps, no pin over its slew or capacitance limit, 4 clock sinks over 60 ps at the worst corner (66.9 ps), skew 74.1 ps at SS and 62.2 ps at FF, but ``perm_data_way0``'s clock pin 10.5 ps ahead of the mean flop at SS, against 10 ps allowed: the push had moved the mean flop 17 ps later and no step moved the macros with it. The hold misses at FF were ``realm_context``'s ``wd_in[184]`` (-2.1 ps, launched at 380.5 ps against the macro's 444.6 ps) and two scan inputs. The hold repair had left +10.0 ps at FF; the route took 12.1 ps of it, as it took 15.6 ps in trial A.

Commit 7fc29ae therefore ran the macro clock step (now ``flow/macro_clock.tcl``) after that balancing, and mended hold in the last round with a 20 ps margin (``hold_round_margin``).

Trial E1: commit 7fc29ae on run 038's wires
-------------------------------------------

Round 3 of commit 7fc29ae on the round-2 wires of run 038 (the build of this session with commit c5cb37e). There the balancing saw the sinks between 612.0 and 694.6 ps, its target of 658.6 ps lay 16 ps below the latest sink, and it pushed one subtree. After the round's route (attempt 1): setup +31.4 / +190.8 / +265.9 ps, hold +34.7 / +25.1 / +6.2 ps, two pins over 320 ps of slew at SS (321.6 and 321.3 ps, ``walker.tracker[1].walk._3044_/B2`` and ``_2615_/B2``), one clock sink at 60.4 ps at the worst corner, skew 87.9 ps at SS and 69.3 ps at FF. Commit ab5be26 reverted 7fc29ae.

Trial E2: the push toward the latest sink (commit 02ef212), on run 038's wires
-----------------------------------------------------------------------------

As trial E1, with the core clock pushed once more after the balancing toward a target 20 ps below its latest sink (674.6 ps). The push shifted 42 subtrees, then 3, and then one subtree each round up to the eighth, padded in one round and unpadded in the next; the sinks then lay between 633.0 and 694.6 ps. The macro step took two walk-cache macros' buffers down to BUFx8. After the repairs: setup +6.3 ps at SS, hold +20.0 ps at FF. After the round's route (attempt 1), on its extracted wires:

- setup +7.8 / +214.3 / +282.7 ps and hold +25.3 / +21.4 / +1.5 ps at SS / TT / FF;
- no pin over its slew or capacitance limit at any corner;
- two clock sinks over 60 ps at the worst corner (61.0 ps at ``walker.misses.page[431]$_DFFE_PP_/CLK``);
- own skew check: **63.3 ps at SS** (646.5 to 709.8 ps) and **58.7 ps at FF**, pass; the earliest macro clock pin 4.5 ps (SS) and 1.6 ps (FF) ahead of the mean flop, pass.

Its margins are thin: the hold repair with a 20 ps margin took setup at SS from +34.9 to +6.3 ps, and the route took 18.5 ps of hold at FF. Commit 02ef212 puts this round into the flow; no build has run with it yet.

Attempts on the skew
--------------------

The skew target was tried five times, each with a cause read from the databases: the clock balancing that legalizes only new cells (commit a9a1f63, trial A: 96.4 ps after round 1, 86.5 ps at the end), the estimates of changed nets (commit c5cb37e, trial B and run 038: 87.1 ps at sign-off), the split buffer beside the driver (trial C: 112.5 ps, reverted), the balancing of the last round (trials D and E1: 74.1 ps on trial A's wires with a macro pin 10.5 ps early, 87.9 ps on run 038's, reverted), and the push toward the latest sink (trial E2: 63.3 ps at SS and 58.7 ps at FF, in the flow from commit 02ef212).
