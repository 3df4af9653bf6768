# Delphinium-MMU

Delphinium-MMU is the plane-aware stage-2 translation unit of one four-core cluster of a confidential-computing server processor. Each core sends lookups that name an IPA page, a VMID, a plane and an access type, and the unit returns PA bits 43:12, memory attributes and the merged permissions of the primary tree and the plane's auxiliary tree, or a translation, permission or tree-synchronization fault. It holds a 4-way TLB of 1,024 entries, a permission cache, a walk cache and a table of 64 realm contexts in 17 SRAM macros, coalesces misses into 12 walk trackers, reads descriptors over its own channel, and is managed over AHB-Lite. It is built flat as `delphinium_mmu` on ASAP7, with a core clock of 900 MHz and a fabric clock of 450 MHz, by the project's own Yosys and OpenROAD flow.

![Routed design of release 1.0, run 024](runs/024_routed.png)

## Release 1.0

Release 1.0 is commit da6bb0a. Run 024 built it with one `make signoff` from a fresh clone of that commit, in a build folder of its own that was empty at the start, at 10 threads (`runs/024_release.rst`). The RTL is frozen (commit ba8010b, `WALK_TRACKERS` 12), and the core is fixed at 216.00 x 162.00 um in a die of exactly 4:3 (220.32 x 165.24 um).

- **Frozen design: signed off.** `signoff run signoff/delphinium_mmu.toml --release` on run 024's database ended `SIGNOFF PASS delphinium_mmu: 29 passed`, and every own check of the project passed. `make signoff` was given `--release --record` together for this level, which `signoff` refuses (`SIGNOFF ERROR`), so the level was judged on the same build folder by `signoff run --record` and then by `signoff run --release`, each in a run of its own. Every figure equals run 021's.
- **ECO for the late kit update: not signed off in release 1.0.** Run 024's ECO replaced all 2,801 withdrawn hold buffers and routed clean, and `signoff run signoff/delphinium_mmu_eco.toml --record` ended `SIGNOFF OPEN delphinium_mmu_eco (not signed off): 28 passed; open: clocks`, on clock slew at TT (62.6 ps against 60 ps at 8 of 10,754 clock pins), which stands in `signoff/pending`. Every figure equals run 023's.

## After release 1.0

The ECO's scripts changed after the release, at commit a138df6, which changes only the ECO's scripts and the clock-split procedure that it shares with the frozen post-route step: the TT round moves every clock sink over 57 ps to a new buffer among the slow sinks instead of upsizing a leaf, the rounds run at TT and then at FF, twice, and each round reads the extracted wires before the constraints, as sign-off does. On release 1.0's frozen database, run 028 ended `SIGNOFF FAIL delphinium_mmu_eco (not signed off): 28 passed; failed: electrical`. Clock slew at TT now passes (55.3 ps), as do hold, setup and every other check, but one scan input reads 328.7 ps of slew at SS against 320 ps, which no step of the rounds checks. The ECO is **not signed off**, and that miss stands in `signoff/pending`. Runs 025 to 027 record the steps on the way. The stages of runs 026 to 028 after the ECO's first route were run by hand with the commands that `make -n` printed for the recipe, so no `make eco` from a checkout has yet built this ECO; the frozen post-route step, which now calls the shared procedure, rebuilt round 1 byte for byte.

## Targets and results

Figures of release 1.0 are from run 024 (commit da6bb0a, `runs/024_release.rst`), and those of the ECO after the release from run 028 (a138df6, `runs/028_eco_second_rounds.rst`). Every timing and power figure rests on the kit's typical-only macro models and is an estimate.

