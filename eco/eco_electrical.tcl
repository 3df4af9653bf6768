# The ECO's electrical step: after the last hold round, on its extracted wires, with the three corners loaded as
# sign-off reads them (each corner's Liberty, the extracted wires, then the constraints of mode func), repair_design
# mends signal slew, capacitance and fanout at every corner to the margins derived in doc/eco.rst. The hold rounds load
# one corner each and mend hold alone, so before this step nothing after them read slew at SS: run 028's sign-off
# failed on one scan hop at 328.7 ps at SS, 23.1 ps more than the same wire read after the replacement, since a net
# whose wire changed beside it in the second TT round raised its wire capacitance by 1.5 fF (run 029 record).
source eco/scenes.tcl
source eco/eco_legalize.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# Margins in percent of each pin's limit (doc/eco.rst, "Electrical step").
set slew_margin 10
set cap_margin 10

read_checkpoint $from
set block [ord::get_db_block]
set ::clock_tree_built 1
wire_parasitics
# Nets that the repair changes are estimated from their placement, by the flow's scaled wire values; every other net
# keeps its extracted wires, read after the estimate. Without an estimate the resizer times a new net by wire-load
# models (EST-0027), which in this kit give it no wire at all.
estimate_parasitics -placement
foreach scene $scenes {
    read_spef -corner $scene $flow_dir/$from.spef
}
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

report_electrical "extracted"

eco_snapshot
global_route -start_incremental
# repair_design judges the command scene alone, so it runs once with each corner as that scene.
foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
sta::set_cmd_scene [sta::find_scene slow]

# Far loads of a strong buffer that repair_design leaves move to a buffer of their own (flow/far_loads.tcl).
source flow/far_loads.tcl
split_far_loads [expr {320.0 * (100 - $slew_margin) / 100.0}] $scenes eco_load_split_
report_electrical "slew and capacitance repaired (changed nets estimated from placement)"

# A buffered net is faster than the slow wire that it replaces, so hold can be lost behind it: in a trial on run 028's
# wires, a repeater on the wire from walker.fill_tlb_data[41] took hold at a macro data input to -28.7 ps at FF. Hold
# is mended here with the three corners loaded, which read the same worst hold as sign-off before the repair (+11.7,
# +14.0 and +7.6 ps at SS, TT and FF), since the extracted wires are read before the constraints.
repair_timing -hold -hold_margin 10
report_electrical "hold repaired"

# Only new and resized cells move, and every net whose pins changed or moved is routed again.
eco_legalize
eco_unroute
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/${to}_congestion.rpt
write_checkpoint ${to}_global
