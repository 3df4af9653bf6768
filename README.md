# Delphinium-MMU

Delphinium-MMU is the plane-aware stage-2 translation unit of one four-core cluster of a confidential-computing server processor. Each core sends lookups that name an IPA page, a VMID, a plane and an access type, and the unit returns PA bits 43:12, memory attributes and the merged permissions of the primary tree and the plane's auxiliary tree, or a translation, permission or tree-synchronization fault. It holds a 4-way TLB of 1,024 entries, a permission cache, a walk cache and a table of 64 realm contexts in 17 SRAM macros, coalesces misses into 12 walk trackers, reads descriptors over its own channel, and is managed over AHB-Lite. It is built flat as `delphinium_mmu` on ASAP7, with a core clock of 900 MHz and a fabric clock of 450 MHz, by the project's own Yosys and OpenROAD flow.

![Placed design, run 010](doc/placed.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow through placement are in place and pass their checks. Clock tree, routing, GDS and the whole sign-off run are not yet part of the repository: on a first clock tree the project's skew check read 136 ps at the slow corner and 89 ps at the fast one, with wires estimated from placement, and a first global route was stopped after 24 minutes of overflow repair, so no routed figure exists.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per kcycle, four busy ports | at least 1000 | 1000 | bench `test=workload`, CI run 013 (commit ca4fffe) |
| Hits per kcycle, four busy ports | at least 1000 | 1000 | same |
| Hit latency, one busy port | at most 6 cycles | 6 | same |
| Standard cells, placed | about 48,000 | 51,996 (`WALK_TRACKERS` 12; 47,579 synthesized) | run 013 |
| Core outline, 4:3 at 54% | | 216.00 x 162.00 um, 54.1% at the start, 56.0% placed | run 010 |
| Setup WNS, slow corner, mode `func`, placed | within 5% of 1.111 ns (-56 ps) | +129.8 ps, TNS 0 | run 013 |
| Hold, placed, ideal clocks | met | +13.2 ps | run 013 |
| Coverage, lines and branches | at least 90% | 99.3% and 99.0% | sign-off `coverage`, run 013 |
| Mutants, main and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants`, run 013 |
| SLVT share | at most 32% of cells | 0.07% at placement, not yet on a routed design | own check on a placed database (signoff/pending) |
| Core-domain skew, routed | at most 80 ps | not measured yet | |
| Idle power against full load | at most 15% | 3.0% at placement, without a clock tree; not yet on a routed design | own check on a placed database (signoff/pending) |
| Static IR drop | 2.5% per rail | not measured by sign-off yet | |
| Setup and hold at SS and FF after routing, both modes | met | not measured yet | |

Figures rest on the kit's typical-only macro models, so every timing figure is an estimate. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. Runs 011 to 013 are the continuous-integration flow on clean clones. Placed slack of the same netlist has differed by about 10 ps between runs (runs 012 and 013), which is not yet traced.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/floorplan.rst`), the review table (`doc/design_review.rst`), the protocol models (`doc/model.rst`), the RTL at full size, the self-checking testbench with its twelve runs, the reference model, mutants and coverage, the four-state check, the constraints of both modes, and the flow through placement with setup met at the placed stage.

Open: clock tree, routing, fill and GDS, the whole sign-off run, the project's own checks of skew, idle power, SLVT share and scan shift on the routed design, the RTL freeze, and the ECO for the late kit change. Items that a sign-off run has shown to fail stand in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run signoff/delphinium_mmu.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make place`, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check of the placed design and of a spoiled case that it must fail, and the four-state check of the RTL with its own failing case. On 15 cores it takes about 17 minutes.

| Target | Does |
|---|---|
| `make kit` | run-time copy of the ASAP7 views under `build/kit` |
| `make synth`, `floorplan`, `pins`, `pdn`, `place` | one flow stage each, checkpoint in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-bad` | floorplan and scan targets of the placed design |
| `make picture` | the layout picture above |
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
