Run 036: the derivative's first build through sign-off, and release 1.1's chain beside it
=========================================================================================

A fresh clone of commit e51041c (then 1411038, whose only change, to the derivative's last post-route round, it took before any post-route stage ran) with an empty build folder of its own, ``/work/rel2`` with ``build`` linked to a new folder under ``/var/cache``. Two ``make`` commands ran side by side in it:

- ``make release-signoff THREADS=10``: release 1.1's chain, the frozen design from synthesis to sign-off and its own checks, then the ECO;
- ``make compact-signoff COMPACT_THREADS=5``: the derivative from its routed database, which this session's first attempt at the build (``make signoff THREADS=10 COMPACT_THREADS=5`` from a clone of f6aaef2, stopped once the derivative's route stage had ended) had made from synthesis on. The stages up to the route are the same in f6aaef2 and 1411038, and ``make`` took them as they stood from their fingerprints.

Commit e51041c ran every OpenROAD session through a wrapper that pads the environment to 62 variables; run 035 shows that it decides nothing, and commit 394b6cc removed it. The first attempt and this run ran beside the trials of run 035, 15 to 25 threads on 15 cores.

Release 1.1's frozen design
---------------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Against run 030
   * - ``1_synth.v``, ``2_floorplan.odb``, ``5_place.odb``, ``6_cts.odb``
     - equal, byte for byte
   * - ``8_final.def``, ``8_final.v``
     - equal, byte for byte
   * - ``7_route.spef``, ``8_final_slow.spef``, ``8_final_fast.spef``
     - equal but for the date in their header
   * - the post-route rounds' logs (timing, violations and rerouted nets)
     - equal
   * - ``7_global_route.odb``, ``8_final.odb``
     - differ in 1,049 and 1,497 bytes, and equal run 034's byte for byte (run 035)

Round 1 stopped on DRT-1231 at ``lookup_pipeline.core[1].response.ring[76]$_DFFE_PP_/SE`` and routed at its second attempt, as in run 030. ``signoff run signoff/delphinium_mmu.toml`` ended ``SIGNOFF PASS delphinium_mmu: 29 passed``, with ``record`` passing all 25 of its items against the record, and every own check passed (skew 43.9 ps at SS and 48.6 ps at FF, SLVT share 0.46%, idle power 8.6%). Release 1.1's ECO
-----------------

The chain then built the ECO from this frozen database with ``make eco`` inside ``make release-signoff``. Its ``8_final.def``, ``8_final.v`` and round record ``eco_hold.txt`` equal run 030's byte for byte, and its ``8_final_slow.spef`` and ``8_final_fast.spef`` equal run 030's but for the date in their header. ``signoff run signoff/delphinium_mmu_eco.toml`` ended ``SIGNOFF PASS delphinium_mmu_eco: 30 passed``, with ``record`` passing against the record. The ECO's own checks had not ended when this record was written, and are not given here.

The derivative
--------------

Route stage (first attempt at the build, 5 threads): global route with no overflow, at +18.9 / +184.5 / +256.1 ps of setup and +19.0 / +16.3 / +8.5 ps of hold at SS / TT / FF, then a detailed route with no violation, 68 minutes under the load above. The post-route rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted wires before it (setup SS, hold FF)
     - After its repair (setup SS, hold FF)
     - Route attempts
   * - 1
     - +57.1 ps, -10.9 ps
     - +57.1 ps, +5.0 ps
     - 2; the first stopped on DRT-1231 at ``walker.tracker[9].walk.aux_permission[0]$_DFFE_PP_/SE``
   * - 2
     - +59.7 ps, -67.0 ps
     - +11.0 ps, +5.1 ps
     - 2; the first stopped on DRT-1231 at ``walker.misses.slot[13].entry_vmid[5]$_DFFE_PP_/D``
   * - 3
     - +8.1 ps, -32.1 ps, 160 pins over their slew limit
     - +6.6 ps, +10.0 ps, 4 pins over
     - 1

Round 3 moved 64 clock sinks of 13 leaves to new buffers among them (the slowest at 214.8 ps at SS under ``clkbuf_2_3__f_clonenet_1_walker.misses._9178_``), repaired slew and capacitance at the three corners, split the far loads of six buffers, and inserted hold buffers. The final stage then read -56.6 ps of setup at SS and -16.5 ps of hold at FF.

``signoff run signoff/delphinium_mmu_compact.toml`` ended **SIGNOFF FAIL delphinium_mmu_compact: 25 passed; failed: slack, clocks, electrical, record**:

