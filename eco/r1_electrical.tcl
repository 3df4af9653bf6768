# The ECO's electrical step (eco/eco_electrical.tcl) on the extracted wires of the patch's route, with one difference:
# r1 keeps the placement of its start, so no start cell may be resized or moved. They are set dont_touch, and the
# repairs buffer their nets instead of sizing them.
source eco/scenes.tcl
source eco/eco_legalize.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# margins in percent of each pin's limit, as the ECO's (doc/eco.rst)
set slew_margin 10
set cap_margin 10
set hold_margin 10

read_checkpoint $from
set block [ord::get_db_block]
set ::clock_tree_built 1
wire_parasitics
estimate_parasitics -placement
foreach scene $scenes {
    read_spef -corner $scene $flow_dir/$from.spef
}
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# start cells kept
set_dont_touch [get_cells *]
unset_dont_touch [get_cells r1_patch_*]
report_electrical "extracted"

eco_snapshot
global_route -start_incremental
foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
sta::set_cmd_scene [sta::find_scene slow]
source flow/far_loads.tcl
split_far_loads [expr {320.0 * (100 - $slew_margin) / 100.0}] $scenes r1_load_split_
report_electrical "slew and capacitance repaired (changed nets estimated from placement)"

repair_timing -hold -hold_margin $hold_margin
report_electrical "hold repaired"

eco_legalize
eco_unroute
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/${to}_congestion.rpt
write_checkpoint ${to}_global
