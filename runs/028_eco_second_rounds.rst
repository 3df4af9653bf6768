Run 028: ECO with a second pair of rounds
=========================================

Run 027 left one clock sink, ``walker.misses.page[781]$_DFFE_PP_/CLK``, at 66.4 ps at TT: it was under 57 ps when the TT round began, stayed on its leaf, and the leaf's new route took it over the limit. Commit a138df6 adds a second pair of rounds, at TT and then at FF, on the wires of the first pair, and numbers the second round's new buffers after the first's.

What ran
--------

On the database ``eco_fast`` of run 027, which the scripts of a138df6 make in the same way, the commands that ``make -n`` printed for the rest of the committed recipe were run by hand at 12 threads, from 02:00 to 02:20: the extraction, the second TT round and its route, the extraction, the second FF round and its route, the finish and the GDS. A first attempt at 01:52 stopped in the second TT round, whose new buffer took a name that the first round had used (``invalid command name "NULL"``); the round now numbers after the highest existing one (``last_split_index`` in ``flow/clock_split.tcl``, which the post-route clock step also uses, and whose round 1 rebuilt byte for byte from run 024's routed database after that change). ``signoff run signoff/delphinium_mmu_eco.toml -j 10 --record`` judged the result.

Flow record
-----------

From ``logs/4_finish.log`` (setup and hold in ps)::

    second round at the typical corner alone
      routed typical 204.4 / 14.0
      clock slew: walker.misses.page[781]$_DFFE_PP_/CLK 66.4 ps under clkbuf_3_2_0_walker.misses._9167_
      clock slew: walker.tracker[5].walk.page[16]$_DFFE_PP_/CLK 59.2 ps under clkbuf_2_1_0_walker.tracker\[5\].walk._1605_
      clock slew: walker.tracker[5].walk.vmid[4]$_DFFE_PP_/CLK 59.5 ps under clkbuf_2_1_0_walker.tracker\[5\].walk._1605_
      clock slew: 1 sinks of clknet_3_2_0_walker.misses._9167_ moved to clkbuf_eco_split_10
      clock slew: 2 sinks of clknet_2_1_0_walker.tracker\[5\].walk._1605_ moved to clkbuf_eco_split_11
      1 hold buffer; repaired typical 204.4 / 14.0; nets rerouted: 8
    second round at the fast corner alone
      routed fast 264.0 / 7.1; 33 hold buffers; repaired fast 264.0 / 10.0; nets rerouted: 88
    ECO, updated kit                      slow 29.4 / 11.7   typical 175.0 / 14.0   fast 238.4 / 7.6   1 slew miss

The second TT round found the sink that sign-off had failed in run 027, at the same 66.4 ps, and two sinks of a leaf that the first round had split and that its new route had taken to 59 ps.

Sign-off
--------

``SIGNOFF FAIL delphinium_mmu_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record``.

- Clock slew at TT passed: 55.3 ps at worst, no pin over 60 ps. The clock tree misses of release 1.0 and of run 027 are closed.
- Electrical failed on one signal pin: ``command_crossing.command_vmid[15]$_DFFE_PP_/SI`` at 328.7 ps at SS (Liberty's limit 320 ps), in both modes. The rounds load one corner each, TT or FF, and repair hold only, so nothing in them reads slew at SS; the flow's three-corner session after the finish counted this one miss too. The cause on the net (likely a hold buffer of the rounds on a long scan hop) was not traced.
- Hold +11.7 / +14.0 / +7.6 ps and setup +44.2 / +201.0 / +265.6 ps at SS / TT / FF, in both modes.
- ``frozen`` passed with the 26 moved sinks and ``clkbuf_eco_split_*`` under ``except`` (1,776 cells added, 2,801 resized, none moved or removed, 6,975 nets rerouted); ``equiv``, routing, DRC, LVS, power (95.1 mW), IR drop, bench and mutants passed; 59,916 cells placed, 59.3% utilization.
- ``--record`` wrote the ECO's row of ``runs/signoff.csv``.

``make eco-checks`` passed every own check: scan shift, skew 58.0 ps at SS and 56.9 ps at FF (the earliest macro clock pin 1.7 ps after the flop mean at SS, 0.1 ps before it at FF), SLVT share 0.47% (278 of 59,547 logic cells), idle power 8.8%, utilization, no withdrawn master among 514,967 instances, and every register and macro name kept.

Next: a repair of slew at SS on the final wires, or a second pair of rounds that also loads SS for ``repair_design``, before the ECO can be signed off. Nothing of it was run.
