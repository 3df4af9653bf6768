# Delphinium-MMU

Delphinium-MMU is the plane-aware stage-2 translation unit of one four-core cluster of a confidential-computing server processor. Each core sends lookups that name an IPA page, a VMID, a plane and an access type, and the unit returns PA bits 43:12, memory attributes and the merged permissions of the primary tree and the plane's auxiliary tree, or a translation, permission or tree-synchronization fault. It holds a 4-way TLB of 1,024 entries, a permission cache, a walk cache and a table of 64 realm contexts in 17 SRAM macros, coalesces misses into 12 walk trackers, reads descriptors over its own channel, and is managed over AHB-Lite. It is built flat as `delphinium_mmu` on ASAP7, with a core clock of 900 MHz and a fabric clock of 450 MHz, by the project's own Yosys and OpenROAD flow.

A compact derivative, `delphinium_mmu_compact`, builds the same frozen RTL on the updated kit in a die 11.4% smaller. Revision r1, `delphinium_mmu_r1`, adds opcode 6 (invalidate plane range) and a `REVISION` register by a functional ECO of the ECO level's layout. Release 1.2 is the latest release, and release 1.3's run of all four levels was cut short (below). Two faults of the released RTL have since been found, and every level now carries their mend, `eco/fix_rtl.patch`, as a functional ECO of its final database. The mended levels are not signed off yet (Status).

![Routed frozen design of releases 1.1 and 1.2, run 030 (run 045 gave the same figures)](runs/030_routed.png)

## Release 1.3 (not made)

Release 1.3 was to be commit 01fadd1, built and judged by run 045 with one `make signoff THREADS=10 COMPACT_THREADS=5 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release R1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release`, started first in its session from a fresh clone and an empty build folder (`runs/045_release.rst`). It is not a release run, for two reasons. At 16:54 the kernel's out-of-memory killer ended the detailed route of the ECO's last hold round, because the mend's own layout and sign-off ran beside it (run 046), and make went on with `-k` and began the ECO again from its first step, so the run cannot end with exit status 0. And the clone did not sit where sign-off's `lock` check finds the locked limits, so `lock` was not applicable in any level's run instead of passing.

Run 045's verdicts, as far as they had come when this commit was made:

- **Frozen design:** `signoff run --release` passed (28 items, `lock` not applicable), with `record` passing against run 029's figures, and every own check passed, with release 1.2's figures (setup +21.6 ps and hold +7.0 ps at the worst corners, skew 43.9 ps at SS).
- **Compact derivative:** **`SIGNOFF PASS delphinium_mmu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`** with `record` passing against run 039's figures, and every own check passed, with release 1.2's figures (setup +7.8 ps at SS, hold +1.5 ps at FF, skew 63.3 ps at SS).
- **ECO and revision r1:** the ECO's second build was in its last hold round, and the ECO's sign-off and r1's build were still to run.

The latest release is therefore 1.2. The machine that built releases 1.1 and 1.2 was replaced before run 045, and their build folders with it, so run 045's views were not compared with theirs. Each level's `record` item compared its sign-off figures with those of `runs/signoff.csv`.

## Mend of two RTL faults (not yet signed off)

Two faults lie in RTL that every level shares (`doc/design_review.rst` rows 29 and 30):

- The walker reserved a free tracker for the miss table only among trackers not held for a miss at S5. When a tracker retired while two new misses became miss-table leaders, the second leader could wait beside the tracker held for S5 until another walk ended, so one walk fewer was in flight. No answer was wrong or lost.
- The command crossing confirmed a payload copy on the request's samples at the clk edge before the copy and at the copy edge. A fabric reset sampled at the hclk edge just before the copy, with the request's path to its synchronizer slower than the payload's, let the reset payload through, and the commit wrote slot 0 with VMID 0 and a zero word.

`eco/fix_rtl.patch` passes the tracker held for S5 to the miss table when no other tracker is free, and confirms the copy on one more sample, at the clk edge after the copy. It adds no register, so no level needs a new flop, scan cell or clock buffer. `rtl/` and `tb/` stay as released, and make applies the patch to copies in each level's folder, for r1 after its own patches.

- **Tests.** `make fix-unit` runs `tests/unit/walker_reserve_tb.sv` and `tests/unit/command_crossing_tb.sv` on the mended r0 and r1, where they pass, and on the released RTL, where each must fail by its own checks: 10 of 549 rounds with 12 trackers and 9 of 1,449 with 24, and 8 to 178 bad commits per hclk period and request delay. The locked testbench passes on the mended r0 and on r1 with the mend (16 of 16, lines 99.3%, branches 99.0%, mutants 26 of 30 and 18 of 20). The message model's clocked crossing now lets the request's synchronizer take the raised request for one clk edge after a fabric reset, and the released confirmation is its variant `confirm-2`, which fails (`make model`: 9 runs pass, `make model-faults`: 28 variants fail). A reading of the patch by an engineer with no part in it found no fault in the RTL and two in the documents, which were corrected (rows 31 and 32).
- **Flow.** `eco/functional.mk` writes the rules of every functional ECO from one template: `fix-flow`, `fix-eco` and `fix-compact` start from the frozen design, the ECO and the derivative, and `r1` from the ECO with its own patches and the mend. `eco/netlist_patch.py`, the generator that built r1 (renamed from `eco/r1_patch.py`), gives the mend 28 changed points, the D pins of four crossing registers and of the walker's 24 reservation bits, and on the frozen netlist 87 patch cells, 28 reconnections and 64 removed gates, proved equal to the mended synthesis at all 12,695 compare points. The layout scripts are `eco/patch_apply.tcl`, `eco/patch_electrical.tcl` and `eco/patch_finish.tcl`, r1's scripts under general names.
- **Configurations.** Each level's configuration now judges its mended database, with a `[frozen]` table on its start and the removed start gates under `except`. The ECO level's reference for equivalence is the mended frozen design's final netlist, so the ECO is still proven against the frozen design. The crossing's reason states the qualification as built. `make signoff` builds the mended frozen design beside the ECO, then the mended ECO and r1 side by side, and the mended derivative after the derivative, and judges each.
- **Built so far.** Run 046 built the mended frozen design from run 045's frozen database at 3 threads beside that run (`runs/046_fix_frozen.rst`): 87 patch cells routed at the first attempt, and the electrical step added 22 buffers for slew and 10 for hold, resized no start cell and moved none. **`SIGNOFF PASS delphinium_mmu: 29 passed`** under `signoff run --record`, whose figures are now the level's rows of `runs/signoff.csv`: setup +23.2 / +162.8 / +238.3 ps and hold +15.1 / +12.1 / +9.4 ps at SS / TT / FF, and `frozen` 119 cells added, 64 removed, none resized or moved, 448 nets rerouted. Every own check passes: skew 44.2 ps at SS and 48.3 ps at FF, SLVT share 0.46%, idle power 8.6%, scan shift through 24 chains. The first patch took a buffered reset of the response queue for the walker's logic and left two pins at up to 575.8 ps of slew, so that trial was stopped and the generator now prefers the nearest copy (Weak list). The mended ECO, derivative and r1 are not built.

