Run 027: ECO with every slow leaf split and the parasitics read before the constraints
======================================================================================

Run 026 failed sign-off on hold at port inputs (the rounds picked the port budgets' reference register without wires) and on one upsized clock leaf (82.4 ps at TT). This run takes the scripts that mend both (``runs/026_eco_clock_split.rst``): ``eco/eco_hold.tcl`` reads the SPEF before the constraints, and its TT round splits every leaf with a clock sink over 57 ps, whatever its size, and upsizes none.

What ran
--------

On the database ``eco_route`` of run 025 (the repair and its route, which no later change touches), the commands that ``make -n`` prints for the rest of ``make eco`` were run by hand at 12 threads, from 01:11 to 01:34: the extraction, the TT round and its route, the extraction, the FF round and its route, the finish and the GDS. ``signoff run signoff/delphinium_mmu_eco.toml -j 10 --record`` judged the result, ``make eco-checks`` and ``make eco-views`` ran beside it at 3 and 2 threads, and ``make paths FLOW=build/eco KIT=build/kit_eco`` reported the worst paths (``runs/027_paths.rst``). The frozen database is that of release 1.0 (run 024). No ``make eco`` has run from a checkout with these scripts; the stages before the TT round were made by the scripts of this commit but in run 025.

Flow record
-----------

From ``logs/4_finish.log`` (setup and hold in ps; the last line is a session with SS, TT and FF loaded)::

    round at the typical corner alone
      routed typical 201.1 / -5.1
      23 sinks over 57 ps under 9 leaves, the worst 62.6 ps at walker.misses.slot[8].entry_vmid[11]
      9 new buffers clkbuf_eco_split_1 to _9, 1 to 5 sinks each
      176 hold buffers; repaired typical 201.1 / 10.0; nets rerouted: 379
    round at the fast corner alone
      routed fast 265.2 / -8.1; 13 hold buffers; repaired fast 265.2 / 10.0; nets rerouted: 1082
    ECO, updated kit                      slow 28.9 / 11.7   typical 174.4 / 14.0   fast 237.9 / 7.2

With the parasitics read first, the TT round read -5.1 ps of hold at TT where the rounds of release 1.0 read +14.0 ps after the FF round, and it inserted 176 buffers. Every route ran at the first attempt.

Sign-off
--------

``SIGNOFF FAIL delphinium_mmu_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record``.

- Clock slew at TT: 66.4 ps at ``walker.misses.page[781]$_DFFE_PP_/CLK``, 1 of 10,754 pins over 60 ps. Every sink that the TT round moved passed. ``page[781]`` is a sink of ``clkbuf_3_2_0_walker.misses._9167_`` 40 um west of it, with three other far sinks; it read just under 57 ps at the start of the round and stayed on the leaf while the other three moved, and the leaf's net, whose pins had changed, was routed again. On the new route the sink reads 66.4 ps.
- Hold passed: +11.7 / +14.0 / +7.2 ps at SS / TT / FF, in both modes. Reading the parasitics before the constraints mended run 026's port misses, and sign-off's figure at FF now equals the flow's.
- Setup +43.9 / +204.4 / +265.6 ps at SS / TT / FF.
- ``frozen`` passed with the 23 moved sinks and ``clkbuf_eco_split_*`` under ``except`` (1,729 cells added, 2,801 resized, none moved or removed, 6,900 nets rerouted); ``equiv`` proved 10,758 registers, 286 outputs and 1,461 macro inputs; routing, DRC, LVS, electrical, power (95.1 mW) and IR drop (1.28%) passed; 59,869 cells placed, 59.3% utilization.
- ``--record`` wrote the ECO's row of ``runs/signoff.csv``.

``make eco-checks`` passed every own check: scan shift (24 chains), skew 57.9 ps at SS and 57.1 ps at FF (no macro clock pin early at SS, 0.0 ps at FF), SLVT share 0.47% (278 of 59,500 logic cells), idle power, utilization, no withdrawn master among 515,055 instances, and every register and macro name kept.

Consequence
-----------

The first TT round cannot foresee the route that a leaf gets once its pins change. ``make eco`` now ends with a second pair of rounds, at TT and at FF, on the wires of the first pair, so that a sink left over the limit by the new route is split in turn and the hold that this costs is repaired (run 028).
