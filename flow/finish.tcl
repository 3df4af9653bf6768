source flow/corners.tcl
read_checkpoint 7_postroute3
set ::clock_tree_built 1
read_constraints func

# fill in every row, around the taps, in the flavour of the neighbouring cells
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
write_checkpoint 8_final
write_def $flow_dir/8_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $flow_dir/8_final.v

# ASAP7 has one set of extraction rules, so every corner reads the same parasitics, the typical one from the slow file.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach scene $repair_corners {
    if {$scene ne "typical"} {
        write_spef $flow_dir/8_final_$scene.spef
    }
    read_spef -corner $scene $flow_dir/8_final_[string map {typical slow} $scene].spef
}

# final timing with the extracted parasitics
report_corners "final timing"
foreach scene $repair_corners {
    report_clock_skew -scenes $scene -digits 1
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/8_final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/8_final_hold_$scene.rpt
}
# the fanout count crashes the timer once both corners carry parasitics, and sign-off judges fanout
puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
report_design_area

# cells by kind, for the count against the planned size
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[regexp {^FILLER} $master]} {
        set kind fill
    } elseif {[regexp {^TAPCELL} $master]} {
        set kind tap
    } elseif {[regexp {^TIE} $master]} {
        set kind tie
    } elseif {[regexp {^(clkbuf|clkload)} $name]} {
        set kind "clock tree"
    } elseif {[regexp {^hold\d} $name]} {
        set kind hold
    } elseif {[regexp {^(input|output)\d} $name]} {
        set kind "port buffer"
    } elseif {[regexp {^scan_lockup} $name]} {
        set kind "scan lockup"
    } elseif {[regexp {^[a-z_]+\d+$} $name]} {
        set kind repair
    } else {
        set kind logic
    }
    dict incr kinds $kind
}
dict for {kind count} $kinds {
    puts [format "cells, %-12s %6d" $kind $count]
}
