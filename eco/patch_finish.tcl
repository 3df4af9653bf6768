source eco/scenes.tcl
read_checkpoint patch_electrical
set block [ord::get_db_block]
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
set physical_only [lmap master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![regexp {^(FILLER|TAPCELL)} $master]} continue
    set master
}]
write_verilog -remove_cells $physical_only $flow_dir/8_final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $flow_dir/8_final_$corner.spef
}
read_scene_parasitics $flow_dir/8_final
read_constraints func
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/patch_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/patch_hold_$scene.rpt
}

# run record
puts "functional ECO record"
foreach file {patch_edits.txt patch_electrical.txt} {
    set handle [open $flow_dir/$file]
    puts -nonewline [read $handle]
    close $handle
}
report_electrical "final, extracted"
