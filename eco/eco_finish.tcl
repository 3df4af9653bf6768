source eco/scenes.tcl
read_checkpoint eco_electrical
set block [ord::get_db_block]

proc timing {title} {
    utl::teeStringBegin
    report_corners $title
    puts "  slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
    return [utl::teeStringEnd]
}
set ::clock_tree_built 1
wire_parasitics

# fill and the final views, written before extraction drops the router's patches
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies
write_checkpoint 8_final
write_def $flow_dir/8_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $flow_dir/8_final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $flow_dir/8_final_$corner.spef
}
# The constraints follow the extracted wires, as sign-off reads them, since they pick each port budget's reference
# register by its clock arrival.
read_scene_parasitics $flow_dir/8_final
read_constraints func
set final_timing [timing "ECO, updated kit"]
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_hold_$scene.rpt
}

# run record
puts "ECO record"
foreach file {eco_replaced.txt frozen_timing.txt eco_edits.txt eco_hold.txt} {
    set handle [open $flow_dir/$file]
    puts -nonewline [read $handle]
    close $handle
}
puts -nonewline $final_timing
report_electrical "ECO, updated kit, extracted"