| Target | Limit | Frozen design, release 1.0 (run 024, da6bb0a) | ECO, release 1.0 (run 024, da6bb0a) | ECO after the release (run 028, a138df6) | Source |
|---|---|---|---|---|---|
| Lookups per kcycle, four busy ports | at least 1000 | 1000 | 1000 | 1000 | sign-off `bench`, `test=workload` |
| Hits per kcycle, four busy ports | at least 1000 | 1000 | 1000 | 1000 | same |
| Hit latency, one busy port | at most 6 cycles | 6 | 6 | 6 | same |
| Standard cells | about 48,000 | 47,423 synthesized, 58,140 placed | 59,814 placed: 1,674 added, 2,801 replaced, 1 clock buffer upsized | 59,916 placed: 1,776 added, 2,801 replaced, 11 clock buffers added, 26 clock sinks moved | sign-off `size`, `placement`, `frozen` |
| Outline | die 4:3, 36,400 to 36,900 um2 | 220.32 x 165.24 um, 36,405.7 um2, 58.9% utilization | same outline, 59.3% utilization | same outline, 59.3% utilization | sign-off `goals`, `placement`, own checks |
| Setup, mode `func` | met at SS, TT and FF | +21.6 / +161.0 / +236.3 ps | +43.6 / +204.6 / +264.7 ps | +44.2 / +201.0 / +265.6 ps | sign-off `slack` |
| Hold, both modes | met at SS, TT and FF | +15.7 / +12.2 / +7.0 ps | +11.6 / +14.0 / +5.9 ps | +11.7 / +14.0 / +7.6 ps | sign-off `slack` |
| Scan lockup latch, mode `shift` | met | +4,790.8 ps setup, +124.9 ps hold into the latch at SS | +4,788.9 ps setup at SS | passed in sign-off `slack`; no `make paths` run | sign-off `slack`, `make paths` |
| Core-domain skew, routed | at most 80 ps | 43.9 ps at SS, 48.6 ps at FF | 57.4 ps at SS, 56.8 ps at FF | 58.0 ps at SS, 56.9 ps at FF | own skew check |
| Macro clock pins early | at most 10 ps | none early at SS (0.9 ps late), 1.6 ps at FF | none early (2.1 ps late at SS, 0.2 ps late at FF) | none early at SS (1.7 ps late), 0.1 ps at FF | own skew check |
| Clock slew at TT | at most 60 ps | 56.3 ps | **62.6 ps, 8 pins over (open)** | 55.3 ps | sign-off `clocks` |
| Signal slew, capacitance | Liberty's | no pin over | no pin over | **one pin at 328.7 ps at SS (open)** | sign-off `electrical` |
| Idle power against full load | at most 15% | 8.6% | 8.6% | 8.8% | own idle power check |
| Power, workload |  | 94.8 mW, 83.5 of it in macros | 95.1 mW | 95.1 mW | sign-off `power` |
| SLVT share | at most 32% of cells | 0.46% | 0.47% | 0.47% | own SLVT check |
| Static IR drop | 2.5% per rail | 1.28% | 1.28% | 1.28% | sign-off `ir` |
| Routing, DRC, LVS | clean | 0 router markers, 0 markers of judged rules, clean | 0 router markers, 0 markers of judged rules, clean | 0 router markers, 0 markers of judged rules, clean | sign-off `routing`, `drc`, `lvs` |
| Scan | 24 chains within one flop | 24 chains of 447 to 448, shift simulation passes | same | same | own scan shift check |
| Banned cells, names kept | none, every register and macro |  | no withdrawn master, all 10,962 registers and 17 macros kept | no withdrawn master, all 10,962 registers and 17 macros kept | own ECO checks |
| Equivalence to the frozen netlist | proved |  | 10,758 registers, 286 outputs and 1,461 macro inputs proved | 10,758 registers, 286 outputs and 1,461 macro inputs proved | sign-off `equiv` |
| Coverage, lines and branches | at least 90% | 99.3% and 99.0% | same RTL | same RTL | sign-off `coverage` |
| Mutants, main and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20, and unit benches catch 4 and 15 | same RTL | same RTL | sign-off `mutants`, `make unit-mutants` |
| Verdict | SIGNOFF PASS | **PASS** under `--release`, 29 passed | **OPEN**, 28 passed, clocks open | **FAIL**, 28 passed, electrical failed (1 pin) | `signoff run` |

![Congestion of global routing, run 024](runs/024_congestion.png)

The congestion picture shows, for each bin of the global router, the share of its tracks in use, from blue (none) through green (40%), yellow (70%) and orange (90%) to red (full), drawn by `flow/congestion_png.py` from the viewer's heat map of run 024's global route. `make routed-picture` and `make congestion-picture` write the same pictures as `doc/routed.png` and `doc/congestion.png`. The worst setup and hold paths of each mode at SS, TT and FF, with both hops of the scan lockup latch, are in `runs/024_paths.rst` for the frozen design and `runs/024_paths_eco.rst` for the ECO of release 1.0; no path report was made for the ECO after it. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. `runs/signoff.csv` holds the figures that `signoff run --record` wrote for the frozen design in run 024 and for the ECO in run 028.

