Run 039: the derivative built with the last round's push toward the latest sink, through sign-off
================================================================================================

A fresh clone of commit 02ef212 with an empty build folder of its own (``/work/c41``, ``build`` linked to a new folder under ``/var/cache``) ran ``make compact-signoff COMPACT_THREADS=5``. Its flow is that of run 038 (commit c5cb37e) with the last post-route round of commit 02ef212: after the slew split, the round balances the core clock again on the second round's routed wires, pushes it toward its latest sink, brings the macro clock pins to the mean flop (``flow/macro_clock.tcl``) and mends hold with a 20 ps margin (``hold_round_balance`` and ``hold_round_margin`` in ``flow/compact/settings.tcl``).

The build was started in one session and went on in the next:

- It ran from synthesis through round 1's first route attempt in the first session, and that session ended during round 1's second route attempt, which stopped the build.
- In the next session, the clone took commits d876fd4 to 0b667da from the main line. They change the rule of ``compact-views``, the pending list, run records and documents, and no file that a stage's fingerprint reads.
- ``make compact-signoff`` was started again in the same folder. Four minutes later it was stopped by its process numbers and started once more with ``COMPACT_SIGNOFF_ARGS=--record``, so that the sign-off run within make would write the derivative's figures to ``runs/signoff.csv``.
- Both restarts took every finished stage as it stood, from its fingerprint, and began round 1 again from its extraction, since round 1 had not written its database. It then ran to the end with no step by hand and no error, at 15:57. This session took 2 h 28 min, from round 1's extraction to the last own check, beside the route-stage trials of run 040 (15 threads on 15 cores).

Stages
------

- Synthesis to the second round: ``1_synth.v``, ``2_floorplan.odb`` to ``6_cts.odb``, ``7_global_route.odb``, ``7_route.odb``, ``7_postroute.odb`` and ``7_postroute2.odb`` equal run 038's byte for byte (``cmp`` after the build). Rounds 1 and 2 are therefore run 038's. Round 1 routed at its second attempt, since the first stopped on DRT-1231 at ``walker.tracker[9].walk.aux_permission[0]$_DFFE_PP_/SE`` as in runs 036 and 038. Round 2 routed at the first attempt.
- Round 3, from the second round's extracted wires (setup +61.2 ps at SS, hold +0.3 ps at FF, five slew violations):

  1. The slew split, then the balancing again. The ``clk`` pull and push toward the balancer's own target (656.0 and 658.6 ps) shifted one subtree. The push toward the latest sink less the balance window, with a target of 674.6 ps, shifted 42 subtrees in its first pass, and the sinks then spread from 633.0 to 694.6 ps. Its seven further passes shifted 3 subtrees and then one subtree each, and the latest sink went back and forth between 694.6 and 695.6 ps. This is the oscillation of one subtree that the commit's own message names. 87 nets were then timed on the placement estimate.
  2. The macro step upsized the clock buffers of the two walk-cache data macros (4.9 and 4.8 ps early) to BUFx8. After it, on the estimates, 16 of the 17 macro clock pins were 0.2 to 13.3 ps later than the mean flop, and ``walker.walk_cache.walk_tag_way0.ram/clk`` was 2.3 ps early, under the step's 4 ps threshold.
  3. With the estimates and the wires read again: setup +34.9 ps at SS, hold -10.2 ps at FF.
  4. ``repair_design`` at each corner: 2 buffers. The load split moved 17 far loads of ``net3466`` (a BUFx16f) to ``postroute_load_split_1``.
  5. Hold repair with the 20 ps margin: 6,541 endpoints under the margin. The tool's summary reports 275 hold buffers. The database has 6,494 more instances named ``hold*`` after the round than before it (11,993 against 5,499). The repair left setup +6.3 ps at SS and hold +20.0 ps at FF.
  6. The route: first attempt, no violation, 18 min 40 s for the detailed route.
- The final stage read +7.8 / +212.1 / +280.7 ps of setup and +25.3 / +23.3 / +1.5 ps of hold at SS / TT / FF. Its figures equal those of the trial of run 037 (trial E2) on the same second-round wires.
- Cells: the final database holds 11,993 instances named ``hold*`` against 5,615 in run 038. It also holds 117 ``clkbuf_balance*`` buffers, which run 038 lacks. Sign-off counts 67,824 placed cells against 61,404, and 9,797.8 um2 of cell area against 9,322.4 um2 (+5.1%).
- The tool's hold summary (RSZ-0032) gives fewer buffers than the database gains, in every round that was counted. The counts come from each stage's database in runs 038 and 039:

  .. list-table::
     :header-rows: 1

     * - Step
       - RSZ-0032 reports
       - ``hold*`` instances added in the database
     * - Route stage (both runs)
       - 298
       - 298
     * - Rounds 1 and 2 (both runs)
       - 4 and 11
       - 96
     * - Round 3, run 038 (10 ps margin)
       - 72
       - 116
     * - Round 3, run 039 (20 ps margin)
       - 275
       - 6,494

  The database counts are the figures that stand. Why the summary is lower was not found, as OpenROAD's source is not on this machine.

