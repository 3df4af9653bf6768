source flow/setup.tcl
read_checkpoint 4_pdn
read_constraints func
wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# global placement, timing driven
global_placement -timing_driven -routability_driven -density $placement_density -pad_left $cell_padding -pad_right $cell_padding

# port buffers, the scan inputs buffered once their chains exist
buffer_ports -outputs
source flow/scan_chains.tcl
buffer_ports -inputs

# every endpoint timed, the scan inputs now included
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set unconstrained [utl::teeStringEnd]
if {[string trim $unconstrained] ne ""} {
    error "unconstrained design:\n$unconstrained"
}

# one tie cell beside each constant input
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# repair_design skips nets that case analysis holds constant, so scan_en is released while it runs, to give its 11,000 loads a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports scan_en]

# legalization, with the new cells on the supplies
global_connect
detailed_placement
check_placement
check_macros
check_supplies

# placed timing at the slow corner, mode func
estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
puts "slew, capacitance and fanout violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/5_place_hold.rpt
report_design_area

write_checkpoint 5_place
