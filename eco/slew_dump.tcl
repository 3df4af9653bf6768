# Slew of every pin over a floor at SS, TT and FF, on one stage's database and extracted wires, loaded as sign-off
# reads them (each corner's Liberty, the extracted wires, then the constraints of mode func). Each line of
# DUMP_OUT reads: scene, pin, net, slew in ps. DUMP_STAGE names the checkpoint, DUMP_SPEF the wires, read for every
# corner (a file name with CORNER in it reads the slow file for SS and TT and the fast file for FF), DUMP_FLOOR the
# floor in ps. eco/slew_shift.py compares two dumps.
source eco/scenes.tcl
read_checkpoint $::env(DUMP_STAGE)
set ::clock_tree_built 1
wire_parasitics
foreach scene $scenes {
    read_spef -corner $scene [string map [list CORNER [expr {$scene eq "fast" ? "fast" : "slow"}]] $::env(DUMP_SPEF)]
}
read_constraints func
set floor $::env(DUMP_FLOOR)
set out [open $::env(DUMP_OUT) w]
set_max_transition $floor [current_design]
foreach scene $scenes {
    report_check_types -scenes $scene -max_slew -violators -digits 1 > $report_dir/slew_dump.rpt
    set handle [open $report_dir/slew_dump.rpt]
    set lines [split [read $handle] \n]
    close $handle
    set count 0
    foreach line $lines {
        if {[regexp {^(max slew|Pin\s+Limit.*|-+|\s*)$} $line]} continue
        if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)$} $line -> name slew]} {
            error "unread line of report_check_types: $line"
        }
        set pin [get_pins $name]
        set net [get_full_name [get_nets -of_objects $pin]]
        puts $out "$scene $name $net $slew"
        incr count
    }
    puts "$scene: $count pins over $floor ps"
}
close $out
