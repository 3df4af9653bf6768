Run 022: first complete ECO, sign-off fails on hold and slew
=============================================================

``make eco`` (commit c10c6b6, with the ECO's hold round) ran on the frozen database of run 021 at 12 threads, ``make eco-views`` wrote the hand-off views, and ``signoff run signoff/delphinium_mmu_eco.toml -j 8`` judged the result in ``build/signoff/eco``. It was the first ECO to reach a routed, filled database and GDS.

ECO
---

The record at the end of ``logs/4_finish.log``, with the hold round's lines::

    banned instances replaced: 2328 HB2xp67_ASAP7_75t_R by BUFx2_ASAP7_75t_R
    banned instances replaced: 473 HB4xp67_ASAP7_75t_R by BUFx4_ASAP7_75t_R
    nets of the substitutes routed again: 5038
    frozen design, installed kit             slow setup   1.6 ps  hold 15.9 ps   typical 143.6 / 15.4   fast 219.0 / 7.5
    frozen design, updated capacitance       slow setup -11.5 ps  hold 12.0 ps   typical 134.0 / 14.2   fast 210.9 / 7.2   (56 slew misses)
    banned cells replaced                    slow setup  43.3 ps  hold  7.7 ps   typical 182.0 / -11.7  fast 244.4 / -27.4
    cells added 1003, removed 0, resized 0, moved 0; nets rerouted: 6098
    hold round, routed                       slow setup  44.0 ps  hold 11.6 ps   fast 244.0 / -2.2
             repaired                        15 hold buffers, 630 nets rerouted
    ECO, updated kit                         slow setup  44.0 ps  hold 11.6 ps   typical 181.5 / 14.0   fast 244.0 / 7.8   (1 slew miss)

These are the flow's own figures (setup / hold in ps). The first repair added 24 buffers for slew and 979 hold buffers. Both detailed routes ran at the first attempt, each from the pin that stopped the frozen flow's rounds (209 and 211 nets near it), in 7.7 and 5.3 minutes. An earlier run of the same ECO without the hold round, in this session, also routed at the first attempt. The ECO's route stopped three times in run 019's attempts, and no more once every net of a substituted cell was routed again.

Sign-off
--------

``SIGNOFF FAIL delphinium_mmu_eco (not signed off): 26 passed; failed: slack, clocks, electrical, record``. ``frozen`` (no change to logic, ports, pins, pin order, outline or clock tree), ``equiv`` (10,758 registers, 286 outputs and 1,461 macro inputs proved), routing, DRC, LVS, IR drop (1.28%) and power (95.1 mW) passed. Its figures: 1,318 cells added, none removed, 2,801 resized, none moved, 6,375 nets rerouted, setup +44.0 ps at SS.

::

    fail hold/func/FF: -0.00718 ns, core1_req_ipa[25] to lookup_pipeline.core[1].request.entry1[29]$_DFF_P_/D; 276 of 22527 endpoints miss
    fail hold/func/TT: -0.001737 ns, scan_in[23] to walker.tracker[2].walk.permission_bits[37]$_DFFE_PP_/SI; 2 of 22527 endpoints miss
    fail slew/func/TT: 62.607 ps (at most 60), walker.misses.slot[8].entry_vmid[11]$_DFFE_PP_/CLK; 3 of 10754 pins over
    fail slew/func/SS: 1 pins over; worst command_crossing.command_vmid[15]$_DFFE_PP_/SI 0.3287 ns (at most 0.32)
    error run runs/signoff.csv has no row for delphinium_mmu_eco: run once with --record, and commit it

Mode ``shift`` fails on the same endpoints and pins.

The hold misses are at port inputs. The constraints count each port's delay from the register nearest the mean clock arrival. Sign-off loads one corner at a time and takes, at FF, ``walker.tracker[4].walk.page[32]``. The flow loads SS and FF together, and its choice for both, ``lookup_pipeline.core[1].request.entry0[17]``, is later at FF, so the flow read the miss at ``entry1[29]`` as +7.8 ps of slack. A session with the FF corner alone read it as -4.5 ps. The frozen design passed, since its hold buffers were slower than their substitutes. A hold margin of 20 ps in the two-corner session would have repaired 6,919 endpoints, so the margin was not raised. The clock slew misses come from the raised capacitance on three sinks of one leaf, and the signal slew miss from one scan input after the route.

Own checks
----------

``make eco-checks`` first started the frozen flow's stages again. Its checks named the updated kit as ``KIT``, and the database they judge is made by a chain that reaches the frozen stages, whose fingerprints then differed. The run was stopped in the first post-route round, after it had rewritten ``1_synth.v`` with the same content, ``7_route.spef``, ``7_postroute_global.odb`` and the fingerprints of synthesis and round 1 in ``build/flow``. The final database, its SPEF and views were not touched. The two fingerprints were written again from the unchanged inputs. That gave them new dates, and the next ``make eco`` synthesized again and extracted ``7_route`` again before it was stopped as well; the dates were then set back behind their targets, and the ECO of run 023 was started with ``make -o build/flow/8_final.odb eco``. The checks now take the ECO database as it stands (``make -o``) and pass the updated kit to their sessions only. Run again so, every check passed: scan shift through 24 chains, skew 57.3 ps at SS and 56.8 ps at FF with the earliest macro pin 2.1 ps after the mean flop, SLVT share 0.47%, idle power 8.6% of full load, utilization, no banned master among 515,781 instances, and all 10,962 registers and 17 macros of the frozen design present under their names.

Fixes for the next run
----------------------

- Two hold rounds on the extracted wires, at FF and then at TT, each in a session with its corner alone (``eco/eco_hold.tcl``), so that the port budgets count from the register that sign-off takes. The TT round gives the next size to the leaf buffer of any clock sink over 57 ps at TT.
- ``signoff run --record`` on the ECO, so that ``runs/signoff.csv`` has its row.