## Revision r1 (signed off without the mend in run 043, not released)

Revision r1 adds opcode 6, invalidate plane range, and the read-only `REVISION` register at 0x03C, which reads 1 (r0 reads 0 there). It also scans a range command whose first page lies above its last with no scope, which r1's testbench found r0 does not do (`doc/design_review.rst` row 28). It is made as a functional ECO of the ECO level's database on the updated kit, with every placed cell of that start kept where it is. The RTL and testbench stay as released: r1's changes are `eco/r1_rtl.patch` and `eco/r1_tb.patch`, which make applies with the mend to copies in `build/r1/src`. `eco/netlist_patch.py` matches the ECO's final netlist and r1's synthesis at registers and macro pins by name and at internal nets by simulated and proved function, after "A Novel Framework for Logic Verification in a Synthesis Environment" (Kunz, Pradhan and Reddy), sections III and IV. `doc/eco.rst` describes the method, and `runs/043_r1_build.rst` the build of r1 without the mend.

Run 043 (10 threads) gave `SIGNOFF PASS delphinium_mmu_r1: 29 passed` under `signoff run --record`, and every own check passed. Run 044 built it again with one `make r1-signoff` from a fresh clone of commit 8c58b1c, with the same DEF, netlist, wires and GDS but for dates, and passed sign-off with `record` (`runs/044_r1_one_command.rst`). Run 045 built it again with the other levels of commit 01fadd1 (Release 1.3). r1 with the mend is not built yet.

| Patch | r1 without the mend, run 043 |
|---|---|
| Changed points | 19 register inputs: the AHB slave's accept state (`error_phase`, `ahb_hreadyout`, `ahb_hresp`, `error`, three `request_opcode` bits), `ahb_hrdata[0]`, the command crossing's `request` and `command_busy`, six `way_clear` registers of the TLB and the permission cache, the walker's `sweep_mark`, and two bits of `maintenance.scope_kind` |
| Proof | 12,695 compare points, 12,676 proved equal and 19 different; the patched netlist proved equal to r1's synthesis at all 12,695 |
| Patch cells | 198 new cells on 198 new nets, 19 reconnections, 80 r0 gates removed (listed under `except`) |
| Routes | the patch's route at its third attempt (DRT-1231 twice at untouched pins), the electrical step's at its first, 0 violations |
| Electrical step | 15 buffers for slew, 1 buffer and 36 resized cells for setup, 4 hold buffers |
| `frozen` figures | 219 cells added, 80 removed, 28 resized, 0 moved, 1,036 nets rerouted |

