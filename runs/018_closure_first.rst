Run 018: the closure flow, first pass to sign-off
==================================================

The flow of commit e41c93d (the fixes of run 017, the repeatable synthesis, the 4:3 die, the new power grid and a placement density of 0.55) ran from synthesis to GDS in ``build/flow``, 8 threads a stage. The routed database was then moved to a folder of its own, and the post-route repair, the finishing stage and the GDS were run on it by hand with the same scripts, since the floorplan script had changed meanwhile for run 019. ``signoff run`` judged it through a temporary configuration that differs from ``signoff/delphinium_mmu.toml`` only in the folder of its three files, with 6 threads.

Flow
----

::

    placed timing              worst slack max 91.2, min 12.7
    clock tree timing          slow setup  50.5 ps  hold  13.8 ps   fast setup 228.0 ps  hold   4.8 ps
    global route timing        slow setup  50.6 ps  hold  12.7 ps   fast setup 256.6 ps  hold   9.3 ps
    routed: 2 violations       (40 passes, 35,746 markers after the first, 2 after the 16th)
    routed, extracted          slow setup  91.4 ps  hold -42.4 ps   fast setup 298.8 ps  hold -24.0 ps
    repaired                   slow setup  91.4 ps  hold  11.8 ps   fast setup 298.8 ps  hold   5.1 ps
    final timing               slow setup  91.1 ps  hold  11.8 ps   fast setup 298.7 ps  hold   4.5 ps

Detailed routing took 41 minutes, against 143 minutes in run 015. The post-route stage found 11 slew misses, inserted 4 buffers and 215 hold buffers, rerouted 436 nets and routed them with 2 markers left. Its route needed one attempt.

Sign-off
--------

::

    FAIL  routing      rules/Metal_Spacing/M4: 2, walker.walk_cache.walk_tag_way0.ram and walker.walk_cache._295_
                       at 102.244 142.008 um, walker.walk_cache.walk_tag_way1.ram and walker.walk_cache._327_ at 114.492 142.008 um
    OPEN  clocks       slew/func/TT: 105.46 ps (at most 60), scan_lockup_0/CLK; 28 of 10754 pins over
    SIGNOFF FAIL delphinium_mmu (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical, record

Slack, electrical, DRC and LVS failed only on pending rows under which nothing failed any longer. ``record`` failed because ``runs/signoff.csv`` still holds run 015.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 018
   * - setup at SS, TT, FF (ps)
     - -30.9, +173.9, +261.3
     - +66.6, +221.4, +280.6
   * - hold at SS, TT, FF (ps)
     - -3.9, -4.3, -7.2
     - +11.8, +13.7, +4.6
   * - setup in mode ``shift`` at SS (ps)
     - +520.4
     - +590.6
   * - signal pins over the slew limit
     - 185
     - 0
   * - clock pins over 60 ps at TT
     - 340, worst 162 ps
     - 28, worst 105.5 ps
   * - router markers
     - 8
     - 2
   * - DRC markers of judged rules
     - 272
     - 0
   * - static IR drop
     - 0.86%
     - 1.29%
   * - power
     - 95.0 mW
     - 94.9 mW
   * - placed cells, utilization
     - 63,444, 60.1%
     - 58,118, 58.9%
   * - hold buffers
     - 8,615
     - 2,827

By the classes of run 017, the hold buffers now sit on 528 scan hops (6,695 before), 745 after input ports (735), 433 between flops (374), 98 at macro inputs (128) and 958 elsewhere (683).

Project checks
--------------

The skew check ran on the routed database with its extracted SPEF before the repair: 91.7 ps at SS and 91.6 ps at FF against 80 ps, and the macro clock pins up to 15.0 ps early against 10 ps. At SS the earliest sinks are eight flops of one leaf of the realm context's gated clock (437.6 ps, 12 ps before the next), and the latest are leaves of the lookup pipeline's gated clock (529.4 ps). Moving the leaf buffers onto their sinks lengthened the nets above them. The clock slew misses are the lockup latch, whose stitching placed it beside the first clk flop of its chain, far from the hclk leaf that clocks it, and six leaves behind BUFx24 and BUFx12f buffers in the walker's miss table and trackers.

Fixes for run 019
-----------------

- The walk-cache tag macros stand 0.48 um below the data macros, so that the wire to the top pin of a tag macro keeps its spacing.
- The post-route stage tunes the tree on the extracted wires before the signal repair: a clock buffer whose sinks see more than 60 ps at SS takes the next size, a BUFx24 that is still too slow hands its slow sinks to a buffer of its own among them, fed from the same parent, and the balance of the clock tree runs again on the extracted parasitics. On the database of this run that left no clock pin over 60 ps at SS and the clk sinks from 447.1 to 516.4 ps in the balance's own measure, against 428.1 to 517.2 ps.
- A second balance of the tree on global-route wires was tried in run 019 and stopped the route stage (``EST-0104 inconsistent parasitics state`` at the next ``repair_design``). It was taken out.
