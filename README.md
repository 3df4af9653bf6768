# Delphinium-MMU

Delphinium-MMU is the plane-aware stage-2 translation unit of one four-core cluster of a confidential-computing server processor. Each core sends lookups that name an IPA page, a VMID, a plane and an access type, and the unit returns PA bits 43:12, memory attributes and the merged permissions of the primary tree and the plane's auxiliary tree, or a translation, permission or tree-synchronization fault. It holds a 4-way TLB of 1,024 entries, a permission cache, a walk cache and a table of 64 realm contexts in 17 SRAM macros, coalesces misses into 12 walk trackers, reads descriptors over its own channel, and is managed over AHB-Lite. It is built flat as `delphinium_mmu` on ASAP7, with a core clock of 900 MHz and a fabric clock of 450 MHz, by the project's own Yosys and OpenROAD flow.

![Routed design, run 015](doc/routed.png)

The design is **not signed off**. The RTL is frozen (commit ba8010b, `WALK_TRACKERS` 12, core 216.00 x 162.00 um), and the flow runs from synthesis to GDS. The first whole sign-off run (run 015, made with the flow of the commit that adds `runs/015_first_signoff.rst`) ended `SIGNOFF FAIL` with 22 checks passed and routing, drc, lvs, slack, clocks and electrical failed. Every miss stands in `signoff/pending` with its figure.

## Targets and results

Figures are from run 015 (`runs/015_first_signoff.rst`) unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per kcycle, four busy ports | at least 1000 | 1000 | sign-off `bench`, `test=workload` |
| Hits per kcycle, four busy ports | at least 1000 | 1000 | same |
| Hit latency, one busy port | at most 6 cycles | 6 | same |
| Standard cells | about 48,000 | 47,562 synthesized, 63,444 placed with tree and repair buffers | sign-off `size`, `placement` |
| Core outline | 216.00 x 162.00 um at freeze | 216.00 x 162.00 um, 60.1% utilization | sign-off `placement`, own utilization check |
| Setup, mode `func` | met at SS and FF | -30.9 ps at SS (one endpoint), +261.3 ps at FF | sign-off `slack` (open) |
| Hold, both modes | met at SS and FF | -3.9 ps at SS, -7.2 ps at FF | sign-off `slack` (open) |
| Setup, mode `shift` | met | +520.4 ps at SS | sign-off `slack` |
| Core-domain skew, routed | at most 80 ps | 93.1 ps at SS (open), 72.3 ps at FF | own skew check |
| Macro clock pins early | at most 10 ps | 7.9 ps at SS, 6.0 ps at FF | own skew check |
| Idle power against full load | at most 15% | 10.1% | own idle power check |
| SLVT share | at most 32% of cells | 0.47% | own SLVT check |
| Static IR drop | 2.5% per rail | 0.86% | sign-off `ir` |
| Signal and clock slew | Liberty's, 60 ps on clocks at TT | 185 pins over at SS, 340 clock pins over at TT | sign-off `electrical`, `clocks` (open) |
| Routing and DRC | clean | 8 router markers, 259 M6.W.2 and 13 V7.M7.EN.1 markers | sign-off `routing`, `drc` (open) |
| Scan | 24 chains within one flop | 24 chains of 447 to 448, shift simulation passes | own scan shift check |
| Coverage, lines and branches | at least 90% | 99.3% and 99.0% | sign-off `coverage` |
| Mutants, main and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |

Continuous integration on a clean clone of commit c130c84 passed (run 016), with a placed setup slack of +90.6 ps against +140.4 ps in run 015's build of the same netlist. Placement does not yet repeat exactly, which is not traced. Figures rest on the kit's typical-only macro models, so every timing figure is an estimate. Runs are listed in `runs/runs.csv` with a record of each in `runs/`, and `runs/signoff.csv` holds the figures of run 015.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/floorplan.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`), the RTL at full size and its freeze, the self-checking testbench with its twelve runs, the reference model, mutants and coverage, the four-state check, the constraints of both modes, scan, and the flow through clock tree, routing, fill, GDS and hand-off views. Of sign-off, function, logic, placement, grid, power, IR drop, shift-mode setup and the constraint checks pass.

Open: timing repair on the extracted wires (setup, hold and slew), clock slew at the tree's leaves, skew at the slow corner, the 8 router markers and the two DRC rules, and the ECO for the late kit change, which must also replace the 8,615 hold buffers that the kit update withdraws. A first repair stage on the routed database stopped in detailed routing and is not part of the flow.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/delphinium_mmu.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check of the placed design and of a spoiled case that it must fail, and the four-state check of the RTL with its own failing case. On 15 cores it takes about 17 minutes.

| Target | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 views under `build/kit` |
| `make synth`, `floorplan`, `pins`, `pdn`, `place` | one flow stage each, checkpoint in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed design |
| `make cts`, `route`, `finish` | clock tree, routing, and fill with the final database, SPEF, netlist and GDS |
| `make views` | LEF, Liberty of each corner, netlist and SDC for hand-off, in `build/flow/views` |
| `make signoff` | the whole `signoff run` of the final layout and then the project's own checks (`make own-checks`) |
| `make check-faults` | each own check on its bad input, which it must fail |
| `make picture`, `routed-picture` | the placed and routed layout pictures |
| `make model`, `model-faults` | the Murphi models, and their deliberately broken variants (outside CI) |
| `make ci` | everything CI runs |

A stage is redone when the content of one of its inputs changes. Build output goes to `build/`, which may be a link to a cache folder.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, tclsh with tcllib, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` for `make model`. `.ci/run` installs `make` and `xvfb` from Debian when they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the design, one module per file, with the macro, clock-gate and synchronizer wrappers |
| `sim/macros/` | the project's simulation models of the SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the message protocol and of the lookup pipeline |
| `flow/` | synthesis and layout scripts, one per stage, the pin order and the constraints by mode |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks, their cases, and unit benches |
| `doc/` | specification, interface, floorplan, review table, verification and model documents |
| `runs/` | the run table and run records |
