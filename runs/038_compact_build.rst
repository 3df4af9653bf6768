Run 038: the derivative built with the estimates of changed nets, through sign-off
=================================================================================

A fresh clone of commit c5cb37e with an empty build folder of its own (``/work/c38``, ``build`` linked to a new folder under ``/var/cache``), ``make compact-signoff COMPACT_THREADS=5``, beside the trials of run 037 (10 to 15 threads on 15 cores). Its flow is that of commit ab5be26: commits 65bdf1d and 7fc29ae were reverted, and ``git diff c5cb37e ab5be26 -- flow`` is empty.

At 08:49, during round 1's second route attempt, a ``pkill`` meant for a second build also stopped this build's ``make``; the OpenROAD session of that attempt ran on to its end (``routed: 0 violations``) and wrote ``7_postroute.odb``. ``make compact-signoff`` was started again at 09:06 in the same folder, took that database and everything before it as they stood from their fingerprints, and went on from round 2's extraction. No step was done by hand.

Stages
------

- Synthesis to the clock tree: byte for byte equal to run 036's (``1_synth.v``, ``2_floorplan.odb`` to ``6_cts.odb``), as was a clone of commit 638449b checked in run 037 and then stopped.
- Route: ``7_route.odb`` equal to run 036's byte for byte. Global route without overflow, at +18.9 / +184.5 / +256.1 ps of setup and +19.0 / +16.3 / +8.5 ps of hold at SS / TT / FF; detailed route with no violation.
- Post-route rounds, with the extracted wires before each and its repair, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted wires before it (setup SS, hold FF)
     - After its repair (setup SS, hold FF)
     - Route attempts
   * - 1
     - +57.1 ps, -10.9 ps
     - +57.1 ps, +5.0 ps
     - 2; the first stopped on DRT-1231 at ``walker.tracker[9].walk.aux_permission[0]$_DFFE_PP_/SE``, as in run 036
   * - 2
     - +59.5 ps, -12.3 ps
     - +59.5 ps, +5.1 ps
     - 1
   * - 3
     - +61.2 ps, +0.3 ps
     - +61.2 ps, +10.0 ps
     - 1

Round 1 timed 45 nets on the placement estimate after its slew splits and 58 by the end of its balancing; round 2, 48. Round 3 moved no clock sink (none was over 60 ps on round 2's wires), split the far loads of one BUFx16f (17 of its 43 pins, ``net3466``) and inserted 72 hold buffers. The final stage read +63.4 / +209.6 / +278.8 ps of setup and +16.1 / +13.3 / +0.4 ps of hold at SS / TT / FF. The build took 2 h 37 min from synthesis to GDS, including the 10 minutes without ``make``.

Sign-off
--------

``signoff run signoff/delphinium_mmu_compact.toml`` within ``make compact-signoff`` ended ``SIGNOFF FAIL delphinium_mmu_compact (not signed off): 25 passed; failed: slack, clocks, electrical, record``. Every failed item was of the project's own making: ``slack``, ``clocks`` and ``electrical`` each failed only on its pending rows of run 036 ("nothing fails under the pending row ...: remove the row"), and ``record`` had no row for the level. Every check of the design in them passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, mode ``func``, SS / TT / FF
     - +63.4 / +211.5 / +279.6 ps (SS: ``core_reset_sync.reset_n_out`` to ``walker.walker_gate.icg/ENA``)
   * - Hold, both modes, SS / TT / FF
     - +16.1 / +13.3 / +0.4 ps (FF: ``command_crossing.command_word[184]`` to ``realm_context.realm_context.ram/wd_in[184]``)
   * - Clock slew at TT
     - 54.8 ps, none of 10,754 pins over 60 ps
   * - Signal slew
     - no pin over; worst 269.9 ps at SS (``place6957/A``)
   * - Static IR drop
     - 1.31% on ``VDD``, 1.56% on ``VSS``
   * - Power, workload at TT
     - 95.7 mW, 83.4 of it in macros
   * - Outline
     - die 207.36 x 155.52 um, 32,248.6 um2; 61,404 placed cells, 67.6% utilization of the core
   * - Cells, buffers and ties aside
     - 47,123 (47,423 synthesized)

The pending rows of slack, clocks and electrical were then removed. The own checks, within the same ``make``:

- floorplan and scan: pass (outline, keep-outs, macros, pins, layers, SLVT, 24 chains of 447 to 448 flops), and the spoiled case fails on its outline, macros, pins, keep-outs and scan chains;
- scan shift: pass, 24 chains, 10,751 flops;
- skew: **FAIL, 87.1 ps at SS** (625.3 to 712.4 ps) against 80 ps; 68.9 ps at FF passes; the earliest macro clock pin 5.4 ps (SS) and 4.6 ps (FF) ahead of the mean flop, within 10 ps;
- SLVT share: 0.31% of 61,035 logic cells;
- idle power: 11.2% of full load, extracted with ``build/kit_eco/rcx_patterns.rules``;
- banned masters: none among 371,343 instances.

``make compact-signoff`` ended with exit status 2.

Record run
----------

With the three stale rows removed from ``signoff/pending``, ``signoff run signoff/delphinium_mmu_compact.toml -D compact=build/compact -D kit=build/kit_eco -j 5 --record --out build/signoff/compact-record`` ran on the same build folder and ended **SIGNOFF PASS delphinium_mmu_compact: 28 passed** (not applicable: frozen, antenna, rebuilt, levels, faults, record), with 23 figures written to ``runs/signoff.csv`` (setup +63.4 ps, hold +0.4 ps, 95.72 mW, 622,819 um of wire among them). These are the derivative's rows of ``runs/signoff.csv`` in the commit of this record. Commit 02ef212 changes the derivative's last post-route round after this build, so a build of it is to be recorded again before a release.

The routed layout is ``runs/038_routed_compact.png``. The congestion picture of this build's global route, drawn by ``make compact-congestion-picture``, equals ``doc/compact/congestion.png`` byte for byte.

.. image:: 038_routed_compact.png

Views and paths
---------------

``make compact-signoff`` wrote no hand-off view: ``compact-views`` was declared phony in ``flow/compact/compact.mk``, so make applied no pattern rule to it and did nothing, without a message, in this run and in run 036. After the rule was given its own recipe, ``make compact-views`` ran on this build folder (with the checkout at c5cb37e and only that makefile changed; every stage's fingerprint matched, and no stage ran again) and wrote the GDS, LEF, netlist, Liberty view and parasitics of SS, TT and FF and the constraints of both modes into ``build/compact/views``. Their clock latencies are in ``doc/integration.rst``. ``make compact-paths`` wrote the worst paths of each mode at SS, TT and FF, with the scan lockup hops: ``runs/038_paths_compact.rst``.

Release 1.1's levels were recorded again in runs of their own on run 036's build folder (``signoff run --record``, 5 threads): the frozen design ended ``SIGNOFF PASS delphinium_mmu: 28 passed`` and the ECO ``SIGNOFF PASS delphinium_mmu_eco: 29 passed`` (``record`` not applicable in a record run), and both left ``runs/signoff.csv`` unchanged.
