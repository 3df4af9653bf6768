source eco/scenes.tcl
set frozen_dir [expr {[info exists ::env(FROZEN_DIR)] ? $::env(FROZEN_DIR) : "build/flow"}]
read_db $frozen_dir/8_final.odb
set ::clock_tree_built 1
read_constraints func

# the installed kit's extraction rules, then the updated ones on the same wires
utl::teeStringBegin
foreach {title rules} [list "frozen design, installed kit" $kit_dir/rcx_patterns.rules \
                           "frozen design, updated capacitance" $::env(KIT_UPDATE_DIR)/rcx_patterns.rules] {
    extract_parasitics -ext_model_file $rules
    foreach corner {slow fast} {
        write_spef $flow_dir/frozen_$corner.spef
    }
    read_scene_parasitics $flow_dir/frozen
    report_corners $title
    puts "  slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
}
set handle [open $flow_dir/frozen_timing.txt w]
puts -nonewline $handle [regsub -all -line {^\[INFO.*\n} [utl::teeStringEnd] ""]
close $handle
file delete $flow_dir/frozen_slow.spef $flow_dir/frozen_fast.spef
