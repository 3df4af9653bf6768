source flow/settings.tcl
set views_dir $flow_dir/views
set corner $::env(VIEW_CORNER)
read_db $flow_dir/8_final.odb
suppress_message STA 1212
set flavour [dict get {"" SS slow SS fast FF} $corner]
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavour}_*.lib $kit_dir/lib/fakeram*.lib]] {
    read_liberty $liberty
}
set ::clock_tree_built 1

# abstract, netlist and constraints
if {$corner eq ""} {
    read_sdc flow/constraints/func.sdc
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_verilog -remove_cells [lsort -unique [lmap inst [get_cells -filter "ref_name =~ FILLER* || ref_name =~ TAPCELL*" *] {get_property $inst ref_name}]] $views_dir/$design_name.v
    write_sdc -no_timestamp $views_dir/$design_name.sdc
    exit
}

# The timing model leaves out the outside drivers, which the level above brings, or each arc would carry one.
rename set_driving_cell set_driving_cell_outside
proc set_driving_cell {args} {}
read_sdc flow/constraints/func.sdc
rename set_driving_cell ""
rename set_driving_cell_outside set_driving_cell

read_spef $flow_dir/8_final_$corner.spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib
