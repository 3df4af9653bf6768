Run 025: ECO with the clock leaf split, hold round at FF first
==============================================================

The ECO of release 1.0 (runs 023 and 024) misses clock slew at TT: 62.6 ps at 8 sinks of the leaf ``clkbuf_3_2__f_walker.misses._9182_``, which is already BUFx24, the largest buffer. This run tried a split of such leaves in the ECO's TT round, as the frozen flow's post-route clock step does: the sinks over 57 ps of a BUFx24 leaf move to a new buffer of the same size among them, fed from the leaf's input net.

What ran
--------

``build/flow`` and ``build/kit`` were copied, dates kept, from run 024's build folder, so the frozen database is that of release 1.0. ``make -o build/flow/8_final.odb eco THREADS=5`` then ran the whole ECO with the scripts of release 1.0 and the split added to ``eco/eco_hold.tcl``, in the order of release 1.0: the hold round at FF, then the round at TT. Nothing of this run's scripts was committed in this form; the order changed before the next run.

Before the split, the TT session read the same slew as sign-off at the same pin: a session on the frozen database of run 024 with the TT views and the flow's extraction read 56.3 ps at ``walker.misses.slot[8].entry_vmid[11]$_DFFE_PP_/CLK``, as sign-off does for that level. The release's TT round had seen these sinks over 57 ps but could only upsize, and it skipped a BUFx24 leaf without a line in the log.

Result
------

From ``logs/4_finish.log`` (the flow's own figures, setup and hold in ps)::

    hold round at the fast corner alone   routed fast 260.3 / -9.5; 13 hold buffers; repaired fast 260.3 / 10.0; nets rerouted: 1342
    hold round at the typical corner alone
      routed typical 181.6 / 14.0
      clock slew: walker.misses.plane[42]$_DFFE_PP_/CLK 54.4 ps, clkbuf_3_2_0_walker.misses._9167_ takes BUFx24_ASAP7_75t_L
      19 sinks over 57 ps under 8 BUFx24 leaves, the worst 62.6 ps at walker.misses.slot[8].entry_vmid[11]
      clock slew: 5 sinks of clknet_2_0__leaf_clk_regs moved to clkbuf_eco_split_1
      ... 8 new buffers in all, 1 to 5 sinks each
      5 hold buffers; repaired typical 181.6 / 14.0; nets rerouted: 35
    ECO, updated kit                      slow 26.5 / 11.6   typical 173.1 / 1.8   fast 236.5 / -7.2

The split left no clock sink over 57 ps in the TT session. But the moved sinks are now clocked earlier than before, by the wire and the load of their old leaf, and the flops that they launch lose hold: the flow's three-corner reading of the final database was -7.2 ps at FF. The FF round had run before the split, so nothing repaired it. Setup at SS fell from +43.6 ps to +26.5 ps, since the moved sinks also capture earlier.

``signoff run signoff/delphinium_mmu_eco.toml --only frozen`` on this database failed ``clock_tree`` with 27 changes: the 8 new buffers, and the 19 moved sinks, named by their instance, for example ``lookup_pipeline.core[0].request.entry_valid[0]$_SDFF_PP0_ (was on clkbuf_2_0__f_clk_regs.Y, is on clkbuf_eco_split_1.Y)``. With the new buffers (``clkbuf_eco_split_*``) and the 19 sinks named under ``except``, the same check passed. No whole sign-off was run on this database.

Consequence
-----------

The rounds now run at TT first and at FF after it, so that the FF round repairs the hold that the split costs on wires extracted with the new buffers in place (run 026).
