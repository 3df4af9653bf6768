source flow/setup.tcl

# One scene for each repair corner: slow from the SS views that setup.tcl reads, the others from their own views,
# read once the SS ones are linked, so the netlist keeps the SS cells.
set scene_libraries(slow) [lmap library [get_libs *] {get_name $library}]
foreach corner [lrange $repair_corners 1 end] {
    set known [lmap library [get_libs *] {get_name $library}]
    foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_[dict get {typical TT fast FF} $corner]_*.lib]] {
        read_liberty $liberty
    }
    set scene_libraries($corner) {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name ni $known || [string match fakeram* $name]} {
            lappend scene_libraries($corner) $name
        }
    }
}
foreach corner $repair_corners {
    define_scene $corner -liberty $scene_libraries($corner)
}

proc report_corners {title} {
    puts "$title"
    foreach scene $::repair_corners {
        set found [sta::find_scene $scene]
        puts [format "  %-4s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $scene \
            [expr {[sta::worst_slack_scene $found max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
            [expr {[sta::worst_slack_scene $found min] * 1e12}]]
    }
}
