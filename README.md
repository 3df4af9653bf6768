# Delphinium-MMU

Delphinium-MMU is the plane-aware stage-2 translation unit of one four-core cluster of a confidential-computing server processor. Each core sends lookups that name an IPA page, a VMID, a plane and an access type, and the unit returns PA bits 43:12, memory attributes and the merged permissions of the primary tree and the plane's auxiliary tree, or a translation, permission or tree-synchronization fault. It holds a 4-way TLB of 1,024 entries, a permission cache, a walk cache and a table of 64 realm contexts in 17 SRAM macros, coalesces misses into 12 walk trackers, reads descriptors over its own channel, and is managed over AHB-Lite. It is built flat as `delphinium_mmu` on ASAP7, with a core clock of 900 MHz and a fabric clock of 450 MHz, by the project's own Yosys and OpenROAD flow.

![Routed design, run 019](doc/routed.png)

The frozen design passes the whole sign-off but for one project target. The RTL is frozen (commit ba8010b, `WALK_TRACKERS` 12), the core is fixed at 216.00 x 162.00 um in a die of exactly 4:3 (220.32 x 165.24 um), and the flow runs from synthesis to GDS. In the closure run (run 019, flow of commit 916bb74), `signoff run` on `build/flow/8_final` ended `SIGNOFF PASS delphinium_mmu: 29 passed` once the pending rows under which nothing failed any longer were removed. The project's skew check still finds one macro clock pin 13.3 ps ahead of the mean flop at SS, against 10 ps, so the frozen design is **not signed off**. The ECO for the late kit update is scripted (`make eco`, `signoff/delphinium_mmu_eco.toml`), but its routing has not yet completed on this database, so the ECO level has no verdict and release 1.0 is not made. Open items stand in `signoff/pending` with their figures.

## Targets and results

Figures are from run 019 (`runs/019_closure_second.rst`, sign-off in `runs/signoff.csv`) unless the row says otherwise. Every timing and power figure rests on the kit's typical-only macro models and is an estimate.

| Target | Limit | Measured, run 019 | Source |
|---|---|---|---|
| Lookups per kcycle, four busy ports | at least 1000 | 1000 | sign-off `bench`, `test=workload` |
| Hits per kcycle, four busy ports | at least 1000 | 1000 | same |
| Hit latency, one busy port | at most 6 cycles | 6 | same |
| Standard cells | about 48,000 | 47,423 synthesized, 58,129 placed (`doc/plan.rst`, RTL freeze) | sign-off `size`, `placement` |
| Outline | die 4:3, 36,400 to 36,900 um2 | 220.32 x 165.24 um, 36,405.7 um2, core 216.00 x 162.00 um, 58.9% utilization | sign-off `goals`, `placement`, own floorplan and utilization checks |
| Setup, mode `func` | met at SS, TT and FF | +24.8 ps at SS, +164.1 ps at TT, +237.1 ps at FF | sign-off `slack` |
| Hold, both modes | met at SS, TT and FF | +15.9 ps at SS, +15.2 ps at TT, +7.6 ps at FF | sign-off `slack` |
| Setup, mode `shift` | met | +569.8 ps at SS | sign-off `slack` |
| Core-domain skew, routed | at most 80 ps | 43.9 ps at SS, 48.7 ps at FF | own skew check |
| Macro clock pins early | at most 10 ps | 13.3 ps at SS (open), 8.1 ps at FF | own skew check |
| Clock slew at TT | at most 60 ps | 56.4 ps | sign-off `clocks` |
| Signal slew, capacitance | Liberty's | no pin over | sign-off `electrical` |
| Idle power against full load | at most 15% | 8.4% | own idle power check |
| Power, workload | | 94.8 mW, 83.5 of it in macros | sign-off `power` |
| SLVT share | at most 32% of cells | under 0.5% | own SLVT check |
| Static IR drop | 2.5% per rail | 1.28% | sign-off `ir` |
| Routing, DRC, LVS | clean | 0 router markers, 0 markers of judged rules, clean | sign-off `routing`, `drc`, `lvs` |
| Scan | 24 chains within one flop | 24 chains of 447 to 448, shift simulation passes | own scan shift check |
| Coverage, lines and branches | at least 90% | 99.3% and 99.0% | sign-off `coverage` |
| Mutants, main and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20, and unit benches catch 4 and 15 | sign-off `mutants`, `make unit-mutants` |

![Congestion of global routing, run 019](doc/congestion.png)

The congestion picture shows, for each bin of the global router, the share of its tracks in use, from blue (none) through green (40%), yellow (70%) and orange (90%) to red (full), drawn by `flow/congestion_png.py` from the viewer's heat map. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. Continuous integration on a clean clone of commit 43bd6cb passed in 13 minutes, and its synthesized netlist and placed database were byte for byte those of run 019 (run 020).

## Status

Closed: the specification, the review table, the protocol models, the RTL and its freeze, the testbench, reference model, mutants and coverage, the four-state check, the constraints of both modes, scan, and the flow from synthesis through the tree, routing, three rounds of repair on extracted wires, fill, GDS and hand-off views. Every check of `signoff run` on the frozen design passes in run 019, with the pending rows of run 015 removed. The hold buffers fell from 8,615 (run 015) to 2,835, most of them because the scan chains are now stitched along the clock leaves.

Open: one macro clock pin 13.3 ps early at SS (own skew check). The ECO: its first run on this database replaced every banned cell and repaired timing (+43.2 ps setup at SS, hold -27.2 ps at FF before repair, with the new capacitance), and its detailed route then stopped three times on DRT-1231 within one session. The route now runs in sessions of its own as in the post-route stage, and that run was started but has not finished. The hand-off views of the ECO, its sign-off and its own checks have not been run, nor `signoff run --release`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/delphinium_mmu.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check of the placed design and of a spoiled case that it must fail, the four-state check of the RTL with its own failing case, and the unit benches with the two mutants that only they catch. On 15 cores it takes about 13 minutes (run 020).

| Target | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 views under `build/kit` |
| `make synth`, `floorplan`, `pins`, `pdn`, `place` | one flow stage each, checkpoint in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed design |
| `make cts`, `route`, `postroute`, `finish` | clock tree, routing, two rounds of repair and incremental routing on the extracted wires, and fill with the final database, SPEF, netlist and GDS |
| `make views` | GDS, LEF, Liberty and SPEF of SS, TT and FF, netlist and the SDC of each mode for hand-off, in `build/flow/views` (after `make finish`); `make eco-views` the same for the ECO in `build/eco/views` |
| `make kit-eco`, `eco` | the updated kit in `build/kit_eco`, and the ECO of the frozen database in `build/eco` |
| `make signoff` | the whole `signoff run` of the frozen design and its own checks (`make own-checks`), then of the ECO and its own checks (`make eco-signoff`) |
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
