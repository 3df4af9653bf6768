source flow/setup.tcl

# Repair sees the three corners: the SS views that setup.tcl reads, then the TT and FF views, read once those are
# linked. The macros have one view, which every corner shares. Mode shift is left to sign-off, since OpenSTA crashes
# (signal 11 in enqueueRefPinInputDelays) with both modes' port delays on reference pins in one session.
set scene_libraries(slow) [lmap library [get_libs *] {get_name $library}]
set macro_libraries [lmap library [get_libs fakeram*] {get_name $library}]
foreach corner {typical fast} views {TT FF} {
    set known [lmap library [get_libs *] {get_name $library}]
    foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${views}_*.lib]] {
        read_liberty $liberty
    }
    set scene_libraries($corner) $macro_libraries
    foreach library [get_libs *] {
        if {[get_name $library] ni $known} {
            lappend scene_libraries($corner) [get_name $library]
        }
    }
}
set scenes {slow typical fast}
foreach scene $scenes {
    define_scene $scene -liberty $scene_libraries($scene)
}

# ASAP7 has one set of extraction rules, so the typical corner reads the slow corner's file.
proc read_scene_parasitics {prefix} {
    foreach scene $::scenes {
        read_spef -corner $scene ${prefix}_[expr {$scene eq "fast" ? "fast" : "slow"}].spef
    }
}

proc report_corners {title} {
    puts "$title"
    foreach scene $::scenes {
        set found [sta::find_scene $scene]
        puts [format "  %-7s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $scene \
            [expr {[sta::worst_slack_scene $found max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}] \
            [expr {[sta::worst_slack_scene $found min] * 1e12}]]
    }
}