Sign-off
--------

``signoff run signoff/delphinium_mmu_compact.toml -D compact=build/compact -D kit=build/kit_eco -j 5 --record`` within ``make compact-signoff`` ended:

``SIGNOFF PASS delphinium_mmu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

It wrote the 23 figures that are now the derivative's rows in ``runs/signoff.csv``. Its figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, mode ``func``, SS / TT / FF
     - +7.8 / +213.4 / +282.8 ps (SS: ``core_reset_sync.reset_n_out`` to ``walker.walker_gate.icg/ENA``, the endpoint of run 038's +63.4 ps)
   * - Hold, both modes, SS / TT / FF
     - +25.3 / +21.0 / +1.5 ps (FF: ``walker.fill_vmid[0]`` to ``lookup_pipeline.tlb_array.tlb_tag_way2.ram/wd_in[1]``)
   * - Clock slew at TT
     - 56.1 ps (``walker.misses.page[431]$_DFFE_PP_/CLK``), none of 10,754 pins over 60 ps
   * - Port skew at SS
     - ``clk`` 26.1 ps (at most 55.6), ``hclk`` 19.7 ps (at most 111.1)
   * - Signal slew and capacitance
     - no pin over; worst slew 310.7 ps at SS (``walker.tracker[1].walk._3044_/B2``, limit 320 ps)
   * - Static IR drop
     - 1.32% on ``VDD``, 1.57% on ``VSS``
   * - Power, workload at TT
     - 95.9 mW, 83.4 of it in macros
   * - Outline and cells
     - die 207.36 x 155.52 um, 32,248.6 um2; 67,824 placed cells, 69.1% utilization of the core
   * - Wire
     - 629,192 um, 841,545 vias, no router violation, no DRC marker

The setup margin at SS is 7.8 ps, on the walker's clock-gate enable path, which had +63.4 ps in run 038. In the paths of both runs at SS, the launching reset synchronizer's clock arrives 23.4 ps later than in run 038, after the push, and the gate's clock arrives 3.2 ps earlier. A hold buffer that the round's 20 ps margin put on the path (``hold18698``) takes 33.6 ps. The hold margin at FF is 1.5 ps, on the path into a TLB tag macro, which every build of the derivative has had as its worst. Both pass, and both are thin.

Own checks
----------

Every own check passed within ``make compact-signoff`` (``make compact-checks``):

- Floorplan and scan: utilization, keep-outs, macros, pins, layers, SLVT and scan pass. The spoiled case fails on all five of its faults. Scan shift passes: 24 chains of 447 to 448 flops, 10,751 flops, a random pattern of 928 bits through each.
- Skew: **63.3 ps at SS** (646.5 to 709.8 ps over 10,348 flops and 17 macro clock pins; earliest ``lookup_pipeline.s5_page[19]``, latest ``walker.misses.page[404]``). It is **58.7 ps at FF** (386.5 to 445.2 ps). The earliest macro clock pin is ``walker.walk_cache.walk_tag_way0.ram/clk``, 4.5 ps before the flop mean of 684.5 ps at SS. Both pass the 80 ps and 10 ps limits. Run 038 had 87.1 ps at SS.
- SLVT share: 190 of 67,455 logic cells, 0.28%.
- Idle power: 1.332 mW of standard cells idle against 11.735 mW under the workload, 11.4%. The wires were extracted with the updated kit's rules (``build/kit_eco/rcx_patterns.rules``).
- Banned masters: none among 361,994 instances.

The own row ``own_skew_compact`` of run 038 is removed from ``signoff/pending``.

Views, paths and pictures
-------------------------

``make compact-signoff`` wrote the hand-off views into ``build/compact/views`` (the rule of commit 018417a). The clock latencies of the Liberty sessions are in ``doc/integration.rst``. The mean ``clk`` arrival is 619.0 ps at SS, 13.3 ps later than in run 038.

``make compact-paths`` and ``make compact-routed-picture`` then ran on the same build. The paths are in ``runs/039_paths_compact.rst`` (``flow/path_record.sh``), and the routed layout is ``runs/039_routed_compact.png``.

What this run did not do
------------------------

- It is not a release run. It judged the derivative alone, not beside the release's chain within one ``make signoff``, and it ran ``--record``, not ``--release``.
- Why the tool's hold summary gives fewer buffers than the database gains was not found.