![Revision r1 without the mend, run 043: the patch's cells in red and its nets in orange](runs/043_routed_r1.png)

## Compact derivative (signed off in releases 1.2 and 1.3)

The next product is the same frozen RTL on the updated kit in a die 11.4% smaller, `delphinium_mmu_compact` (207.36 x 155.52 um, exactly 4:3, core 203.04 x 152.28 um), configured in `signoff/delphinium_mmu_compact.toml` with the locked limits of its level, and built by `make compact-<stage>` into `build/compact` from `flow/compact/`. The derivative's third build (run 039) passed `signoff run --record` and every own check, and its figures are the derivative's rows of `runs/signoff.csv`. Release 1.2's run 042 rebuilt run 039's databases byte for byte beside the release's chain and signed them off under `--release`. The runs that led there:

- **Floorplan (run 032):** the plan's arrangement, with the twelve-macro array as released, `realm_context` in the west strip below the west pins, and the walk cache in one row against the north edge. Placed setup at SS +65.9 ps with the context macro below the pins, against -1.5 ps above them; global route without overflow (+29.3 ps at SS). The floorplan and scan check passes on the placed derivative and fails its own spoiled case on all five of its faults, and `signoff run --early` passes on the placed database (commit 8e32233).
- **Trial route (run 033) and its sign-off (run 035):** the trial's final database failed sign-off on signal slew (10 pins at SS, worst 354.7 ps) and on one clock leaf (107.28 ps at TT), and passed every other group. The derivative's last post-route round now mends clock slew, signal slew and capacitance at every corner and then hold, with the far loads of strong buffers split; on the trial's second-round wires it left no pin over its limit after its own route (run 035).
- **First build (run 036, commit 1411038, 5 threads): `SIGNOFF FAIL delphinium_mmu_compact: 25 passed; failed: slack, clocks, electrical, record`.** Setup -56.6 ps at SS, hold -16.5 ps at FF, clock slew 72.1 ps at TT, one pin at 460.9 ps of slew at SS; own skew check 112.8 ps at SS and `realm_context`'s clock pin 11.4 ps early. The causes were read from the databases: the post-route clock balancing ran `detailed_placement` on every cell, so rounds 1 and 2 moved 148 and 795 cells whose master had not changed and routed their nets again, clock leaves among them, which came back with up to twice their wire; and the load split took a BUFx3 whose input a NOR2x1 drives. Commit a9a1f63 makes the derivative's balancing legalize only new and resized cells and the split take only BUFx12 and up; runs 038, 039 and 042 were built with them.
- **Post-route clock trials (run 037):** by hand, on run 036's route and on run 038's second-round wires. The latest sinks were those that the slew split had moved to new buffers at the far ends of the walker's miss-table leaves: read from the extracted wires, such a buffer was timed at its driver's output, 43.5 ps before its routed arrival, and the balancing padded its subtree as early. Commit c5cb37e times every net whose pins differ from its extracted wires on the placement estimate (round 1's skew from 96.4 to 90.6 ps at SS). A split buffer beside the leaf's driver made it worse (112.5 ps; reverted), and so did a second balancing of the last round with the balancer's own target (87.9 ps on run 038's wires, two pins 1.6 ps over their slew limit; reverted). The last round's push toward the latest sink, commit 02ef212, gave 63.3 ps at SS and 58.7 ps at FF on run 038's wires, with setup +7.8 ps at SS and hold +1.5 ps at FF after its route. Run 039 built it.
- **Second build (run 038, commit c5cb37e, 5 threads): `SIGNOFF PASS delphinium_mmu_compact: 28 passed`** under `signoff run --record`, whose figures are the derivative's rows of `runs/signoff.csv` (the sign-off run within `make compact-signoff` before it failed only on the stale pending rows of run 036 and the missing record). Setup +63.4 / +211.5 / +279.6 ps and hold +16.1 / +13.3 / +0.4 ps at SS / TT / FF, clock slew 54.8 ps at TT, no signal pin over its limit (worst 269.9 ps at SS), IR drop 1.31% / 1.56%, 95.7 mW, 67.6% utilization of the core. Own checks: the floorplan and scan check, scan shift, SLVT share (0.31%), idle power (11.2%) and banned masters (none among 371,343 instances) pass; **the skew check fails, 87.1 ps at SS** (68.9 ps at FF passes; macro clock pins at most 5.4 ps early). That build is therefore not signed off. Its routed picture is `runs/038_routed_compact.png` and its worst paths are in `runs/038_paths_compact.rst`. Its mean `clk` latency was 605.7 ps at SS.
- **Third build (run 039, commit 02ef212, 5 threads): `SIGNOFF PASS delphinium_mmu_compact: 28 passed`** under `--record`, within `make compact-signoff`, and every own check passes. Its databases up to the second post-route round equal run 038's byte for byte. The last round pushes the core clock toward its latest sink, upsizes the clock buffers of the two walk-cache data macros, and mends hold with a 20 ps margin.
  - Setup +7.8 / +213.4 / +282.8 ps and hold +25.3 / +21.0 / +1.5 ps at SS / TT / FF. Clock slew 56.1 ps at TT. No signal pin is over its limit (worst 310.7 ps at SS, limit 320 ps).
  - IR drop 1.32% / 1.57%, 95.9 mW, 67,824 placed cells, 69.1% utilization of the core.
  - Own checks: **skew 63.3 ps at SS and 58.7 ps at FF**, with the earliest macro clock pin 4.5 ps early. SLVT share 0.28%, idle power 11.4%, no banned master among 361,994 instances. The floorplan and scan check passes, and its spoiled case fails on all five faults. Scan shift passes.
  - The margins are thin: 7.8 ps of setup at SS and 1.5 ps of hold at FF. The last round's hold repair with the 20 ps margin added 6,494 instances named `hold*`, against 116 in run 038, for 5.1% more cell area. The tool's summary line counts only 275; it gives fewer than the database in every round counted (`runs/039_compact_build.rst`).
  - Its routed picture is `runs/039_routed_compact.png`, and its worst paths are in `runs/039_paths_compact.rst`; `make compact-paths` and `make compact-routed-picture` on run 042's build gave the same paths line for line and the same picture byte for byte. The congestion picture of its global route is `runs/042_congestion_compact.png`. Its views and clock latencies are in `doc/integration.rst`: mean `clk` latency 619.0 ps at SS, 161.7 ps longer than the release's.
- **Release 1.1's frozen database (runs 035, 040 and 042):** rebuilt, its bytes differ from run 030's from the route stage on in pin-access records that carry no wire (the pattern numbers of 73 hold buffers), while routing guides, access points, DEF, netlist and wires are equal. Run 040 ran the route stage eight times from run 030's `6_cts.odb`, with the same scripts, folder, environment and threads. It gave three different databases, run 030's in two of them, with address-space randomization on and off alike. The bytes therefore do not follow from the stage's inputs, and the flow cannot choose them. Release 1.2's run 042 gave run 036's database again.

## Earlier releases

Release 1.2 (commit 301526b, run 042, `runs/042_release.rst`) signed off the frozen design, its ECO and the compact derivative in one `make signoff` from a fresh clone, in 3 h 53 min: `SIGNOFF PASS delphinium_mmu: 29 passed`, `SIGNOFF PASS delphinium_mmu_eco: 30 passed` and `SIGNOFF PASS delphinium_mmu_compact: 29 passed` under `--release`, with every own check passing. Its frozen design's and ECO's DEF, netlists and wires equalled release 1.1's, and every database of the derivative equalled run 039's byte for byte. Its exit status was not kept, and the log held no error line of make.

Release 1.1 (commit 47085c4, run 030, `runs/030_release.rst`) signed off the frozen design and its ECO for the late kit update in one `make signoff THREADS=10 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release` from a fresh clone, in 4 h 22 min with exit status 0: `SIGNOFF PASS delphinium_mmu: 29 passed` and `SIGNOFF PASS delphinium_mmu_eco: 30 passed`, with every own check passing. Its frozen database and netlist were release 1.0's byte for byte, and its ECO's DEF, netlist and wires equalled run 029's. Release 1.2 rebuilds both levels with the same DEF, netlist, wires and figures, and the frozen database with other pin-access bytes.

Release 1.0 (commit da6bb0a, run 024, `runs/024_release.rst`) signed off the frozen design, with the same database as release 1.1. Its ECO replaced all 2,801 withdrawn hold buffers and routed clean, but ended `SIGNOFF OPEN` on clock slew at TT (62.6 ps against 60 ps at 8 of 10,754 clock pins). After it, commit a138df6 made the ECO's TT round move every clock sink over 57 ps to a new buffer among the slow sinks and ran the rounds at TT and then at FF, twice (runs 025 to 028; run 028 then failed on one scan input at 328.7 ps of slew at SS), and commit b5110e7 added the electrical step after the last round (`eco/eco_electrical.tcl`, derived in `doc/eco.rst`): on the extracted wires, with SS, TT and FF loaded, it repairs slew and capacitance at every corner to 90% of their limits, moves the far loads of a buffer that the repair leaves to a new buffer, and then repairs hold at every corner. Run 029 built that ECO with `make eco` and it passed `signoff run --record`, which wrote the record that release 1.1 was judged against. Release 1.0's run passed `--release --record` together to the frozen level, which `signoff` refuses, and the level was judged by hand; `make signoff` now splits the two into a record run and a release run of the level, and release 1.1 passed `--release` alone.

## Targets and results

The frozen design's and the ECO's figures are from run 030, the release run of release 1.1 (commit 47085c4, `runs/030_release.rst`), and run 042, the release run of release 1.2 (commit 301526b, `runs/042_release.rst`), which gave the same figures. The derivative's are from run 042, and equal run 039's. Revision r1's are from run 043 (`runs/043_r1_build.rst`), without the mend. The mended frozen design's are from run 046 on this commit's scripts (`runs/046_fix_frozen.rst`). Run 045 gave the frozen design's and the derivative's figures again. The scan lockup figures come from `make paths` and `make compact-paths` on those databases. Every timing and power figure rests on the kit's typical-only macro models and is an estimate.

| Target | Limit | Frozen design, releases 1.1 and 1.2 (runs 030 and 042) | ECO, releases 1.1 and 1.2 (runs 030 and 042) | Compact derivative, release 1.2 (run 042, 301526b) | Revision r1 (run 043) | Frozen design with the mend (run 046) | Source |
|---|---|---|---|---|---|---|---|
| Lookups per kcycle, four busy ports | at least 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | sign-off `bench`, `test=workload` |
| Hits per kcycle, four busy ports | at least 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | same |
| Hit latency, one busy port | at most 6 cycles | 6 | 6 | 6 | 6 | 6 | same |
| Standard cells | about 48,000 | 47,423 synthesized, 58,140 placed | 59,958 placed: 1,818 added, 2,801 replaced, 26 clock sinks moved to 11 new clock buffers, 18 far loads to 1 new buffer | 47,423 synthesized on the updated kit, 67,824 placed | 47,515 synthesized on the updated kit, 60,097 placed: 219 added, 80 removed, 28 resized, none moved | 47,411 synthesized, 58,195 placed: 119 added, 64 removed, none resized or moved | sign-off `size`, `placement`, `frozen` |
| Outline | die 4:3, 36,400 to 36,900 um2 | 220.32 x 165.24 um, 36,405.7 um2, 58.9% utilization | same outline, 59.3% utilization | 207.36 x 155.52 um, 32,248.6 um2 (its limit: at most 32,765 um2), 69.1% utilization | same outline, 59.4% utilization | same outline, 59.0% utilization | sign-off `goals`, `placement`, own checks |
| Setup, mode `func` | met at SS, TT and FF | +21.6 / +161.0 / +236.3 ps | +45.7 / +205.1 / +265.6 ps | +7.8 / +213.4 / +282.8 ps | +40.2 / +200.2 / +263.5 ps | +23.2 / +162.8 / +238.3 ps | sign-off `slack` |
| Hold, both modes | met at SS, TT and FF | +15.7 / +12.2 / +7.0 ps | +11.7 / +14.0 / +8.1 ps | +25.3 / +21.0 / +1.5 ps | +11.7 / +14.0 / +8.1 ps | +15.1 / +12.1 / +9.4 ps | sign-off `slack` |
| Scan lockup latch, mode `shift` | met | +4,790.8 ps setup, +124.9 ps hold into the latch at SS | +4,765.4 ps setup, +144.9 ps hold into the latch at SS | +4,784.0 ps setup, +128.0 ps hold into the latch at SS | +4,763.5 ps setup, +146.5 ps hold into the latch at SS | not measured | sign-off `slack`, `make paths` |
| Core-domain skew, routed | at most 80 ps | 43.9 ps at SS, 48.6 ps at FF | 58.7 ps at SS, 57.9 ps at FF | 63.3 ps at SS, 58.7 ps at FF | 59.8 ps at SS, 56.4 ps at FF | 44.2 ps at SS, 48.3 ps at FF | own skew check |
| Macro clock pins early | at most 10 ps | none early at SS (0.9 ps late), 1.6 ps at FF | none early at SS (2.2 ps late) or at FF (0.0 ps) | 4.5 ps at SS, 1.6 ps at FF | none early at SS (0.5 ps late), 1.2 ps at FF | none early at SS (1.0 ps late), 1.3 ps at FF | own skew check |
| Clock slew at TT | at most 60 ps | 56.3 ps | 55.3 ps | 56.1 ps | 55.3 ps | 56.3 ps | sign-off `clocks` |
| Signal slew, capacitance | Liberty's | no pin over | no pin over; worst slew 288.0 / 254.0 / 258.1 ps at SS / TT / FF | no pin over; worst slew 310.7 ps at SS against 320 ps | no pin over; none over 288 ps after the electrical step | no pin over; none over 288 ps after the electrical step | sign-off `electrical`, the ECO's finish |
| Idle power against full load | at most 15% | 8.6% | 8.8% | 11.4% | 8.8% | 8.6% | own idle power check |
| Power, workload |  | 94.8 mW, 83.5 of it in macros | 95.1 mW | 95.9 mW, 83.4 of it in macros | 95.1 mW, 83.5 of it in macros | 94.8 mW, 83.5 of it in macros | sign-off `power` |
| SLVT share | at most 32% of cells | 0.46% | 0.47% | 0.28% | 0.53% | 0.46% | own SLVT check |
| Static IR drop | 2.5% per rail | 1.14% on `VDD`, 1.28% on `VSS` | 1.14% on `VDD`, 1.28% on `VSS` | 1.32% on `VDD`, 1.57% on `VSS` | 1.14% on `VDD`, 1.28% on `VSS` | 1.28% on the worst rail | sign-off `ir` |
| Routing, DRC, LVS | clean | 0 router markers, 0 markers of judged rules, clean | 0 router markers, 0 markers of judged rules, clean | 0 router markers, 0 markers of judged rules, clean | 0 router markers, 0 markers of judged rules, clean | 0 router violations, 0 markers of judged rules, clean | sign-off `routing`, `drc`, `lvs` |
| Scan | 24 chains within one flop | 24 chains of 447 to 448, shift simulation passes | same | 24 chains of 447 to 448, shift simulation passes | 24 chains of 447 to 448, shift simulation passes | 24 chains of 447 to 448, shift simulation passes | own scan shift check |
| Banned cells, names kept | none, every register and macro |  | no withdrawn master among 514,783 instances, all 10,962 registers and 17 macros kept | no withdrawn master among 361,994 instances; built afresh, so no name to keep | no withdrawn master among 514,374 instances, all 10,962 registers and 17 macros of the ECO level kept |  | own ECO checks |
| Equivalence to the frozen netlist | proved |  | 10,758 registers, 286 outputs and 1,461 macro inputs proved | not applicable; its final netlist against its own synthesis: 10,757 registers, 286 outputs and 1,461 macro inputs proved | r1's final netlist against r1's synthesis: 10,757 registers, 286 outputs and 1,461 macro inputs proved | its final netlist against the mended synthesis, proved (6 of 6 items) | sign-off `equiv` |
| Coverage, lines and branches | at least 90% | 99.3% and 99.0% | same RTL | 99.3% and 99.0%, same RTL | 99.3% and 99.0% on r1's RTL and testbench | 99.3% and 99.0% on the mended RTL | sign-off `coverage` |
| Mutants, main and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20, and unit benches catch 4 and 15 | same RTL | 26 of 30, 18 of 20, same RTL | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off `mutants`, `make unit-mutants` |
| Verdict | SIGNOFF PASS | **PASS** under `--release`, 29 passed | **PASS** under `--release`, 30 passed | **PASS** under `--release`, 29 passed | **PASS** under `--record`, 29 passed; not yet under `--release` | **PASS** under `--record`, 29 passed | `signoff run` |

![Congestion of global routing, run 030](runs/030_congestion.png)

The congestion picture shows, for each bin of the global router, the share of its tracks in use, from blue (none) through green (40%), yellow (70%) and orange (90%) to red (full), drawn by `flow/congestion_png.py` from the viewer's heat map of run 030's global route. `make routed-picture` and `make congestion-picture` write the same pictures as `doc/routed.png` and `doc/congestion.png`. The routed ECO of run 030 is `runs/030_routed_eco.png`. The worst setup and hold paths of each mode at SS, TT and FF, with both hops of the scan lockup latch, are in `runs/030_paths.rst` for the frozen design and `runs/030_paths_eco.rst` for the ECO; run 042 rebuilt both with the same DEF, netlist and wires. The derivative's are in `runs/039_paths_compact.rst`, which run 042's build reproduces line for line, its routed picture is `runs/039_routed_compact.png` and its congestion picture `runs/042_congestion_compact.png`. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. `runs/signoff.csv` holds the figures that `signoff run --record` wrote for release 1.1's two levels on run 029's build, against which run 030's `record` items compared, and those of the derivative from run 039.

## Status

Closed: the specification, the review table, the protocol models, the RTL and its freeze, the testbench, reference model, mutants and coverage, the four-state check, the constraints of both modes, scan, the flow from synthesis through the tree, routing, three rounds of repair on extracted wires, fill, GDS and hand-off views, the ECO for the late kit update, the compact derivative on the updated kit, revision r1 as a functional ECO of the ECO, and releases 1.1 (commit 47085c4, run 030) and 1.2 (commit 301526b, run 042), each built by one `make signoff` from a clean checkout, whose levels passed `signoff run --release` and every own check. For the mend: its patch, its unit benches with their failing runs on the released RTL, the message model's delayed request, the review rows, the function groups of the mended r0 and r1, the generator and layout scripts for every level, the levels' configurations, and the mended frozen design, which passed `signoff run --record` in run 046. The frozen flow's post-route rounds route at the first attempt but for round 1, whose first route stops on DRT-1231 at one scan flop's SE pin and routes at the second (cause in the run 021 record); the derivative's round 1 does the same at a walker flop's SE pin.

Open: release 1.3, whose run 045 was cut short, and the mended levels. The released levels carry two RTL faults, and on this commit every level's configuration judges its mended database, which `make signoff` builds by a functional ECO of the level's final database. The mended frozen design passed `signoff run --record` in run 046, and its figures are the level's rows of `runs/signoff.csv`. The mended ECO, derivative and r1 are not built, and their rows in `runs/signoff.csv` are still those of the levels without the mend, so their first sign-off must run with `--record`. No `make signoff` has run with the mend, and the next release runs it with `--release` on all four levels. `signoff/pending` is empty. The weaknesses below stand, each with its figure.

Weak, or not done:

- The mend's crossing argument needs the clock skews at both ends, between the request and payload flops on hclk and between the copy registers and the synchronizer's first flop on clk, to stay below the shortest payload path plus the setup time. The crossing's maximum delay is set without clock latency and does not bound them, and they were not measured on a layout (`doc/plan.rst`, Command crossing).
- The `except` lists of the mended levels name the start gates that the patch removes, from the patch of each level's start as built in run 045: 64 gates for the frozen design, the ECO and the derivative each, and 150 for r1, whose patch of r1 and the mend has 47 changed points and 304 cells. A start that routes differently would give other gate names and fail `frozen`. The frozen design's and the ECO's DEF and netlists were equal in releases 1.1 and 1.2, and the derivative's databases in runs 039 and 042.
- `make signoff` now runs the mended frozen design, the ECO and, after it, the mended ECO and r1 as three jobs of make, each at `THREADS`, beside the derivative at `COMPACT_THREADS`, which oversubscribes the 15 cores while two of them route. It has not been run.
- The generator's cut first took a far copy of a net's function: on the frozen netlist the mend's walker logic matched an inverted buffered reset in `lookup_pipeline.core[0].response`, whose patch inverter then drove 509 ps of slew, and its load 575.8 ps at SS, which the electrical step's repair and load split left (trial in this session, stopped). Among candidates of one function the generator now takes the one nearest in the hierarchy. Placing and sizing the patch for its wires is still not done.
- Release 1.1's frozen final database does not rebuild byte for byte in every run, and the release comparison leaves it out. Runs 034 and 036 gave 1,497 bytes of pin-access records other than run 030's, with equal DEF, netlist, wires, routing guides and access points (run 035). Eight runs of the route stage from the same inputs, scripts, folder and environment gave three different databases, run 030's in two of them (run 040), with address-space randomization on and off alike. The pin-access records are the router's own numbering, so a released level counts as unchanged when its DEF, netlist, extracted wires and GDS (but for dates) and every sign-off figure equal the release's, which `flow/compare_release.py` judges for each level. The cause inside OpenROAD was not found.
- The derivative passes with thin margins (runs 039 and 042): setup +7.8 ps at SS on the walker's clock-gate enable, and hold +1.5 ps at FF into a TLB tag macro. On that setup path the reset synchronizer's output `core_reset_sync.reset_n_out` passes three `BUFx2` hold buffers (`hold18698`, `hold17678` and `hold15379`, 80.9 ps together at SS) before it fans out toward the walker's clock-gate enable (`runs/039_paths_compact.rst`): a hold fix for one branch sits on the trunk of a setup-critical net. The derivative stays as released. The push loop alternates one subtree between padded and unpadded until its last pass, as in its trial (run 037). Run 042's databases equalled run 039's byte for byte, so its figures are the same; a later rebuild keeps them only as long as the derivative's stages repeat their bytes, which its route stage did in runs 038, 039 and 042.
- Up to commit d876fd4, `make compact` and `make compact-signoff` wrote no hand-off view of the derivative: `compact-views` was declared phony, so make applied no pattern rule to it and printed nothing (runs 036 and 038). It has its own rule now: run 038's views were written afterwards on its build folder, and run 039's within `make compact-signoff`.
- The last post-route round's route took 12.1 to 18.5 ps of hold at FF in every trial (run 037), and 18.5 ps in run 039. The cause was not traced, and the derivative's margin of 20 ps was set from the trials' figures.
- Run 043 was not one command: the electrical step was restarted twice after faults in its own script (`runs/043_r1_build.rst`), and the layout rule was split into the patch's route and the finish so that the restart did not route the patch again. Run 044 rebuilt r1 in one command from copies of the ECO level's build with the same views, but no run has yet built the ECO level and r1 in one `make signoff`, side by side with the ECO's sign-off as the rule now runs them.
- The patch's cells keep the sizes of r1's synthesis and start where their nets meet, so their long wires cost setup: after the patch's route the way clears missed setup at SS by 9.0 ps, and 16 pins were over 320 ps of slew (worst 479.4 ps). r1's electrical step repairs setup too, which the ECO's does not, and 29 start cells were resized in place. Placing and sizing the patch for its wires before the route was not tried.
- The patch's route stopped twice on DRT-1231 at pins of untouched nets and routed at its third attempt of four (run 043).
- The functional ECOs' electrical step and finish (`eco/patch_electrical.tcl`, `eco/patch_finish.tcl`, r1's scripts under general names) repeat about a dozen lines each of the ECO's (`eco/eco_electrical.tcl`, `eco/eco_finish.tcl`) and of `flow/finish.tcl`. They were kept apart so that the released ECO's scripts, which its stage sums read, stay as released.
- r0's opcode 4 with its first page above its last, both in one 64 KB group or one 2 MB span, removes that group's permission-cache entries and that span's walk-cache entries, and marks that span's trackers, though the range covers no page. Refetches are the only cost. r1 scans such a command with no scope, and the released levels keep the behaviour (`doc/interface.rst`).
- Sign-off's bench allows twelve runs, and the released bench has twelve, so r1's tests are placed in its existing `reset`, `review`, `cases` and `random` runs rather than runs of their own. The message model has one plane, so it does not check that opcode 6 leaves other planes' entries alone; r1's bench does.
- `make signoff` runs the release's chain (`THREADS`) beside the derivative (`COMPACT_THREADS`, 5, so that with the chain's 10 the run takes the 15 cores) with two jobs of make. Before release 1.2 it had not run whole; run 042 ran it whole in 3 h 53 min without a fault, but its exit status was not kept. Before that run, reading its rules for two jobs found two faults and one hazard, fixed in commits 6d59a80, d6bd225 and ad36878:
  - The frozen level's views were a second prerequisite of its sign-off. Two jobs would have started them beside the final stage, before its netlist and wires existed. A small makefile of the same shape stopped on 'No rule to make target'.
  - The derivative's two floorplan checks ran side by side and wrote the same stage sums under one temporary name. On run 039's build, 2 of 3 runs stopped on `mv: cannot stat build/compact/pins.sum.new`. With the fix, 4 of 4 passed.
  - The hazard: the levels' checks wrote the shared cell models in place, where a check beside them could read a half-written file. This was not seen to happen.
