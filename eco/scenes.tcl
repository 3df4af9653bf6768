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

# Worst slew, capacitance and fanout, and worst setup and hold, at each corner, and the pins over 100%, 95% and 90% of
# the 320 ps slew limit at any corner. The ECO's electrical step and its finish report them.
proc report_electrical {title} {
    puts $title
    foreach scene $::scenes {
        set found [sta::find_scene $scene]
        puts [format "  %-7s setup %7.1f ps  hold %7.1f ps" $scene \
            [expr {[sta::worst_slack_scene $found max] * 1e12}] [expr {[sta::worst_slack_scene $found min] * 1e12}]]
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -digits 1 > $::report_dir/electrical.rpt
        set handle [open $::report_dir/electrical.rpt]
        set said [read $handle]
        close $handle
        foreach {check} {slew capacitance fanout} {
            if {[regexp "max $check\\s*\\n\\s*\\nPin\[^\\n\]*\\n-+\\n(\[^\\n\]+)" $said -> line]} {
                puts "    worst $check: [string trim $line]"
            } elseif {[regexp "max $check" $said]} {
                error "report_check_types gave a max $check section that was not read:\n$said"
            } else {
                puts "    worst $check: no limit on any pin"
            }
        }
    }
    puts "  pins over their slew or capacitance limit: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
    foreach scale {1.0 0.95 0.9} {
        set_max_transition [expr {320.0 * $scale}] [current_design]
        puts "  pins over [format %.0f [expr {320.0 * $scale}]] ps of slew at any corner: [sta::max_slew_violation_count]"
    }
    # Every Liberty limit of the kit and the macros is 320 ps or less, so this restores the limits that it lowered.
    set_max_transition 320.0 [current_design]
}
