source flow/setup.tcl

# Two scenes for repair: slow from the SS views that setup.tcl reads, fast from the FF views.
# The FF views are read once the SS ones are linked, so the netlist keeps the SS cells.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_FF_*.lib]] {
    read_liberty $liberty
}
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries || [string match fakeram* $name]} {
        lappend fast_libraries $name
    }
}
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

proc report_corners {title} {
    puts "$title"
    foreach scene {slow fast} {
        set found [sta::find_scene $scene]
        puts [format "  %-4s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $scene \
            [expr {[sta::worst_slack_scene $found max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
            [expr {[sta::worst_slack_scene $found min] * 1e12}]]
    }
}