- In run 038 the derivative took 2 h 37 min from synthesis to GDS at 5 threads beside other runs, 43 minutes of it in its detailed route. In run 039 it took 2 h 28 min from round 1's extraction through its last own check. In run 036 it took 68 minutes for its detailed route and 35 to 45 minutes for each post-route round at 5 threads, under more load than 15 threads.
- The derivative's post-route routes stop on DRT-1231 at an SE pin and a D pin of the walker (runs 033, 036, 038, 039 and 042) and route at the second or third attempt; the retry allows four.

- `make signoff` splits `--release --record` in `SIGNOFF_ARGS` or `ECO_SIGNOFF_ARGS` into a `--record` run followed by a `--release` run of the same level; releases 1.1 and 1.2 passed `--release` alone to each level, so the split was only printed by evaluating the rule in make (`make --eval`), never run.
- The frozen flow's rounds read the constraints before the extracted wires, so their port budgets may count from another reference register than sign-off's (the ECO's rounds and finish no longer do). The frozen design passes sign-off as it is, and its flow was not changed after the release.
- The ECO's hold rounds time each new hold buffer's net without a wire: with no parasitic estimate, the resizer falls back to wire-load models (EST-0027), which the kit's Liberty does not have. The electrical step estimates new nets from their placement; the rounds were left as they are, and the electrical step after them reads every net extracted.
- The electrical step's 10% slew margin was derived from one measured rise of 7.6% from a rerouted neighbour (run 028's scan hop). Run 031 measured every pin of run 029 at 200 ps or more whose own wire stayed: 99% moved by 1.1% or less at SS, but two nets rose by 12.7% and 14.7% from a new neighbour's coupling, so the margin does not cover the largest rise measured. No pin of run 029 ended over 288 ps, and sign-off judges the final wires; a 15% margin, or a second reading of the wires after the step's own route, is not in the flow.
- The post-route stage's legalization (`legalize_new_cells` in `flow/postroute.tcl`) and `eco/eco_legalize.tcl` hold the same 15 lines that lock unchanged cells around legalization; the ECO's copy also counts the cells it moves.
- The release's post-route clock balancing legalizes every cell, as the derivative's did before commit a9a1f63 (run 036), and moves cells whose master did not change; the release's clocks and timing pass as they are, and its flow keeps its commands.
- The flow's own port hold at FF reads several picoseconds better than sign-off's when the slow and fast corners share a session with the constraints read before the wires. Both modes cannot share an OpenSTA session here (a crash on port delays with reference pins), so the ECO repairs in mode `func` and sign-off judges mode `shift`.
- Run 031 ran the electrical step again at 4 threads on run 029's input, and its log equals run 029's at 10 threads line for line (34 repeaters, one load split, 3 hold buffers). An earlier trial at 4 threads had given 28 repeaters while `make` rewrote the updated kit that it read; that the rewrite made the difference is likely but was not shown. Runs pin `THREADS`.
- `repair_design` does not mend a net whose slew comes from its routed resistance: run 031 traced `net13228` (a `BUFx16f` with 85 loads in a 29.4 x 5.1 um box), whose far load reads 114 to 126 ps from the placement estimate and 285 to 305 ps from the extracted wires, with 3.39 kOhm between driver and load where a straight wire at the estimate's rate has 958 Ohm. The electrical step's load split mends it; that `repair_design` buffers from the estimate is inferred from these figures, as OpenROAD's source is not on this machine.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/delphinium_mmu.toml --only lock,design,bench,coverage,mutants` on the mended sources; the flow through placement of the released design and of the compact derivative side by side (`make place` and `make compact-place`, which stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply); `signoff run --early` on each placed database; the floorplan and scan check of each placed design and of each level's spoiled case, which it must fail; the four-state check of the released and the mended RTL with its own failing case; the unit benches with the two mutants that only they catch; and the mend's unit benches (`make fix-unit`).

