source eco/scenes.tcl
read_checkpoint eco_replaced
set block [ord::get_db_block]

proc connections {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

proc read_list {file} {
    set handle [open $::flow_dir/$file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# cells and connections with the banned cells replaced, fill aside
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set start_nets [$net getName] [connections $net]
    }
}
set rewired [lmap name [read_list eco_rewired_nets.txt] {$block findNet $name}]
set widened [read_list eco_widened_cells.txt]

# timing on the updated capacitance
set ::clock_tree_built 1
read_constraints func
wire_parasitics
set_dont_use $dont_use_cells

proc timing {title} {
    utl::teeStringBegin
    report_corners $title
    puts "  slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
    return [utl::teeStringEnd]
}

read_scene_parasitics $flow_dir/eco_replaced
set replaced_timing [timing "banned cells replaced, updated capacitance"]

# repairs at the three corners, rerouting only the nets they touch
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && $name ni $widened && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# the record of the edits, and the nets that they touched
set added 0
set resized 0
set moved 0
set touched $rewired
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        lappend touched {*}[lmap iterm [$inst getITerms] {$iterm getNet}]
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        set changed 1
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        set changed 1
    }
    if {$changed} {
        lappend touched {*}[lmap iterm [$inst getITerms] {$iterm getNet}]
    }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [connections $net]} {
        lappend touched $net
    }
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect
check_supplies

# The detailed route runs in sessions of its own (flow/postroute_route.tcl), since a route that stops on a pin
# without access point leaves wires that a second route in the same session cannot mend.
write_checkpoint eco_route_global
set handle [open $flow_dir/eco_edits.txt w]
puts $handle "  cells added $added, removed $removed, resized $resized, moved $moved"
puts $handle "  nets rerouted: $rerouted"
puts -nonewline $handle $replaced_timing
close $handle
