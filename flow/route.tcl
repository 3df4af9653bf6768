source flow/corners.tcl
read_checkpoint 6_cts
set ::clock_tree_built 1
read_constraints func
wire_parasitics
set_dont_use $dont_use_cells

# Signals on M2 to M7 with pins on M1. Clocks keep to M4 and above, where the wires are wider and the tree was estimated.
set clock_routing_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
# The macros block M1 to M4, and M8 carries power, so over the array M6 is the only horizontal layer. It keeps its full
# capacity, and the others keep a tenth for the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
set_global_routing_layer_adjustment M6 0.0

# global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# repairs on the routed wires, rerouting only the nets they touch
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_repair.rpt
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_timing.rpt
global_connect
check_supplies
estimate_parasitics -global_routing
report_corners "global route timing"
write_checkpoint 7_global_route

# The kit's LEF has no antenna rules and no diode, so the check finds nothing. A fault would stop the flow here.
if {[check_antennas]} {
    error "antenna faults after global route"
}

# detailed route
set route_iterations 40

# Violations that the router leaves are counted and kept for sign-off's DRC to judge, so that the run reaches GDS.
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set handle [open $report_dir/7_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "routed: $violations violations"
if {[check_antennas]} {
    error "antenna faults after detailed routing"
}

write_checkpoint 7_route
