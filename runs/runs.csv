run,walk_trackers,stage,synthesized_cells,placed_cells,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,utilization_pct,record
001,16,synthesis,77755,,,,,,,,,001_first_synthesis.rst
002a,12,synthesis,66095,,,,,,,,,002_synthesis_choices.rst
002b,24,synthesis,101476,,,,,,,,,002_synthesis_choices.rst
002c,16,synthesis,70293,,,,,,,,,002_synthesis_choices.rst
002d,12,synthesis,48755,,,,,,,,,002_synthesis_choices.rst
002e,16,synthesis,57452,,,,,,,,,002_synthesis_choices.rst
003,16,placement,54837,59526,-104.8,-3574.0,12.7,35.8,,37003,55.8,003_first_placement.rst
004,12,placement,46936,50487,75.0,0.0,12.7,30.3,,34992,55.4,004_walk_trackers_12.rst
005,16,placement,55146,59385,104.1,0.0,12.7,47.3,,37003,55.9,005_walk_trackers_16.rst
006,12,placement,46936,51298,74.0,0.0,12.7,30.3,,34992,55.9,006_placement_repairs.rst
007,12,placement,46936,51431,3.0,0.0,12.7,26.2,,34992,55.9,007_reset_to_outputs.rst
008,16,placement,55988,60845,107.3,0.0,13.4,15.3,,37483,55.8,008_committed_rtl.rst
009,16,placement,55988,60836,109.5,0.0,12.5,12.0,,37483,55.8,009_repository_flow.rst
010,12,placement,47552,51970,50.1,0.0,12.7,29.5,,34992,56.0,010_walk_trackers_12_head.rst
011,12,placement,47552,51959,55.3,0.0,12.9,,,34992,56.0,011_ci_clean_clone.rst
012,12,placement,47579,52010,140.7,0.0,12.9,,,34992,,012_ci_crossing_fix.rst
013,12,placement,47579,51996,129.8,0.0,13.2,,,34992,,013_ci_final.rst
014,12,detailed route (stopped),47579,,-164.2,-164.2,6.6,0,99,34992,,014_first_route.rst
015,12,GDS and sign-off,47562,63444,-30.9,-30.9,-7.2,0,8,34992,60.1,015_first_signoff.rst
016,12,placement,47579,,90.6,0.0,13.4,,,34992,,016_ci_first_signoff.rst
017,12,post-route repair trial on run 015,47562,,20.0,0.0,5.1,,,34992,,017_run015_analysis.rst
018,12,GDS and sign-off,47423,58118,66.6,0.0,4.6,0,2,34992,58.9,018_closure_first.rst
020,12,placement repeat (two builds; CI clone of 43bd6cb),47440,,-23.0,-64.7,13.3,,,34992,,020_repeatable_placement.rst
019,12,GDS and sign-off,47423,58129,24.8,0.0,7.6,0,0,34992,58.9,019_closure_second.rst
021,12,post-route rounds and sign-off,47423,58140,21.6,0.0,7.0,0,0,34992,58.9,021_postroute_rebuild.rst
022,12,ECO and sign-off (fails hold at FF and TT and slew),47423,59458,44.0,0.0,-7.2,0,0,34992,59.2,022_eco_first.rst
023,12,ECO with hold rounds at FF and TT and sign-off (fails clock slew at TT),47423,59814,43.6,0.0,5.9,0,0,34992,59.3,023_eco_hold_rounds.rst
024,12,release 1.0: one make signoff from a clean clone (frozen PASS under --release; ECO OPEN on clock slew at TT),47423,58140,21.6,0.0,7.0,0,0,34992,58.9,024_release.rst
025,12,ECO with clock leaf split and the FF round first (flow figures and frozen check only),47423,,26.5,0.0,-7.2,,,34992,,025_eco_clock_split_first.rst
026,12,ECO with clock leaf split and the TT round first (fails hold at FF and TT and clock slew),47423,59379,44.2,0.0,-11.2,0,0,34992,59.2,026_eco_clock_split.rst
027,12,ECO with every slow clock leaf split and the parasitics read before the constraints (fails clock slew at TT at one pin),47423,59869,43.9,0.0,7.2,0,0,34992,59.3,027_eco_clock_split_read_order.rst
028,12,ECO with a second pair of rounds (clock slew closed; fails one signal slew at SS),47423,59916,44.2,0.0,7.6,0,0,34992,59.3,028_eco_second_rounds.rst
029,12,ECO with an electrical step after the rounds and built by make eco (SIGNOFF PASS with --record; frozen record unchanged),47423,59958,45.7,0.0,8.1,0,0,34992,59.3,029_eco_electrical.rst
030,12,release 1.1: one make signoff of 47085c4 from a clean clone (frozen PASS under --release; ECO PASS under --release with 59958 cells and setup +45.7 ps and hold +8.1 ps),47423,58140,21.6,0.0,7.0,0,0,34992,58.9,030_release.rst
031,12,ECO electrical step again at 4 threads on run 029 input (log equals run 029 at 10 threads); trace of net13228; slew shift from rerouted neighbours (largest +14.7% at SS),,,,,,,,,,031_electrical_trials.rst
032,12,compact derivative first arrangement with the context macro below (A) or above (B) the west pins; placement and global route (A +65.9 ps placed and +29.3 ps at global route; B -1.5 ps and +25.8 ps; no overflow),47440,,18.9,0.0,8.5,0,,30919,63.8,032_compact_floorplans.rst
033,12,compact derivative routed (0 violations) and three post-route rounds as a trial (hold +10.0 ps at FF; 10 pins over their slew limit); the ECO's electrical step on a copy of round 2 leaves none,47440,,31.9,0.0,10.0,0,0,30919,,033_compact_first_route.rst
034,12,release 1.1 chain rebuilt from 145dde4 at 10 threads after the level settings (frozen and ECO DEF netlist and wires equal run 030; frozen database differs in 1497 bytes outside the DEF),47423,58140,21.6,0.0,7.0,0,0,34992,58.9,034_release_rebuild.rst
035,12,release 1.1's frozen database: pin-access records of 73 hold buffers differ with equal wires; nine route-stage trials give run 030's bytes in some environments and not in others; the derivative's trial at sign-off fails on slew (354.7 ps at SS) and one clock leaf (107.28 ps at TT); the new last round on its wires leaves no pin over its limit,,,32.5,0.0,2.6,,0,30919,,035_environment.rst
036,12,derivative's first build through sign-off (SIGNOFF FAIL: setup -56.6 ps at SS; hold -16.5 ps at FF; clock slew 72.1 ps at TT; one pin at 460.9 ps; own skew 112.8 ps) beside release 1.1's frozen design rebuilt with equal DEF netlist and wires (SIGNOFF PASS 29 passed),47423,,-56.6,-102.0,-16.5,0,0,30919,,036_compact_first_build.rst
037,12,derivative's post-route clock in trials on run 036's route and run 038's second-round wires: estimates of changed nets (skew 96.4 to 90.6 ps after round 1); split buffer beside the driver (112.5 ps; reverted); the last round's push toward the latest sink gives 63.3 ps at SS and 58.7 ps at FF with setup +7.8 ps and hold +1.5 ps,,,7.8,0.0,1.5,,0,30919,,037_compact_clock_trials.rst
038,12,derivative built with the estimates of changed nets (c5cb37e): SIGNOFF PASS delphinium_mmu_compact 28 passed under --record; own skew check fails at 87.1 ps at SS,47423,61404,63.4,0.0,0.4,0,0,30919,67.6,038_compact_build.rst
039,12,derivative built with the last round's push toward the latest sink (02ef212): SIGNOFF PASS delphinium_mmu_compact 28 passed under --record; every own check passes with skew 63.3 ps at SS and 58.7 ps at FF,47423,67824,7.8,0.0,1.5,0,0,30919,69.1,039_compact_build.rst
040,12,release 1.1's route stage run eight times from run 030's 6_cts.odb with nothing changed: three different 7_global_route.odb files and run 030's in two,,,,,,,,,,040_route_stage_repeats.rst
041,12,release 1.1's chain rebuilt from run 036's route with the present scripts (frozen DEF and netlist and the ECO's DEF netlist round record and wires equal run 030's); signoff run --release on copies of three finished builds: SIGNOFF PASS delphinium_mmu 29 / delphinium_mmu_eco 30 / delphinium_mmu_compact 29,,,,,,,,,,041_signoff_rehearsal.rst
042,12,release 1.2: one make signoff of 301526b from a clean clone at 10 and 5 threads (frozen PASS 29 / ECO PASS 30 / derivative PASS 29 under --release; every own check passes; the derivative's figures are those of run 039 with setup +7.8 ps and hold +1.5 ps; frozen 8_final.odb equals run 036's and not run 030's),47423,67824,7.8,0.0,1.5,0,0,30919,69.1,042_release.rst
043,12,revision r1: functional ECO of the ECO level (19 changed points; 198 patch cells and 80 removed; patch route at its third attempt; electrical step with setup repair); signoff run --record: SIGNOFF PASS delphinium_mmu_r1 29; frozen: 219 added / 80 removed / 28 resized / 0 moved / 1036 nets rerouted,47515,60097,40.2,0.0,8.1,0,0,34992,59.4,043_r1_build.rst
044,12,revision r1 in one make r1-signoff from a fresh clone of 8c58b1c and copies of the ECO level build (exit status 0; 73 min at 10 threads; DEF netlist wires and GDS equal run 043 but for dates; SIGNOFF PASS delphinium_mmu_r1 30 with record passing; every own check passes),47515,60097,40.2,0.0,8.1,0,0,34992,59.4,044_r1_one_command.rst
045,12,release run of 01fadd1 cut short (out-of-memory kill of the ECO's last hold-round route at 16:54 while runs beside it took the memory; make rebuilt the ECO in the same command; lock not applicable): frozen PASS 28 and derivative PASS 28 under --release with record passing and release 1.2's figures; see the record for the ECO and r1,47423,58140,21.6,0.0,7.0,0,0,34992,58.9,045_release.rst
046,12,mend of two RTL faults on the frozen design: functional ECO of run 045's frozen database (28 changed points; 87 patch cells and 64 removed; routes at the first attempt); signoff run --record: SIGNOFF PASS delphinium_mmu 29; frozen 119 added / 64 removed / 0 resized / 0 moved / 448 nets rerouted; every own check passes,47411,58195,23.2,0.0,9.4,0,0,34992,59.0,046_fix_frozen.rst
047,12,mend on the ECO: functional ECO of run 045's ECO database (28 changed points; 87 patch cells and 64 removed; routes at the first attempt); signoff run --record: SIGNOFF PASS delphinium_mmu_eco 29; frozen 104 added / 64 removed / 1 resized / 0 moved / 335 nets rerouted; every own check passes,47411,59998,40.1,0.0,7.6,0,0,34992,59.4,047_mended_levels.rst
048,12,mend on the compact derivative: functional ECO of run 045's derivative database (28 changed points; 87 patch cells and 64 removed; routes at the first attempt); signoff run --record: SIGNOFF PASS delphinium_mmu_compact 29; frozen 92 added / 64 removed / 5 resized / 0 moved / 335 nets rerouted; every own check passes,47411,67852,28.4,0.0,1.6,0,0,30919,69.1,047_mended_levels.rst
049,12,revision r1 with the mend: functional ECO of run 045's ECO database (47 changed points; 304 patch cells and 150 removed; routes at the first attempt); signoff run --record: SIGNOFF PASS delphinium_mmu_r1 29; frozen 362 added / 150 removed / 4 resized / 0 moved / 1123 nets rerouted; every own check passes,47549,60170,45.0,0.0,6.7,0,0,34992,59.4,047_mended_levels.rst