| Target | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 views under `build/kit` |
| `make synth`, `floorplan`, `pins`, `pdn`, `place` | one flow stage each, checkpoint in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed design |
| `make cts`, `route`, `postroute`, `finish` | clock tree, routing, three rounds of repair and incremental routing on the extracted wires, and fill with the final database, SPEF, netlist and GDS |
| `make paths` | worst setup and hold path of each mode at SS, TT and FF, and both hops of every scan lockup latch, in `build/flow/reports` (`FLOW=build/eco KIT=build/kit_eco` for the ECO); `flow/path_record.sh` turns them into a run's excerpts |
| `make views` | GDS, LEF, Liberty and SPEF of SS, TT and FF, netlist and the SDC of each mode for hand-off, in `build/flow/views` (after `make finish`); `make eco-views` the same for the ECO in `build/eco/views`, and `make LEVEL-views` for a functional ECO |
| `make kit-eco`, `eco` | the updated kit in `build/kit_eco`, and the ECO of the frozen database in `build/eco` |
| `make eco-checks` | the own checks on the mended ECO database as it stands |
| `make compact-<stage>` | any stage or rule above on the compact derivative, in `build/compact` with the updated kit and `flow/compact/`, at `COMPACT_THREADS` (5): `compact-place`, `compact-route`, `compact-views`, `compact-paths`, `compact-picture` |
| `make compact`, `compact-early`, `compact-checks` | the derivative through GDS and views, its `signoff run --early` on the placed database, and the level's own checks on the mended derivative |
| `make LEVEL-src`, `LEVEL-synth`, `LEVEL-patch`, `LEVEL` | a functional ECO, `fix-flow`, `fix-eco`, `fix-compact` or `r1`: its patched sources and design file, their synthesis on the level's kit, the patch of its start's netlist, and its final database and GDS, in `build/fix/flow`, `build/fix/eco`, `build/fix/compact` or `build/r1` |
| `make full-signoff`, `eco-signoff`, `compact-signoff`, `r1-signoff` | each level's mended database, views, sign-off and own checks (`full-checks`, `eco-checks`, `compact-checks`, `r1-checks`) |
| `make LEVEL-picture`, `r1-patch-cases`, `fix-unit` | a functional ECO's picture, the patch generator on its two spoiled inputs, and the mend's unit benches |
| `make signoff` | every level: the frozen design, then side by side the mended frozen design (`make full-signoff`) and the ECO, then side by side the mended ECO (`make eco-signoff`) and r1 (`make r1-signoff`), and beside that chain the derivative and the mended derivative (`make compact-signoff`), each judged by `signoff run` and its own checks as soon as it is built; `SIGNOFF_ARGS`, `ECO_SIGNOFF_ARGS`, `R1_SIGNOFF_ARGS` and `COMPACT_SIGNOFF_ARGS` pass options such as `--release` and `--record` to each level's run |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make picture`, `routed-picture`, `congestion-picture` | the placed and routed layout pictures, and the congestion of global routing |
| `make unit`, `unit-mutants` | the unit benches, and the two mutants that the maintenance and descriptor-channel benches must catch |
| `make model`, `model-faults` | the Murphi models, and their deliberately broken variants (outside CI) |
| `make ci` | everything CI runs |

