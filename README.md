# Delphinium-MMU

Delphinium-MMU is the plane-aware stage-2 translation unit of one four-core cluster of a confidential-computing server processor. Each core sends lookups that name an IPA page, a VMID, a plane and an access type, and the unit returns PA bits 43:12, memory attributes and the merged permissions of the primary tree and the plane's auxiliary tree, or a translation, permission or tree-synchronization fault. It holds a 4-way TLB of 1,024 entries, a permission cache, a walk cache and a table of 64 realm contexts in 17 SRAM macros, coalesces misses into 12 walk trackers, reads descriptors over its own channel, and is managed over AHB-Lite. It is built flat as `delphinium_mmu` on ASAP7, with a core clock of 900 MHz and a fabric clock of 450 MHz, by the project's own Yosys and OpenROAD flow.

The design is delivered at four levels. The frozen design is built from the RTL on the installed kit, and its ECO carries it to the updated kit. The compact derivative, `delphinium_mmu_compact`, builds the same RTL on the updated kit in a die 11.4% smaller. Revision r1, `delphinium_mmu_r1`, adds opcode 6 (invalidate plane range) and a `REVISION` register by a functional ECO of the ECO level's layout. Every level also carries the mend of two faults of the released RTL, `eco/fix_rtl.patch`, as a functional ECO of its final database. On this commit all four mended levels pass `signoff run --record` and every own check (runs 046 to 049). Release 1.2 is the latest release, made before the mend, and no release of the mended levels has been made (Status).

![Routed frozen design of releases 1.1 and 1.2, run 030; the mend adds 119 cells to it (run 046)](runs/030_routed.png)

## Levels

| Level | Start | Built by | On this commit |
|---|---|---|---|
| `delphinium_mmu`, frozen design with the mend | the frozen design's final database, from the RTL by the stages of `flow/` | `make full-signoff` | **`SIGNOFF PASS`**, 29 passed, under `--record` (run 046) |
| `delphinium_mmu_eco`, ECO with the mend | the ECO's final database, from the frozen one by `eco/eco.tcl` and its rounds on the updated kit | `make eco-signoff` | **`SIGNOFF PASS`**, 29 passed, under `--record` (run 047) |
| `delphinium_mmu_compact`, derivative with the mend | the derivative's final database, from the RTL by the stages of `flow/` with `flow/compact/` on the updated kit | `make compact-signoff` | **`SIGNOFF PASS`**, 29 passed, under `--record` (run 048) |
| `delphinium_mmu_r1`, r1 with the mend | the ECO's final database | `make r1-signoff` | **`SIGNOFF PASS`**, 29 passed, under `--record` (run 049) |

Each level's configuration, `signoff/LEVEL.toml`, includes the locked limits of its level and judges the mended database, with a `[frozen]` table on its start that keeps `ports`, `pins`, `pin_order`, `outline`, `clock_tree` and `placement`, and the start gates that the patch removes under `except`. The ECO level's reference for equivalence is the mended frozen design's final netlist, so the ECO is still proven against the frozen design, and the other levels are proven against their own mended synthesis. Runs 047 to 049 started from copies of run 045's final databases of the ECO and the derivative, and run 046 from run 045's frozen database (`runs/046_fix_frozen.rst`, `runs/047_mended_levels.rst`).

## Mend of two RTL faults

Two faults lie in RTL that every level shares (`doc/design_review.rst` rows 29 and 30):

- The walker reserved a free tracker for the miss table only among trackers not held for a miss at S5, so a miss-table leader could wait beside a free tracker until another walk ended, with one walk fewer in flight. No answer was wrong or lost.
- The command crossing confirmed a payload copy on the request's samples at the clk edge before the copy and at the copy edge. A fabric reset sampled at the hclk edge just before the copy, with the request's path to its synchronizer slower than the payload's, let the reset payload through, and the commit wrote slot 0 with VMID 0 and a zero word.

