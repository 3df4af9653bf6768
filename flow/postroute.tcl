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

# The router's guides are kept for the nets that the repairs leave alone.
global_route -start_incremental

# Clock buffers whose sinks see more than 60 ps at SS, above the limit that sign-off holds at TT, take the next size.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_limit 60
proc slow_clock_drivers {} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_slew_limit} {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    return [dict values $drivers]
}
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach inst [slow_clock_drivers] {
        set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
            incr changed
        } else {
            puts "clock slew: [$inst getName] ([[$inst getMaster] getName]) has no larger size"
        }
    }
    incr upsized $changed
    if {!$changed} break
}
puts "clock buffers upsized: $upsized"

# Where the largest buffer is still too slow, its slow sinks move to a buffer of their own among them, fed from the
# same parent net, so that they stay at the latency of their old leaf.
set split 0
foreach inst [slow_clock_drivers] {
    if {[[$inst getMaster] getName] ne [lindex $clock_sizes end]} continue
    set leaf [[$inst findITerm Y] getNet]
    set slow {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $clock_slew_limit} {
            lappend slow $iterm
        }
    }
    set x 0
    set y 0
    foreach iterm $slow {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $slow]}]
    set y [expr {$y / [llength $slow]}]
    set nearest [lindex [lsort -integer -index 0 [lmap iterm $slow {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_x $sink_y
    }]] 0]
    incr split
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_split_$split]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $slow {
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock slew: [llength $slow] sinks of [$leaf getName] moved to clkbuf_split_$split"
}

# The tree is balanced on the extracted wires. A subtree is shifted by a buffer beside its driver, so the extracted
# parasitics of the nets around it still hold.
proc balance_estimate {} {}
source flow/clock_balance.tcl
report_corners "clock tuned"

# repairs on the extracted wires
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
report_corners "repaired"
puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

# Only new and resized cells are legalized, clock buffers among them. The rest are locked, so that their wires stay valid.
set locked {}
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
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