A stage is redone when the content of one of its inputs changes. Build output goes to `build/`, which may be a link to a cache folder.

CI also applies r1's patches and the mend and runs r1's function group (bench, coverage and mutants), and the patch generator on its spoiled inputs, with r0's synthesis on the updated kit in place of the ECO's netlist, which CI does not build. CI runs of commits 0ad49dd and cc45710 took 25 and 21 minutes on this machine beside run 045 and other runs, under `nice`.

A release is one `make signoff` from a fresh clone and an empty build folder, started first in a session, with its exit status kept in its log:

    make signoff THREADS=10 COMPACT_THREADS=5 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release R1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release > release.log 2>&1; echo "make signoff exit status $?" >> release.log

Release 1.2's three levels took 3 h 53 min (run 042), and r1 added 73 minutes at 10 threads (run 044), most of it beside the ECO's sign-off. With the mend, each level adds its functional ECO, about an hour at 3 threads for the frozen design beside other runs (run 046), and the whole has not been timed. Nothing else may run beside a release: run 045 lost its ECO route to the out-of-memory killer while trial runs took the memory. The clone must sit where sign-off's `lock` check finds the locked limits, so that `lock` passes rather than being not applicable. Each released level is then compared with the release before it, when that release's build folder is still at hand, by `python3 flow/compare_release.py REFERENCE_BUILD build LEVEL_FOLDER SIGNOFF_FOLDER`, which fails when a DEF, netlist, wire file or GDS differs other than in its dates or a sign-off figure differs. On run 042's build against run 039's the derivative passed, and against run 036's it failed on 56 figures.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang` and its `yosys-abc` (for `eco/netlist_patch.py`), OpenROAD, Verilator, Icarus Verilog, KLayout, tclsh with tcllib, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` for `make model`. `.ci/run` installs `make`, `xvfb` and `patch` from Debian when they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the design, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/macros/` | the project's simulation models of the SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the message protocol and of the lookup pipeline |
| `flow/` | synthesis and layout scripts, one per stage, the pin order and the constraints by mode; `flow/compact/` the derivative's settings, macro arrangement and make rules |
| `eco/` | the kit update, the ECO scripts and their make rules |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks, their cases, and unit benches |
| `doc/` | specification, interface, floorplan, review table, verification and model documents |
| `runs/` | the run table and run records |
