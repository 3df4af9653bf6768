source flow/setup.tcl
set corner $::env(CORNER)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# One corner alone. The port budgets then count from the register nearest that corner's mean clock arrival, as
# sign-off takes it. With the slow and fast corners in one session the register is chosen for both, and the ports
# read up to 15 ps more hold at FF than sign-off gives them (run 022).
set known [lmap library [get_libs *] {get_name $library}]
set views [dict get {typical TT fast FF} $corner]
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${views}_*.lib]] {
    read_liberty $liberty
}
set libraries {}
foreach library [get_libs *] {
    if {[get_name $library] ni $known || [string match fakeram* [get_name $library]]} {
        lappend libraries [get_name $library]
    }
}
define_scene $corner -liberty $libraries

read_checkpoint $from
set ::clock_tree_built 1
read_constraints func
wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef -corner $corner $flow_dir/$from.spef
set block [ord::get_db_block]

proc report_scene {title} {
    set scene [sta::find_scene $::corner]
    puts [format "%s\n  %-7s setup %7.1f ps  hold %7.1f ps\n  slew and capacitance violations: %d %d" $title $::corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_scene "routed"

set masters_before [dict create]
set pins_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
global_route -start_incremental

# The raised capacitance takes a few clock sinks over the 60 ps that sign-off allows at TT. Their leaf buffers take
# the next size, which changes the clock tree by those cells alone.
if {$corner eq "typical"} {
    set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set upsized {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= 57.0} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set inst [$driver getInst]
        set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $clock_sizes] - 1 || [$inst getName] in $upsized} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        lappend upsized [$inst getName]
        puts "clock slew: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps, [$inst getName] takes [[$inst getMaster] getName]"
    }
}

repair_timing -hold -hold_margin 10
report_scene "repaired"

# Only new and resized cells move, and every net whose pins changed or moved is routed again.
set locked {}
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $masters_before $name] && [lindex [dict get $masters_before $name] 0] eq [[$inst getMaster] getName]} {
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {$status eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}
check_placement
global_connect
check_supplies

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    set moved 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]]} {
            set moved 1
        }
    }
    if {!$moved && [dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq $pins} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets rerouted: $rerouted"
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/${to}_congestion.rpt
write_checkpoint ${to}_global
