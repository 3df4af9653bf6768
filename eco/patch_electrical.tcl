# The ECO's electrical step (eco/eco_electrical.tcl) on the extracted wires of the patch's route, with one difference:
# a functional ECO keeps the placement of its start, so no start cell may move. Start cells are locked in place through the
# legalization, resized or not, and a resized one that no longer fits between its neighbours gets its old master back.
# dont_touch would keep them from resizing, but it also stops the resizer from buffering in front of their pins
# (RSZ-3006 on the patch net into walker.sweep_mark).
source eco/scenes.tcl
source eco/eco_legalize.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set prefix $::env(PATCH_PREFIX)

# margins in percent of each pin's limit, as the ECO's (doc/eco.rst)
set slew_margin 10
set cap_margin 10
set hold_margin 10
set setup_margin 20

proc start_cell {name} {
    return [expr {[dict exists $::eco_masters_before $name] && ![string match ${::prefix}_* $name]}]
}

proc keep_start_cells {} {
    set block [ord::get_db_block]
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[start_cell $name] && [lindex [dict get $::eco_masters_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        }
    }
    # A start cell of any placement status, clock buffers and taps among them, is a neighbour that cannot move.
    set reverted 0
    foreach inst $resized {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other eq $inst || ![start_cell [$other getName]]} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax] || \
                [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $::eco_masters_before [$inst getName]] 0]]
            incr reverted
            break
        }
    }
    puts "start cells resized: [llength $resized], given their old master back for want of room: $reverted"

    set locked {}
    foreach inst [$block getInsts] {
        if {[start_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters_before $name]} {
            incr added
        } elseif {[start_cell $name] && [lindex [dict get $::eco_masters_before $name] 1] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "legalized: $added cells added; start cells moved: $moved"
    if {$moved} {
        error "$moved start cells moved"
    }
}

read_checkpoint $from
set block [ord::get_db_block]
set ::clock_tree_built 1
wire_parasitics
estimate_parasitics -placement
foreach scene $scenes {
    read_spef -corner $scene $flow_dir/$from.spef
}
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

report_electrical "extracted"

eco_snapshot
global_route -start_incremental
foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
sta::set_cmd_scene [sta::find_scene slow]
source flow/far_loads.tcl
split_far_loads [expr {320.0 * (100 - $slew_margin) / 100.0}] $scenes ${prefix}_load_split_
report_electrical "slew and capacitance repaired (changed nets estimated from placement)"

# The patch's cells take the sizes of the target's synthesis, placed where their nets meet, and after its route r1's
# way clears missed setup at SS by 9.0 ps behind a patch inverter with 19 fF of wire (run 043). Setup is repaired here,
# which the ECO's step does not need, with a margin for the route that follows.
repair_timing -setup -setup_margin $setup_margin
report_electrical "setup repaired"

repair_timing -hold -hold_margin $hold_margin
report_electrical "hold repaired"

keep_start_cells
eco_unroute
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/${to}_congestion.rpt
write_checkpoint ${to}_global