## Status

Closed: the specification, the review table, the protocol models, the RTL and its freeze, the testbench, reference model, mutants and coverage, the four-state check, the constraints of both modes, scan, and the flow from synthesis through the tree, routing, three rounds of repair on extracted wires, fill, GDS and hand-off views. Release 1.0 (commit da6bb0a) was built by one `make signoff` from a clean checkout in 4 h 03 min (run 024), and its frozen design passes `signoff run --release` and every own check. Its post-route rounds route at the first attempt but for round 1, whose first route still stops on DRT-1231 at one scan flop's SE pin (cause in the run 021 record).

Open: the ECO. Release 1.0's ECO misses clock slew at TT (62.6 ps at 8 sinks, run 024). After the release, run 028 closes clock slew but misses signal slew at one scan input at SS (328.7 ps against 320 ps), and no ECO with the scripts after the release has been built by `make eco` from a checkout.

Also open or weak:

- `make signoff` of release 1.0 passed `--release --record` together to the frozen level's run, which `signoff` refuses, so that level was judged in two runs of its own on the release build folder (run 024 record). The make rule itself is unchanged; a release run passes `SIGNOFF_ARGS=--release` once the record is written.
- The frozen flow's rounds read the constraints before the extracted wires, so their port budgets may count from another reference register than sign-off's (the ECO's rounds no longer do). The frozen design passes sign-off as it is, and its flow was not changed after the release.
- The flow's own port hold at FF reads several picoseconds better than sign-off's when the slow and fast corners share a session. Both modes cannot share an OpenSTA session here (a crash on port delays with reference pins), so the ECO repairs in mode `func` and sign-off judges mode `shift`.
- In the ECO of release 1.0, legalization in the FF round moved 671 cells by 1.9 um on average, which is not explained.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/delphinium_mmu.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check of the placed design and of a spoiled case that it must fail, the four-state check of the RTL with its own failing case, and the unit benches with the two mutants that only they catch. On 15 cores it takes about 13 minutes (run 020).

| Target | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 views under `build/kit` |
| `make synth`, `floorplan`, `pins`, `pdn`, `place` | one flow stage each, checkpoint in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed design |
| `make cts`, `route`, `postroute`, `finish` | clock tree, routing, three rounds of repair and incremental routing on the extracted wires, and fill with the final database, SPEF, netlist and GDS |
| `make paths` | worst setup and hold path of each mode at SS, TT and FF, and both hops of every scan lockup latch, in `build/flow/reports` (`FLOW=build/eco KIT=build/kit_eco` for the ECO); `flow/path_record.sh` turns them into a run's excerpts |
| `make views` | GDS, LEF, Liberty and SPEF of SS, TT and FF, netlist and the SDC of each mode for hand-off, in `build/flow/views` (after `make finish`); `make eco-views` the same for the ECO in `build/eco/views` |
| `make kit-eco`, `eco` | the updated kit in `build/kit_eco`, and the ECO of the frozen database in `build/eco` |
| `make eco-checks` | the own checks on the ECO database as it stands |
| `make signoff` | the whole `signoff run` of the frozen design and its own checks (`make own-checks`), then of the ECO and its own checks (`make eco-signoff`); `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass options such as `--release` and `--record` to each level's run |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make picture`, `routed-picture`, `congestion-picture` | the placed and routed layout pictures, and the congestion of global routing |
| `make unit`, `unit-mutants` | the unit benches, and the two mutants that the maintenance and descriptor-channel benches must catch |
| `make model`, `model-faults` | the Murphi models, and their deliberately broken variants (outside CI) |
| `make ci` | everything CI runs |

A stage is redone when the content of one of its inputs changes. Build output goes to `build/`, which may be a link to a cache folder.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, tclsh with tcllib, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` for `make model`. `.ci/run` installs `make`, `xvfb` and `patch` from Debian when they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the design, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/macros/` | the project's simulation models of the SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the message protocol and of the lookup pipeline |
| `flow/` | synthesis and layout scripts, one per stage, the pin order and the constraints by mode |
| `eco/` | the kit update, the ECO scripts and their make rules |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks, their cases, and unit benches |
| `doc/` | specification, interface, floorplan, review table, verification and model documents |
| `runs/` | the run table and run records |