`eco/fix_rtl.patch` passes the tracker held for S5 to the miss table when no other tracker is free, and confirms the copy on one more sample, at the clk edge after the copy. It adds no register, so no level needs a new flop, scan cell or clock buffer. `rtl/` and `tb/` stay as released, and make applies the patch to copies in each level's folder, for r1 after its own patches. `doc/plan.rst` (Walker, Command crossing) states the mended behaviour and the crossing's timing condition.

- **Tests.** `make fix-unit` runs `tests/unit/walker_reserve_tb.sv` and `tests/unit/command_crossing_tb.sv` on the mended r0 and r1, where they pass, and on the released RTL, where each must fail by its own checks: 10 of 549 rounds with 12 trackers and 9 of 1,449 with 24, and 8 to 178 bad commits per hclk period and request delay. The locked testbench passes on every mended level's sources (16 of 16, lines 99.3%, branches 99.0%, mutants 26 of 30 and 18 of 20). The message model's clocked crossing lets the request's synchronizer take the raised request for one clk edge after a fabric reset, and the released confirmation is its variant `confirm-2`, which fails (`make model`: 9 runs pass, `make model-faults`: 28 variants fail). A reading of the patch by an engineer with no part in it found no fault in the RTL and two in the documents, which were corrected (rows 31 and 32).
- **Crossing margin.** The crossing's maximum delay is set without clock latency, so it does not bound the clock skews that the confirmation relies on. `make check-crossing` (`tests/checks/crossing.tcl`) measures the margin of every one of the 355 payload bits on the routed database at SS and FF, and fails on a request planted 1,111 ps late (`tests/cases/crossing_request_late.tcl`, -256.3 ps at SS). The margins are in the targets table.
- **Flow.** `eco/functional.mk` writes the rules of every functional ECO from one template: `fix-flow`, `fix-eco` and `fix-compact` start from the frozen design, the ECO and the derivative, and `r1` from the ECO with its own patches and the mend. `eco/netlist_patch.py` matches the start's final netlist and the patched synthesis at registers and macro pins by name and at internal nets by simulated and proved function, after "A Novel Framework for Logic Verification in a Synthesis Environment" (Kunz, Pradhan and Reddy), sections III and IV, and writes the patch. `eco/patch_apply.tcl` places it with every start cell locked and routes its nets, and `eco/patch_electrical.tcl` then repairs slew, capacitance, setup and hold at every corner on the extracted wires before `eco/patch_finish.tcl` writes fill, the final database and GDS. `doc/eco.rst` describes the method.

| Patch | Frozen design (046) | ECO (047) | Derivative (048) | r1 (049) |
|---|---|---|---|---|
| Changed points | 28: the D pins of `command_abort`, `command_start`, `running` and `settle_count` in the crossing and of the walker's 24 reservation bits | the same 28 | the same 28 | 47: the mend's 28 and r1's 19 (the AHB slave's accept state, `ahb_hrdata[0]`, the crossing's `request` and `command_busy`, six `way_clear` registers, the walker's `sweep_mark`, two bits of `maintenance.scope_kind`) |
| Proof of the patched netlist | equal to the mended synthesis at all 12,695 compare points | at all 12,695 | at all 12,719 (24 cloned clock gates) | at all 12,695 |
| Patch cells, reconnections, removed gates | 87, 28, 64 | 87, 28, 64 | 87, 28, 64 | 304, 47, 150 |
| Routes | patch and electrical step at the first attempt, 0 violations | the same | the same | the same |
| SS setup after the patch's route | +24.4 ps | -2.0 ps | -32.5 ps | -98.0 ps, 37 pins over 320 ps of slew |
| Electrical step | 22 slew buffers, 10 hold buffers | 6 slew buffers, 11 hold buffers, 1 start cell resized | 1 slew buffer, 3 setup buffers, 7 cells resized for setup | 41 slew buffers, 4 setup buffers, 12 hold buffers, 6 start cells resized |
| `frozen` figures: added, removed, resized, moved, nets rerouted | 119, 64, 0, 0, 448 | 104, 64, 1, 0, 335 | 92, 64, 5, 0, 335 | 362, 150, 4, 0, 1,123 |

