source flow/setup.tcl
set corner $::env(CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# One corner alone. The port budgets then count from the register nearest that corner's mean clock arrival, as
# sign-off takes it. With the slow and fast corners in one session the register is chosen for both, and the ports
# read up to 15 ps more hold at FF than sign-off gives them (run 022).
set known [lmap library [get_libs *] {get_name $library}]
set views [dict get {typical TT fast FF} $corner]
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${views}_*.lib]] {
    read_liberty $liberty
}
set libraries {}
foreach library [get_libs *] {
    if {[get_name $library] ni $known || [string match fakeram* [get_name $library]]} {
        lappend libraries [get_name $library]
    }
}
define_scene $corner -liberty $libraries

read_checkpoint $from
set ::clock_tree_built 1
# The extracted wires are read before the constraints, as sign-off reads them, since the constraints pick each port
# budget's reference register by its clock arrival. Read after them, the register is picked without wires, and once
# the TT round had moved port-side sinks to new leaves, the FF round read +7.0 ps of hold where sign-off found
# -11.2 ps at 363 port endpoints (run 026).
wire_parasitics
read_spef -corner $corner $flow_dir/$from.spef
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

proc report_scene {title} {
    set scene [sta::find_scene $::corner]
    puts [format "%s\n  %-7s setup %7.1f ps  hold %7.1f ps\n  slew and capacitance violations: %d %d" $title $::corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_scene "routed"

source eco/eco_legalize.tcl
eco_snapshot
global_route -start_incremental

# The raised capacitance takes a few clock sinks over the 60 ps that sign-off allows at TT. Their sinks over 57 ps move
# to a new buffer among them, of the leaf's own size, fed from the leaf's own input net, as the frozen post-route stage
# does for a leaf that is already the largest buffer. The new cells are clkbuf_eco_split_N on nets clknet_eco_split_N,
# and are legalized with the other new cells below. A leaf is not upsized instead: the slow sinks are those far from
# their leaf, and an upsized leaf, whose wires are routed again once it is legalized, came out at 82.4 ps on a longer
# route to sinks 45 um away (run 026), where it had passed in run 023.
if {$corner eq "typical"} {
    source flow/clock_split.tcl
    split_slow_sinks 57.0 clkbuf_eco_split_ clknet_eco_split_
}

repair_timing -hold -hold_margin 10
report_scene "repaired"

# Only new and resized cells move, and every net whose pins changed or moved is routed again.
eco_legalize
eco_unroute
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/${to}_congestion.rpt
write_checkpoint ${to}_global
