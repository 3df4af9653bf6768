Run 023: ECO with hold rounds at FF and at TT alone
===================================================

The ECO of run 022 missed hold at port inputs, because the flow's two-corner session took another reference register for the port delays than sign-off does at FF. This run replaced its hold round by two rounds on the extracted wires, at FF and then at TT, each in a session with its corner alone (``eco/eco_hold.tcl``). ``make -o build/flow/8_final.odb eco`` ran at 11 threads on the frozen database of run 021 through the FF round and its route. The TT round then stopped on ``DPL-0033``: the leaf buffer that it upsized for clock slew was FIRM, and the legalizer left it over its neighbours. With the fix of commit 5fb257b, which legalizes such a buffer as the post-route rounds do, the TT round, its route, the finish and the stream were run by hand with the committed scripts, and the ECO's fingerprint was then written from the committed files. The fix touches only cells that change size, and the FF round changed none, so the stages before the TT round are what the committed flow makes. ``make eco-views`` and ``make eco-checks`` followed, and ``signoff run signoff/delphinium_mmu_eco.toml -j 9 --record`` judged the result.

ECO record
----------

From the end of ``logs/4_finish.log`` (setup and hold in ps, the flow's own figures with the updated capacitance)::

    banned instances replaced: 2328 HB2xp67_ASAP7_75t_R by BUFx2_ASAP7_75t_R
    banned instances replaced: 473 HB4xp67_ASAP7_75t_R by BUFx4_ASAP7_75t_R
    nets of the substitutes routed again: 5038
    frozen design, installed kit          slow  1.6 / 15.9   typical 143.6 / 15.4   fast 219.0 / 7.5
    frozen design, updated capacitance    slow -11.5 / 12.0  typical 134.0 / 14.2   fast 210.9 / 7.2    56 slew misses
    banned cells replaced                 slow 43.3 / 7.7    typical 182.0 / -11.7  fast 244.4 / -27.4
      cells added 1003, removed 0, resized 0, moved 0; nets rerouted: 6098
    hold round at the fast corner alone   routed fast 260.3 / -9.5; 13 hold buffers; repaired fast 260.3 / 10.0; nets rerouted: 1342
    hold round at the typical corner alone
      routed typical 181.6 / 14.0
      clock slew: walker.misses.plane[42]$_DFFE_PP_/CLK 54.4 ps, clkbuf_3_2_0_walker.misses._9167_ takes BUFx24_ASAP7_75t_L
      repaired typical 181.6 / 14.0; nets rerouted: 2
    ECO, updated kit                      slow 43.6 / 11.6   typical 181.6 / 14.0   fast 244.0 / 7.5    0 slew misses

The FF round read -9.5 ps where the two-corner session of run 022 had read +7.8 ps, and mended it with 13 buffers. Its legalization moved 671 cells by 1.9 um on average, and 1,342 nets were routed again. Every detailed route of the run ran at the first attempt.

Sign-off
--------

``SIGNOFF FAIL delphinium_mmu_eco (not signed off): 28 passed; failed: clocks``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 022
     - Run 023
   * - Setup, func, SS / TT / FF
     - +44.0 / +201.2 / +264.8 ps
     - +43.6 / +204.6 / +264.7 ps
   * - Hold, func, SS / TT / FF
     - +9.5 / -1.7 / -7.2 ps (278 endpoints miss)
     - +11.6 / +14.0 / +5.9 ps
   * - Clock slew at TT
     - 62.6 ps, 3 pins over 60
     - 62.6 ps, 8 pins over 60
   * - Signal slew at SS
     - 328.7 ps at one pin
     - 310.4 ps worst, none over 320
   * - Cells added / resized / moved (``frozen``)
     - 1,318 / 2,801 / 0
     - 1,674 / 2,802 / 1
   * - Nets rerouted (``frozen``)
     - 6,375
     - 6,825
   * - Power, IR drop
     - 95.1 mW, 1.28%
     - 95.1 mW, 1.28%

``frozen`` passed with the upsized leaf buffer listed under ``except``, and ``equiv`` proved the ECO netlist against the frozen final netlist (10,758 registers, 286 outputs, 1,461 macro inputs). Routing, DRC, LVS, IR drop, power, the bench on the netlist and the mutants passed. ``runs/signoff.csv`` now holds the ECO's row.

The one miss::

    fail slew/func/TT: 62.607 ps (at most 60), walker.misses.slot[8].entry_vmid[11]$_DFFE_PP_/CLK; 8 of 10754 pins over

A session with the TT corner alone on the final database reads the same 62.6 ps at that pin. The TT round judged every clock sink on its own slew but gave the next size only to a BUFx4, BUFx8 or BUFx12f leaf, and passed over the others without a line. The leaves that drive ``slot[8]`` (``clkbuf_3_2__f_walker.misses._9182_``, eight sinks) and the other sinks over 57 ps at TT are already BUFx24, the largest size, and the one leaf that was upsized read 54.4 ps after its swap but 62.0 ps once legalized 1.35 um east and 1.62 um south and routed again. The frozen flow mends such leaves by a split onto a sibling buffer (``flow/postroute_clock.tcl``), which the ECO does not yet do. This is the first attempt on this miss.

Own checks
----------

``make eco-checks`` passed every check: scan shift through 24 chains of 447 to 448 flops, skew 57.4 ps at SS and 56.8 ps at FF with no macro clock pin early (the earliest 2.1 ps after the mean flop at SS, 0.2 ps after at FF), SLVT share 0.47% of 59,445 logic cells, idle power 8.6% of full load, utilization, no banned master among 515,244 instances, and all 10,962 registers and 17 macros of the frozen design under their names.

Paths
-----

``make paths FLOW=build/eco KIT=build/kit_eco`` timed both modes at three corners. The worst setup at SS is a clock gate enable, ``lookup_pipeline.s5_miss`` to ``walker.tracker[6].walk.inferred_gate_3/ENA`` (+43.6 ps), where the frozen design's was the descriptor channel's input budget. The worst hold at FF is ``core2_req_ipa[10]`` into its input register (+5.9 ps). Both hops of the scan lockup latch are timed. ``runs/023_paths.rst`` holds the excerpts. Its first run stopped on its own check, since the updated kit's SLVT sequential Liberty has no cell left, and the check now asks for a clock gate arc in the corner's sequential Liberty as a whole.