![Revision r1 with the mend, run 049: the patch's cells in red and its nets in orange](runs/049_routed_r1.png)

## Revision r1

Revision r1 adds opcode 6, invalidate plane range, and the read-only `REVISION` register at 0x03C, which reads 1 (r0 reads 0 there). It also scans a range command whose first page lies above its last with no scope, which r1's testbench found r0 does not do (`doc/design_review.rst` row 28). It is made as a functional ECO of the ECO level's database on the updated kit, with every placed cell of that start kept where it is. r1's changes are `eco/r1_rtl.patch` and `eco/r1_tb.patch`, which make applies with the mend to copies in `build/r1/src`, and one patch of the ECO's netlist carries r1 and the mend together. Without the mend, r1 passed `signoff run --record` in run 043 and was rebuilt with the same DEF, netlist, wires and GDS by one `make r1-signoff` from a fresh clone in run 044 (`runs/043_r1_build.rst`, `runs/044_r1_one_command.rst`). Its worst paths with the mend are in `runs/049_paths_r1.rst`.

## Compact derivative

The derivative is the same RTL on the updated kit in a die of 207.36 x 155.52 um (exactly 4:3, core 203.04 x 152.28 um, 32,248.6 um2 against its limit of 32,765 um2), configured in `signoff/delphinium_mmu_compact.toml` with the locked limits of its level and built by `make compact-<stage>` into `build/compact` from `flow/compact/`. Its floorplan keeps the twelve-macro array of the frozen design, puts `realm_context` in the west strip below the west pins and the walk cache in one row against the north edge. Its last post-route round pushes the core clock toward its latest sink, upsizes the clock buffers of the two walk-cache data macros, and mends hold with a 20 ps margin. Its builds are recorded in runs 032 to 042. Release 1.2's run 042 rebuilt run 039's databases byte for byte and signed them off under `--release`. With the mend its worst setup path at SS is still the core reset's path to the walker's clock-gate enable (`walker.walker_gate.icg/ENA`), at +28.4 ps against +7.8 ps in release 1.2, because the mend's electrical step gave the first hold buffer on it the SLVT flavour and upsized the buffer after them (`BUFx6f` to `BUFx12f`). Its worst paths are in `runs/048_paths_compact.rst`, and the congestion of its global route is `runs/042_congestion_compact.png`.

## Releases

| Release | Commit | Run | Levels | Verdicts |
|---|---|---|---|---|
| 1.2, the latest | 301526b | 042, 3 h 53 min, exit status not kept | frozen design, ECO, derivative, all without the mend | `SIGNOFF PASS` under `--release`: 29, 30 and 29 passed; every own check passes |
| 1.1 | 47085c4 | 030, 4 h 22 min, exit status 0 | frozen design, ECO | `SIGNOFF PASS` under `--release`: 29 and 30 passed |
| 1.0 | da6bb0a | 024 | frozen design, ECO | frozen design `SIGNOFF PASS`; ECO `SIGNOFF OPEN` on clock slew at TT (62.6 ps at 8 of 10,754 clock pins) |

Release 1.2's levels equalled release 1.1's in DEF, netlist and wires, and the derivative's databases equalled run 039's byte for byte. Release 1.3, commit 01fadd1, was not made: its run 045 lost the ECO's route to the out-of-memory killer while other runs took the memory, and its clone did not sit where sign-off's `lock` check finds the locked limits (`runs/045_release.rst`). The released levels carry the two faults of the mend. The records are `runs/024_release.rst`, `runs/030_release.rst` and `runs/042_release.rst`.

## Targets and results

The figures are those of the four mended levels on this commit: the frozen design from run 046 (`runs/046_fix_frozen.rst`), the ECO, the derivative and r1 from runs 047, 048 and 049 (`runs/047_mended_levels.rst`). The sign-off figures are each level's rows of `runs/signoff.csv`, which `signoff run --record` wrote. The scan lockup figures come from `make paths` on each final database, whose worst paths are in `runs/046_paths.rst`, `runs/047_paths_eco.rst`, `runs/048_paths_compact.rst` and `runs/049_paths_r1.rst`. Release 1.2's figures are in `runs/042_release.rst`. Every timing and power figure rests on the kit's typical-only macro models and is an estimate.

| Target | Limit | Frozen design (046) | ECO (047) | Compact derivative (048) | Revision r1 (049) | Source |
|---|---|---|---|---|---|---|
| Lookups per kcycle, four busy ports | at least 1000 | 1000 | 1000 | 1000 | 1000 | sign-off `bench`, `test=workload` |
| Hits per kcycle, four busy ports | at least 1000 | 1000 | 1000 | 1000 | 1000 | same |
| Hit latency, one busy port | at most 6 cycles | 6 | 6 | 6 | 6 | same |
| Standard cells | about 48,000 | 47,411 synthesized, 58,195 placed | 59,998 placed | 47,411 synthesized on the updated kit, 67,852 placed | 47,549 synthesized on the updated kit, 60,170 placed | sign-off `size`, `placement` |
| Outline | die 4:3, 36,400 to 36,900 um2 | 220.32 x 165.24 um, 36,405.7 um2, 59.0% utilization | same outline, 59.4% | 207.36 x 155.52 um, 32,248.6 um2 (its limit: at most 32,765 um2), 69.1% | same outline as the frozen design, 59.4% | sign-off `goals`, `placement`, own checks |
| Setup, mode `func` | met at SS, TT and FF | +23.2 / +162.8 / +238.3 ps | +40.1 / +203.4 / +265.1 ps | +28.4 / +214.0 / +282.4 ps | +45.0 / +200.3 / +264.1 ps | sign-off `slack` |
| Hold, both modes | met at SS, TT and FF | +15.1 / +12.1 / +9.4 ps | +11.6 / +14.0 / +7.6 ps | +25.3 / +21.7 / +1.6 ps | +11.7 / +14.0 / +6.7 ps | sign-off `slack` |
| Scan lockup latch, mode `shift` | met | +4,790.7 ps setup, +125.1 ps hold into the latch at SS | +4,765.4 ps, +144.9 ps | +4,784.0 ps, +128.0 ps | +4,764.4 ps, +145.8 ps | sign-off `slack`, `make paths` |
| Core-domain skew, routed | at most 80 ps | 44.2 ps at SS, 48.3 ps at FF | 59.1 ps, 58.0 ps | 63.1 ps, 58.7 ps | 58.8 ps, 58.6 ps | own skew check |
| Macro clock pins early | at most 10 ps | none early at SS (1.0 ps late), 1.3 ps at FF | none early at SS (1.2 ps late) or FF (0.4 ps late) | 4.6 ps at SS, 1.7 ps at FF | none early at SS (1.0 ps late) or FF (0.4 ps late) | own skew check |
| Command crossing margin | not negative | 910.2 ps at SS, 983.6 ps at FF | 911.1 ps, 983.5 ps | 854.6 ps, 948.8 ps | 869.8 ps, 964.4 ps | own crossing check |
| Clock slew at TT | at most 60 ps | 56.3 ps | 55.3 ps | 56.1 ps | 55.3 ps | sign-off `clocks` |
| Signal slew, capacitance | Liberty's | no pin over; none over 288 ps after the electrical step | no pin over; none over 288 ps | no pin over; none over 288 ps | no pin over; 5 over 304 ps and none over 320 ps | sign-off `electrical`, the functional ECO's finish |
| Idle power against full load | at most 15% | 8.6% | 8.8% | 11.4% | 8.8% | own idle power check |
| Power, workload |  | 94.8 mW, 83.5 of it in macros | 95.1 mW | 95.9 mW | 95.2 mW | sign-off `power` |
| SLVT share | at most 32% of cells | 0.46% | 0.47% | 0.28% | 0.49% | own SLVT check |
| Static IR drop | 2.5% per rail | 1.28% on the worst rail | 1.28% | 1.57% | 1.28% | sign-off `ir` |
| Routing, DRC, LVS | clean | 0 router violations, 0 markers of judged rules, clean | same | same | same | sign-off `routing`, `drc`, `lvs` |
| Scan | 24 chains within one flop | 24 chains of 447 to 448, shift simulation passes | same | same | same | own scan shift check |
| Banned cells, names kept | none, every register and macro |  | no withdrawn master among 514,672 instances, all 10,962 registers and 17 macros of the frozen design kept | no withdrawn master among 361,913 instances; built afresh, so no name to keep | no withdrawn master among 514,154 instances, all 10,962 registers and 17 macros of the ECO kept | own ECO checks |
| Equivalence | proved | final netlist against the mended synthesis | final netlist against the mended frozen design's | final netlist against its own mended synthesis | final netlist against r1's mended synthesis | sign-off `equiv`, 6 of 6 items each |
| Start kept | no start cell moved | 0 moved, 64 removed | 0 moved, 64 removed, 1 resized | 0 moved, 64 removed, 5 resized | 0 moved, 150 removed, 4 resized | sign-off `frozen` |
| Coverage, lines and branches | at least 90% | 99.3% and 99.0% | same | same | 99.3% and 99.0% on r1's RTL and testbench | sign-off `coverage` |
| Mutants, main and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20, and unit benches catch 4 and 15 | same | same | same | sign-off `mutants`, `make unit-mutants` |
| Verdict | SIGNOFF PASS | **PASS** under `--record`, 29 passed | **PASS** under `--record`, 29 passed | **PASS** under `--record`, 29 passed | **PASS** under `--record`, 29 passed | `signoff run` |

![Congestion of global routing, run 030](runs/030_congestion.png)

The congestion picture shows, for each bin of the global router, the share of its tracks in use, from blue (none) through green (40%), yellow (70%) and orange (90%) to red (full), drawn by `flow/congestion_png.py` from the viewer's heat map of run 030's global route, which the mend does not change. `make routed-picture` and `make congestion-picture` write the same pictures as `doc/routed.png` and `doc/congestion.png`, and `make LEVEL-picture` the picture of a functional ECO's patch. Runs are listed in `runs/runs.csv` with a record of each in `runs/`.

## Status

Closed: the specification, the review table, the protocol models, the RTL and its freeze, the testbench, reference model, mutants and coverage, the four-state check, the constraints of both modes, scan, the flow from synthesis through the tree, routing, three rounds of repair on extracted wires, fill, GDS and hand-off views, the ECO for the late kit update, the compact derivative, revision r1, releases 1.1 and 1.2, and the mend of two RTL faults at all four levels, each of which passes `signoff run --record` and every own check on this commit (runs 046 to 049).

Open: a release of the mended levels. It is one `make signoff` with `--release` on all four levels from a fresh clone, which has not run with the mend. `signoff/pending` is empty. The weaknesses below stand, each with its figure.

Weak, or not done:

- No single `make signoff` has built the mended levels. Runs 046 to 049 built each level by its own make rules from copies of run 045's final databases, and the derivative's sign-off and own checks were run as `compact-signoff` runs them rather than through it, because that rule would have rebuilt the derivative from synthesis. The derivative's floorplan check ran on its placed database rebuilt by `make compact-place`, equal byte for byte to run 045's.
- `make signoff` runs the mended frozen design beside the ECO, and then the mended ECO and r1, as jobs of make at `THREADS` each, beside the derivative at `COMPACT_THREADS`, which oversubscribes the 15 cores while two of them route. Release 1.2's three levels took 3 h 53 min (run 042). The functional ECOs took 44 minutes each at 5 threads (the ECO and r1, side by side) and about 70 and 80 minutes at 3 and 4 threads (the frozen design and the derivative, beside other runs), and each level's sign-off took about 35 minutes at 4 threads and its own checks 10 to 15 more, so a release is expected to take 5 to 6 hours. No `make signoff` has run whole with r1 and the mend.
- The `except` lists of the mended levels name the start gates that the patch removes, from each start as built in run 045: 64 gates for the frozen design, the ECO and the derivative each, and 150 for r1. A start that routes differently would give other gate names and fail `frozen`. The frozen design's and the ECO's DEF and netlists were equal in releases 1.1 and 1.2, and the derivative's databases in runs 039 and 042.
- The patch's cells keep the sizes of the synthesis and are placed where their nets meet, so their long wires cost setup and slew until the electrical step repairs them: after the patch's route, SS setup was -32.5 ps on the derivative and -98.0 ps on r1, with 37 of r1's pins over 320 ps of slew (worst 461.5 ps at `walker.queued_reserve[9]/D`). The electrical step mended every level, resizing up to 6 start cells in place. Placing and sizing the patch for its wires before the route was not tried. Among candidate nets of one function the generator takes the one nearest in the hierarchy, because the first trial of the frozen design's patch took a far copy of the core reset and left 575.8 ps of slew (run 046).
- The crossing check reads arrivals by launching register through OpenSTA's path tags and `sta::find_timing`, and the clock uncertainty from the text of a `report_checks` report, as OpenSTA has no command that returns them. It keeps the on-chip variation derates and takes no credit for the clock paths that both ends share, so its margin is pessimistic. `request_opcode` is not cleared by a fabric reset, and its three bits are judged like the others. The check skips the scan input that the search also finds as a crossing endpoint.
- The post-route routes can stop on DRT-1231 at pins of untouched nets, and the retry allows four attempts: the frozen flow's round 1 routes at its second attempt (one scan flop's SE pin, run 021), the derivative's post-route rounds at the second or third (an SE and a D pin of the walker, runs 033 to 042), and r1's first patch at its third (run 043). Every route of runs 046 to 049 ended at its first attempt.
- Release 1.1's frozen final database does not rebuild byte for byte in every run. Eight runs of the route stage from the same inputs, scripts, folder and environment gave three different databases in their pin-access records, run 030's in two of them (run 040), with equal DEF, netlist, wires, routing guides and access points. A released level therefore counts as unchanged when its DEF, netlist, extracted wires and GDS (but for dates) and every sign-off figure equal the release's, which `flow/compare_release.py` judges. The cause inside OpenROAD was not found.
- The derivative's hold at FF is +1.6 ps, into a TLB tag macro. Its last post-route round's route took 12.1 to 18.5 ps of hold at FF in every trial (run 037) and 18.5 ps in run 039, whose cause was not traced, and its 20 ps hold margin was set from those figures. On the derivative's worst setup path the reset synchronizer's output `core_reset_sync.reset_n_out` passes three `BUFx2` hold buffers (`hold18698`, `hold17678` and `hold15379`, 69.5 ps together at SS in run 048 and 80.9 ps in run 039) before it fans out toward the walker's clock-gate enable, so a hold fix for one branch sits on the trunk of a setup-critical net. The derivative's flow keeps them. The push loop of its last round alternates one subtree between padded and unpadded until its last pass (run 037).
- The functional ECOs' electrical step and finish repeat about a dozen lines each of the ECO's (`eco/eco_electrical.tcl`, `eco/eco_finish.tcl`) and of `flow/finish.tcl`. They were kept apart so that the released ECO's scripts, which its stage sums read, stay as released. The post-route stage's legalization (`legalize_new_cells` in `flow/postroute.tcl`) and `eco/eco_legalize.tcl` also hold the same 15 lines.
- r0's opcode 4 with its first page above its last, both in one 64 KB group or one 2 MB span, removes that group's permission-cache entries and that span's walk-cache entries, and marks that span's trackers, though the range covers no page. Refetches are the only cost. r1 scans such a command with no scope, and r0's levels keep the behaviour (`doc/interface.rst`).
- Sign-off's bench allows twelve runs, and the released bench has twelve, so r1's tests are placed in its existing `reset`, `review`, `cases` and `random` runs rather than runs of their own. The message model has one plane, so it does not check that opcode 6 leaves other planes' entries alone; r1's bench does.
- `make signoff` splits `--release --record` in a level's options into a `--record` run followed by a `--release` run of that level. Releases 1.1 and 1.2 passed `--release` alone, so the split was only printed by evaluating the rule in make (`make --eval`), never run.
- The frozen flow's rounds read the constraints before the extracted wires, so their port budgets may count from another reference register than sign-off's (the ECO's rounds and finish do not). The frozen design passes sign-off as it is, and its flow was not changed after the release.
- The ECO's hold rounds time each new hold buffer's net without a wire: with no parasitic estimate, the resizer falls back to wire-load models (EST-0027), which the kit's Liberty does not have. The electrical step after them reads every net extracted.
- The electrical step's 10% slew margin was derived from one measured rise of 7.6% from a rerouted neighbour (run 028). Run 031 measured every pin of run 029 at 200 ps or more whose own wire stayed: 99% moved by 1.1% or less at SS, but two nets rose by 12.7% and 14.7% from a new neighbour's coupling, so the margin does not cover the largest rise measured. Sign-off judges the final wires.
- The release's post-route clock balancing legalizes every cell and moves cells whose master did not change, as the derivative's did before it was changed (run 036). The release's clocks and timing pass as they are, and its flow keeps its commands.
- The flow's own port hold at FF reads several picoseconds better than sign-off's when the slow and fast corners share a session with the constraints read before the wires. Both modes cannot share an OpenSTA session here (a crash on port delays with reference pins), so the ECO repairs in mode `func` and sign-off judges mode `shift`.
- Runs pin `THREADS`. Run 031 repeated the electrical step at 4 threads on run 029's input line for line against 10 threads; an earlier trial at 4 threads had given 28 repeaters instead of 34 while `make` rewrote the updated kit that it read, and that the rewrite made the difference was not shown.
- `repair_design` does not mend a net whose slew comes from its routed resistance: run 031 traced `net13228` (a `BUFx16f` with 85 loads in a 29.4 x 5.1 um box), whose far load reads 114 to 126 ps from the placement estimate and 285 to 305 ps from the extracted wires. The electrical step's load split mends it. That `repair_design` buffers from the estimate is inferred from these figures, as OpenROAD's source is not on this machine.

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
| `make check-crossing` | the command crossing's margin on a routed database at SS and FF (`CHECK_DB`, `CHECK_SPEF_slow`, `CHECK_SPEF_fast`), also run by each level's own checks |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make picture`, `routed-picture`, `congestion-picture` | the placed and routed layout pictures, and the congestion of global routing |
| `make unit`, `unit-mutants` | the unit benches, and the two mutants that the maintenance and descriptor-channel benches must catch |
| `make model`, `model-faults` | the Murphi models, and their deliberately broken variants (outside CI) |
| `make ci` | everything CI runs |

A stage is redone when the content of one of its inputs changes. Build output goes to `build/`, which may be a link to a cache folder.

CI also applies r1's patches and the mend and runs r1's function group (bench, coverage and mutants), and the patch generator on its spoiled inputs, with r0's synthesis on the updated kit in place of the ECO's netlist, which CI does not build. CI runs of commits 0ad49dd and cc45710 took 25 and 21 minutes on this machine beside run 045 and other runs, under `nice`, and of commit 5d56ae6 21 minutes with nothing beside it.

A release is one `make signoff` from a fresh clone and an empty build folder, started first in a session, with its exit status kept in its log:

    make signoff THREADS=10 COMPACT_THREADS=5 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release R1_SIGNOFF_ARGS=--release COMPACT_SIGNOFF_ARGS=--release > release.log 2>&1; echo "make signoff exit status $?" >> release.log

Release 1.2's three levels took 3 h 53 min (run 042), and with r1 and the mend a release is expected to take 5 to 6 hours (Weak list). Nothing else may run beside a release: run 045 lost its ECO route to the out-of-memory killer while trial runs took the memory. The clone must sit where sign-off's `lock` check finds the locked limits, so that `lock` passes rather than being not applicable. Each released level is then compared with the release before it, when that release's build folder is still at hand, by `python3 flow/compare_release.py REFERENCE_BUILD build LEVEL_FOLDER SIGNOFF_FOLDER`, which fails when a DEF, netlist, wire file or GDS differs other than in its dates or a sign-off figure differs. On run 042's build against run 039's the derivative passed, and against run 036's it failed on 56 figures.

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
