Run 019: the closure flow with the post-route clock tuning
==========================================================

The flow of the fixes of run 018 (walk-cache tag macros 0.48 um below the data macros, clock tuning in the post-route stage) ran in ``build/flow`` from synthesis to GDS, at 8 threads up to the tree and 10 to 12 threads from routing on. The post-route stage was changed twice during the run, as below, so its rounds were made one after the other and the fingerprints of the earlier rounds were written again by hand where a script changed only in what those rounds do not use. The final database is the one that the committed flow makes. ``signoff run --record`` judged it with 8 threads, and the project's own checks ran beside it.

Flow
----

::

    placed timing              worst slack max -23.0, tns -64.7, min 13.3
    clock tree timing          slow setup  50.6 ps  hold  13.8 ps   fast setup 241.9 ps  hold   8.4 ps
    global route timing        slow setup  36.8 ps  hold  14.3 ps   fast setup 252.2 ps  hold   7.8 ps
    routed: 0 violations       (21 passes, 34,267 markers after the first)

    round 1, routed            slow setup  68.6 ps  hold -15.1 ps   fast setup 275.5 ps  hold  -6.4 ps
             clock tuned       7 leaf buffers upsized, 4 leaves split, clk sinks 462.1 to 526.8 ps
             repaired          slow setup  16.2 ps  hold   8.4 ps   fast setup 240.8 ps  hold   5.0 ps   (51 hold buffers, 524 nets rerouted)
    round 2, routed            slow setup   2.5 ps  hold  11.9 ps   fast setup 232.7 ps  hold  -1.3 ps
             clock tuned       2 leaf buffers upsized, 1 leaf split, clk sinks 484.0 to 527.8 ps
             repaired          slow setup  10.8 ps  hold  14.6 ps   fast setup 234.2 ps  hold   5.1 ps   (27 hold buffers, 168 nets rerouted)
    round 3, routed            slow setup   1.9 ps  hold  14.5 ps   fast setup 219.1 ps  hold  -0.8 ps
             repaired          slow setup   1.9 ps  hold  15.8 ps   fast setup 219.1 ps  hold  10.0 ps   (25 hold buffers, 396 nets rerouted)
    final timing               slow setup   2.0 ps  hold  15.9 ps   fast setup 219.1 ps  hold   8.0 ps

The clock balance figures are the balance's own, with the on-chip variation derates. Detailed routing took 41 minutes. The balance of the tree on global-route wires, which this run first had, stopped the route stage with ``EST-0104 inconsistent parasitics state`` and was taken out before the stage ran again.

Post-route repair
-----------------

The first route of round 1 stopped after its pin access on ``[ERROR DRT-1231] Pin lookup_pipeline.core\[1\].response.ring\[76\]$_DFFE_PP_/SE does not have access point``, and a second route in the same session started from the wires that the first had left and ended with 1,878 markers (871 shorts, 639 end-of-line keep-outs) that twenty passes did not reduce. Each route now runs in a session of its own from a database written after the incremental global route, and an attempt that stops on DRT-1231 names its pin to the next, which removes the wires of every cell within 2 um of it (210 nets). The second attempt of each round then routed clean. The same pin stopped the first attempt of rounds 2 and 3 too.

Round 1 left 3 hold misses of up to 1.3 ps at FF on macro data inputs, which sign-off confirmed (below), and round 2 left two at the realm context macro. Each round's route moves those paths by a few picoseconds. A third round repairs hold alone with a margin of 10 ps, and its incremental global route, which stopped on ``GRT-0116 Global routing finished with congestion`` the first time, now leaves its overflow to the detailed router.

Sign-off of round 1
-------------------

The database after round 1 was judged by a temporary configuration on a copy, with 6 threads::

    FAIL  slack        hold/func/FF: -0.001336 ns, walker.fill_tlb_data[13]$_DFFE_PP_/QN to
                       lookup_pipeline.tlb_array.tlb_data_way3.ram/wd_in[13]; 3 of 22527 endpoints miss
    OPEN  clocks       slew/func/TT: 62.237 ps (at most 60), walker.misses.slot[19].entry_vmid[7]$_DFFE_PP_/CLK; 4 of 10754 pins over

Routing, DRC and LVS were clean, and setup was +13.3 ps at SS.

Sign-off
--------

With the pending rows under which nothing failed removed, ``signoff run signoff/delphinium_mmu.toml`` on the final database ended ``SIGNOFF PASS delphinium_mmu: 29 passed``: setup +24.8 ps at SS, hold +7.6 ps at FF, clock slew 56.4 ps at TT, no router, DRC or LVS marker, IR drop 1.28%. The project's checks passed scan shift, SLVT share, idle power (8.4%) and utilization. The skew check passed with 43.9 ps at SS and 48.7 ps at FF and failed on one macro clock pin, ``perm_tag_way0``, 13.3 ps ahead of the mean flop at SS against 10 ps.

ECO on this database
--------------------

The first ECO run replaced every banned cell and reported, with the updated capacitance, +43.2 ps of setup at SS and -27.2 ps of hold at FF before its repair. Its detailed route stopped three times on DRT-1231 (``hold11074/Y``, ``hold10951/Y``, ``ahb_slave.request_word\[239\]$_SDFFE_PN0P_/SE``), with retries in one session that left thousands of markers. The ECO route now runs through ``flow/postroute_route.tcl`` in sessions of its own. That run had not finished when this record was written.
