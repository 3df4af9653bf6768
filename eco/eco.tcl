source flow/corners.tcl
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

foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/eco_replaced_$scene.spef
}
set replaced_timing [timing "banned cells replaced, updated capacitance"]

# repairs at both corners, rerouting only the nets they touch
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

# The database still holds the guides of the first route. Nets that keep their wires lose theirs, so that
# the router works on the nets of the ECO alone, and they are set aside for a net that must be routed again.
set kept_guides [dict create]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
}
global_connect
check_supplies
write_checkpoint eco_global_route

# An ECO route can stop on a pin without access point (DRT-1231), on a net that it did not touch but
# ripped up. That net gets its guides back and loses its wires, and the route is run again.
set route_iterations 40
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
    set said [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $said]
    if {$attempt == 3 || ![llength $pins]} {
        error $message
    }
    foreach {match pin} $pins {
        set net [[$block findITerm $pin] getNet]
        puts "routing [$net getName] afresh after DRT-1231 at $pin"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $kept_guides [$net getName]]} {
            foreach guide [dict get $kept_guides [$net getName]] {
                lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
                set box [odb::Rect]
                $box init $x0 $y0 $x1 $y1
                set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
                $restored setIsJumper $jumper
                $restored setIsConnectedToTerm $terminal
            }
            dict unset kept_guides [$net getName]
        }
        incr rerouted
    }
}
set handle [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "routed: $violations violations"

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
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $flow_dir/8_final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach scene {slow fast} {
    write_spef $flow_dir/8_final_$scene.spef
    read_spef -corner $scene $flow_dir/8_final_$scene.spef
}
set final_timing [timing "ECO, updated kit"]
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_hold_$scene.rpt
}

# run record
puts "ECO record"
foreach file {eco_replaced.txt frozen_timing.txt} {
    set handle [open $flow_dir/$file]
    puts -nonewline [read $handle]
    close $handle
}
puts "  cells added $added, removed $removed, resized $resized, moved $moved"
puts "  nets rerouted: $rerouted"
puts -nonewline $replaced_timing
puts -nonewline $final_timing
