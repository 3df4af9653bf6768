source flow/corners.tcl
read_checkpoint 7_route
set ::clock_tree_built 1
read_constraints func
wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# parasitics extracted from the routed design
foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/7_route.spef
}
report_corners "routed"
puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

# pins and places of every net and cell before the repair
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set nets_before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repairs on the extracted wires, with the router's guides kept for the nets they leave alone
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
report_corners "repaired"
puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

# Only new and resized cells are legalized. The rest are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
check_supplies

# Every net whose pins changed or moved loses its wires and is routed again.
set rerouted 0
dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $report_dir/7_congestion_postroute.rpt

# A pin can be left without an access point by the wires around it (DRT-1231). The nets on its cell then lose their
# wires too, and the route runs again.
set route_attempts 4
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/7_postroute_drc.rpt -droute_end_iter 20 -verbose 1} message]
    set said [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $said]
    if {$attempt == $route_attempts || ![llength $pins]} {
        error $message
    }
    foreach {line pin} $pins {
        set inst [$block findInst [string map [list "\\" ""] [file dirname $pin]]]
        if {$inst eq "NULL"} {
            error "the router names pin $pin, whose cell is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "route attempt $attempt: wires of [$net getName] removed at [$inst getName]"
            }
        }
    }
}
set handle [open $report_dir/7_postroute_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "routed: $violations violations"

write_checkpoint 7_postroute
