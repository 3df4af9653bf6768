source flow/settings.tcl
read_db $::env(CHECK_DB)

# typical corner
suppress_message STA 1212
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_TT_*.lib $kit_dir/lib/fakeram*.lib]] {
    read_liberty $liberty
}
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics extracted at the kit's typical corner where the clock is routed, else estimated
set root [[[ord::get_db_block] findBTerm clk] getNet]
if {[$root getWire] ne "NULL"} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    puts "extraction rules: $kit_dir/rcx_patterns.rules"
} else {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, before the clock is routed"
}

# Standard-cell power is the design's less its macros and pads.
proc cell_power {window} {
    utl::teeStringBegin
    read_saif -scope dut $::env(CHECK_OUT)/$window.saif
    report_activity_annotation
    set annotation [utl::teeStringEnd]
    if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
        error "no annotation counts for the $window window:\n$annotation"
    }
    set share [expr {double($annotated) / ($annotated + $unannotated)}]
    if {$share < 0.95} {
        error [format "the %s window gives activity to only %.1f%% of the pins" $window [expr {100 * $share}]]
    }
    # totals of the design, its macros and its pads
    set groups [sta::design_power [sta::cmd_scene]]
    set macro [lindex $groups 19]
    set power [expr {([lindex $groups 3] - $macro - [lindex $groups 23]) * 1e3}]
    puts [format "%-8s %.3f mW of standard cells, %.3f mW of macros, activity on %.1f%% of the pins" \
        $window $power [expr {$macro * 1e3}] [expr {100 * $share}]]
    return $power
}

set idle [cell_power idle]
set workload [cell_power workload]
set ratio [expr {100 * $idle / $workload}]
puts [format "idle standard-cell power is %.1f%% of full load" $ratio]
if {$ratio > 15.0} {
    puts [format "FAIL idle power %.1f%% of full load is above the specification's 15%%" $ratio]
    exit 1
}
puts "pass idle power"
