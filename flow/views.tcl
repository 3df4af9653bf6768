source flow/settings.tcl
set view $::env(VIEW)
set views_dir $flow_dir/views

# abstract
if {$view eq "abstract"} {
    read_db $flow_dir/8_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    exit
}

# constraints of one mode, written out whole
# Both corners are loaded, so that each port budget counts from the register nearest the mean clock arrival at both.
if {$view in {func shift}} {
    source flow/corners.tcl
    read_checkpoint 8_final
    foreach scene $repair_corners {
        read_spef -corner $scene $views_dir/${design_name}_[string map {typical slow} $scene].spef
    }
    set ::clock_tree_built 1
    read_constraints $view
    write_sdc -no_timestamp $views_dir/${design_name}_$view.sdc
    exit
}

# timing model of one corner
read_db $flow_dir/8_final.odb
suppress_message STA 1212
set flavour [dict get {slow SS typical TT fast FF} $view]
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavour}_*.lib $kit_dir/lib/fakeram*.lib]] {
    read_liberty $liberty
}
read_spef $views_dir/${design_name}_$view.spef
set ::clock_tree_built 1

# The level above drives and loads the ports itself. write_timing_model would add the driving cell of the constraints
# to every arc and their load to every output table, so both are left out.
rename set_driving_cell ""
rename set_load ""
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc flow/constraints/func.sdc
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $views_dir/${design_name}_$view.lib

# clock latency as the model carries it, without the on-chip variation derates
unset_timing_derate
puts [format "mean clock arrival at the %s corner: clk %.1f ps, hclk %.1f ps" $view [mean_clock_arrival clk] [mean_clock_arrival hclk]]
report_clock_latency -include_internal_latency -digits 1