- ``slack``: setup -56.6 ps at SS (2 endpoints, ``lookup_pipeline.s4_page[22]`` to ``walker.match_leader_hit``); hold -16.5 ps at FF (7 endpoints) and -4.4 ps at TT (1), on the scan hop ``walker.misses.slot[13].entry_vmid[13]`` to ``walker.misses.page[96]/SI``, in both modes;
- ``clocks``: 72.1 ps of clock slew at TT at ``walker.misses.slot[21].entry_vmid[15]$_DFFE_PP_/CLK``, 5 of 10,754 pins over 60 ps;
- ``electrical``: 6 pins over 320 ps of slew at SS, worst ``postroute_load_split_6/A`` at 460.9 ps;
- ``record``: the derivative has no row in the record yet.

Every other group passed. Of the own checks, the floorplan and scan check, the scan shift (24 chains of 447 to 448 flops) and the SLVT share (0.31%) passed, and the skew check failed: 112.8 ps at SS and 94.0 ps at FF, and ``realm_context``'s clock pin 11.4 ps (SS) and 12.4 ps (FF) ahead of the mean flop. The idle-power check passed at 11.6% of full load, and the banned-cell check found no withdrawn master among 369,263 instances. ``make compact-signoff`` ended with exit status 2.

The routed layout of this build, drawn by ``make compact-routed-picture`` on its final database, is ``runs/036_routed_compact.png``. Its densest wiring lies over the array's west column and the channel beside it, between the walker's logic in the west strip and the macros.

.. image:: 036_routed_compact.png

Causes, read from the databases
-------------------------------

1. **The clock balancing of rounds 1 and 2 legalizes every cell.** ``flow/clock_balance.tcl`` runs ``detailed_placement`` after each balancing round, which at the clock-tree stage is what it must do, but in a post-route round it runs before the lock that keeps unchanged cells in place. Comparing the cells of each round's database with the one before, round 1 moved 148 cells whose master had not changed (24 flops and 8 dummy clock loads among them) and round 2 moved 795 (63 flops, 32 dummy loads). Every net on a moved cell is routed again. One dummy load, ``clkload180``, moved by 0.5 x 1.1 um in round 2, and its leaf ``clknet_2_3__leaf_clonenet_1_walker.misses._9178_`` (17 pins, none other changed) came back from the route with 34.2 fF of wire and 4.96 kOhm in place of 18.2 fF and 3.20 kOhm, its far sinks at up to 214.8 ps at SS. Round 3's clock split mended the slew of such leaves, but their new nets were routed after the hold repair had timed them from estimates, and the skew, the late capture clocks behind the hold misses on the walker's scan hops (92 ps later than their launch) and the 72.1 ps at TT remain from them. The release's flow has the same legalization; its rounds moved fewer cells and its clocks pass, and it is frozen.
2. **The load split took a weak buffer.** Round 3 split the far loads of six buffers, among them a BUFx3 whose input net a NOR2x1 drives. The new buffer hangs on that input net among the far loads, so the NOR2x1 then drove 35.3 fF at 440.5 ps at SS (460.9 ps at sign-off at the new buffer's input), which is the worst setup path and the worst slew. The ECO's step, for which the split was written, had split only a BUFx16f.

Commit of this record makes the derivative's balancing legalize only new and resized cells (``balance_keeps_placement``, with the legalization of the post-route stage as a procedure that both use), and lets the load split take only buffers of BUFx12 and up. The release's flow keeps its commands. A trial of round 1 with both, on this run's routed database, follows.

Round 1 with the fixes (trial)
------------------------------

On a copy of this run's routed database and its extracted wires, round 1 of the post-route stage ran with the working scripts of commit a9a1f63 at 5 threads. The balancing's legalizations and the repair's legalization placed 17, 30, 31 and 101 cells, only new and resized ones, where the first build's round 1 had legalized all 59,045. The route stopped on DRT-1231 at ``walker.tracker[9].walk.aux_permission[0]$_DFFE_PP_/SE``, as in the build, and routed at its second attempt with no violation. On the wires extracted after it, with SS, TT and FF loaded as sign-off loads them::

      slow setup    61.9 ps  tns       0.0 ps  hold    13.1 ps
      typical setup   214.2 ps  tns       0.0 ps  hold     5.6 ps
      fast setup   282.7 ps  tns       0.0 ps  hold   -11.0 ps

with 4, 4 and 5 pins over their slew or capacitance limit at SS, TT and FF, and no clock sink over 60 ps at any corner (the slowest 59.3 ps, ``walker.misses.page[431]$_DFFE_PP_/CLK``). The first build's wires after its round 1 read +59.7 ps of setup at SS and -67.0 ps of hold at FF, with 40 pins over their limits. Rounds 2 and 3, the final stage and sign-off have not run with the fixes.
