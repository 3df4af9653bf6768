Run 026: ECO with the clock leaf split, round at TT first
=========================================================

Run 025 split the slow clock leaves in the TT round but left the hold that this costs at FF unrepaired, since the FF round came first. This run swapped the rounds: TT first, with the upsizing of release 1.0 and the split of BUFx24 leaves, then FF.

What ran
--------

On the database ``eco_route`` of run 025, which the scripts of this run make in the same way (the repair and its route do not change), the commands that ``make eco`` gives for the rest of the ECO were run by hand at 5 threads, as ``make -n`` printed them: the extraction, the TT round and its route, the extraction, the FF round and its route, the finish and the GDS. The TT round ran with the split written inline in ``eco/eco_hold.tcl``; the FF round and the finish ran after the split had moved into ``flow/clock_split.tcl`` unchanged. ``signoff run signoff/delphinium_mmu_eco.toml -j 9 --record`` then judged the result, with ``[frozen]`` ``except`` naming the upsized leaf, the new buffers and the 20 moved sinks, and ``make eco-checks`` ran beside it at 3 threads.

Flow record
-----------

From ``logs/4_finish.log`` (setup and hold in ps)::

    round at the typical corner alone
      routed typical 181.5 / 10.2
      clock slew: walker.misses.plane[42]$_DFFE_PP_/CLK 54.4 ps, clkbuf_3_2_0_walker.misses._9167_ takes BUFx24_ASAP7_75t_L
      20 sinks over 57 ps under 8 BUFx24 leaves, the worst 62.6 ps at walker.misses.slot[8].entry_vmid[11]
      8 new buffers clkbuf_eco_split_1 to _8, 1 to 5 sinks each
      4 hold buffers; repaired typical 181.5 / 10.2; nets rerouted: 34
    round at the fast corner alone
      routed fast 235.7 / -7.2; 9 hold buffers; repaired fast 235.7 / 10.0; nets rerouted: 448
    ECO, updated kit                      slow 28.0 / 11.6   typical 172.2 / 14.0   fast 235.6 / 7.0

Sign-off
--------

``SIGNOFF FAIL delphinium_mmu_eco (not signed off): 27 passed; failed: slack, clocks``.

- ``frozen`` passed with the new ``except`` list (1,239 cells added, 6,324 nets rerouted), and ``equiv``, routing, DRC, LVS, power (95.1 mW) and IR drop passed. Setup passed at +44.2 ps at SS; 59,379 cells placed.
- Hold: -11.2 ps at FF (363 of 22,527 endpoints) and -2.4 ps at TT (15 endpoints), all at port inputs, the worst ``core1_req_vmid[11]`` to ``lookup_pipeline.core[1].request.entry1[51]$_DFF_P_/D``.
- Clock slew at TT: 82.4 ps at ``walker.misses.slot[21].entry_vmid[1]$_DFFE_PP_/CLK``, 6 pins over, all sinks of the upsized leaf ``clkbuf_3_2_0_walker.misses._9167_``. The slow sinks of the split leaves all passed.
- ``make eco-checks`` passed every own check (skew, scan shift, SLVT, idle power, utilization, no withdrawn master among 515,788 instances, all names kept).

Causes
------

Hold. The constraints pick the reference register of each port budget by its clock arrival, when they are read (sign-off's ``at_mean_arrival``). Sign-off reads the parasitics first; the rounds read the constraints first and the SPEF after them, so their register was picked without wires. Two sessions on this run's final database at FF alone, identical but for that order, read +7.0 ps (constraints first) and -11.2 ps at ``core[1].request.entry1[51]`` (parasitics first), which is sign-off's figure. In release 1.0 the two picks gave nearly the same budgets; here the TT round had moved port-side sinks such as ``lookup_pipeline.core[0].request.ready_q`` to new leaves, which changes the arrivals near the mean.

Clock slew. The leaf ``clkbuf_3_2_0_walker.misses._9167_`` drives nine flops and a clock gate's load, four of them 40 to 45 um west of it. Upsized in the TT round, it was legalized to the same place as in run 023, and its net was routed again: 349 shapes here against 288 in run 024, where the same net passed. The longer route to the far sinks gave 82.4 ps.

Both causes are mended in the scripts of run 027: the rounds read the SPEF before the constraints, and the TT round splits every leaf with a sink over 57 ps instead of upsizing any.
