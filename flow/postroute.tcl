source flow/corners.tcl
set from [expr {[info exists ::env(POSTROUTE_FROM)] ? $::env(POSTROUTE_FROM) : "7_route"}]
set to [expr {[info exists ::env(POSTROUTE_TO)] ? $::env(POSTROUTE_TO) : "7_postroute"}]
read_checkpoint $from
set ::clock_tree_built 1

# Parasitics extracted from the routed design. Read before the constraints, as sign-off reads them, they let each
# port budget pick its reference register by its routed clock arrival, and the placement estimate beneath them gives
# the nets that the repair makes a wire (without it, a new net is timed by wire-load models, EST-0027).
proc read_routed_parasitics {} {
    foreach scene $::repair_corners {
        read_spef -corner $scene $::flow_dir/$::from.spef
    }
}
if {$parasitics_before_constraints} {
    wire_parasitics
    estimate_parasitics -placement
    read_routed_parasitics
    read_constraints func
} else {
    read_constraints func
    wire_parasitics
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
if {!$parasitics_before_constraints} {
    read_routed_parasitics
}
report_corners "routed"
puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

# pins of every net, by name, with the master, place and orientation of each pin's cell where places is set
proc net_pins {places} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$places} {
                append pin " [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
            }
            lappend pins $pin
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# pins and places of every net and cell before the repair
proc net_signatures {} {
    return [net_pins 1]
}
set nets_before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# pin names of every net, as extracted wires name them
proc net_pin_names {} {
    return [net_pins 0]
}
if {$estimate_changed_nets} {
    set pins_extracted [net_pin_names]
}

# With estimate_changed_nets set, a net whose pins differ from those of its extracted wires is timed on the placement
# estimate until its route. As read from the wires, such a net has no wire to a pin that it gained: in the derivative's
# round 1 on run 036's route, clkbuf_split_1, which the slew split hung on the routed net clknet_1_1_0_clk_regs, was
# timed with its input at its driver's output, 623.6 ps at its own output at SS against 667.1 ps after the round's
# route, and the balancing padded its subtree as early: a sink below it, seen at 679.7 ps, came out at 727.6 ps.
proc time_changed_nets_on_estimates {} {
    if {!$::estimate_changed_nets} {
        return
    }
    set count 0
    dict for {name pins} [net_pin_names] {
        if {[dict exists $::pins_extracted $name] && [dict get $::pins_extracted $name] eq $pins} continue
        est::estimate_parasitic_net [sta::find_net $name]
        incr count
    }
    # The estimate replaces the net's parasitics without telling the timer.
    sta::delays_invalid
    puts "nets timed on the placement estimate: $count"
}

# After a repair, only new and resized cells are legalized, clock buffers among them. The rest are locked, so that their
# wires stay valid.
proc legalize_new_cells {} {
    set locked {}
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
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
}

# The clock balancing of the rounds (flow/clock_balance.tcl) runs on the extracted wires. A subtree is shifted by a
# buffer beside its driver, so the extracted parasitics of the nets around it still hold. With estimate_changed_nets
# set, the nets that the splits and the balancing give new pins are timed on the placement estimate before each
# balancing round.
proc balance_estimate {} {
    time_changed_nets_on_estimates
}
# With balance_keeps_placement set, each balancing round legalizes only new and resized cells, as the repairs after it
# do. Otherwise it legalizes every cell: in the derivative's first build, rounds 1 and 2 moved 795 cells whose master
# had not changed, among them 63 flops and 32 dummy clock loads, so the nets on them were routed again, and clock
# leaves came back with twice their wire (18.2 against 34.2 fF on one) and up to 214.8 ps of slew at SS.
if {$balance_keeps_placement} {
    proc balance_legalize {} {
        legalize_new_cells
    }
}

# The router's guides are kept for the nets that the repairs leave alone.
global_route -start_incremental

# The clock tree is tuned on the extracted wires, except in a round that mends hold alone.
set hold_only [expr {[info exists ::env(POSTROUTE_HOLD_ONLY)] && $::env(POSTROUTE_HOLD_ONLY)}]
if {!$hold_only} {
    source flow/postroute_clock.tcl
    # The tuning edits the netlist in the database, after which repair_design stops on EST-0104 while the placement
    # estimate lies under the extracted wires. Both are read again, so the new clock nets get an estimate.
    if {$parasitics_before_constraints} {
        estimate_parasitics -placement
        read_routed_parasitics
    }
    time_changed_nets_on_estimates
}

# repair_design judges the command scene alone, which is the last one defined unless corners are named, so with
# repair_design_corners set it runs once with each named corner as that scene. Nets that case analysis holds constant
# are skipped, so scan_en is released while it runs, as at placement (its routed tree reached 474.7 ps at a clock
# gate's SE pin at SS in run 033). With split_loads set, the far loads of strong buffers are then split
# (flow/far_loads.tcl) at the same margin.
proc repair_design_at_corners {{split_loads 0}} {
    set command_scene [sta::cmd_scene]
    unset_case_analysis [get_ports scan_en]
    foreach corner $::repair_design_corners {
        sta::set_cmd_scene [sta::find_scene $corner]
        repair_design -slew_margin $::postroute_margin -cap_margin $::postroute_margin
    }
    if {$split_loads} {
        split_far_loads [expr {320.0 * (100 - $::postroute_margin) / 100.0}] $::repair_design_corners postroute_load_split_
    }
    set_case_analysis 0 [get_ports scan_en]
    sta::set_cmd_scene $command_scene
}

# Repairs on the extracted wires. Each round's route moves hold at the macro inputs by a few ps, so the round that
# mends hold alone keeps a wider margin.
if {$hold_only} {
    # With hold_round_electrical set, this round first mends slew and capacitance at every repair corner on the
    # wires of the round before, with the far loads of strong buffers split as in the ECO's electrical step, and
    # hold behind it: in run 033, which mended hold alone here, the route of the second round left 10 pins over
    # their slew limit at SS (worst 354.4 ps), and the ECO's electrical step on a copy of those wires left none.
    # Clock sinks are judged too: in run 033, round 2's clock tuning put a balancing buffer in front of a leaf whose
    # route then took its far sinks from 55 to 110 ps at SS (107 ps at TT, where sign-off allows 60), and no later
    # step looked at clock slew. Sinks over the rounds' 60 ps move to a buffer among them, as the ECO's TT round does.
    if {$hold_round_electrical} {
        source flow/far_loads.tcl
        split_slow_sinks 60.0 clkbuf_last_split_ clknet_last_split_
        # With hold_round_balance set, the tree is balanced once more on the second round's routed wires, which moved
        # it: in run 037's trial A, round 2's balancing saw the core clock's sinks between 627.6 and 707.0 ps at SS,
        # and its route left them 86.5 ps apart (the own skew check), against the 80 ps that the specification
        # allows. The early subtrees are pushed toward the late ones, and the repairs below work on the balanced tree.
        # The push moves the mean flop later, so the macro clock pins are brought to it again (flow/macro_clock.tcl):
        # in run 037's trial of this round without it, perm_data_way0 ended 10.5 ps ahead of the mean flop at SS.
        if {$hold_round_balance} {
            source flow/clock_balance.tcl
            # The balancing pushes early subtrees toward a target below the latency that all but the last 0.5% of
            # sinks meet, while the specification bounds the whole spread. On the second round's wires of run 038 those
            # last sinks reached 16 ps past that latency, one subtree was pushed, and the skew stayed at 87.9 ps at SS
            # after the route. So the core clock is pushed once more, toward the latest sink: 42 subtrees in the
            # trial of run 037 on the same wires, and 63.3 ps at SS after the route. A subtree that a push takes past
            # the target can lose its pad again in the next round, so the loop may end on its last round.
            set latest [tcl::mathfunc::max {*}[lmap corners [dict values [dict get [::clock_arrival::latencies] clk]] {
                expr {[dict get $corners slow] * 1e12}
            }]]
            set target [expr {$latest - $balance_window}]
            for {set round 1} {$round <= $balance_rounds} {incr round} {
                balance_estimate
                lassign [balance_clock clk push $target] target changes
                puts "clock balance: $changes subtrees shifted"
                if {!$changes} break
                balance_legalize
            }
            balance_estimate
            set sorted [lsort -real [lmap corners [dict values [dict get [::clock_arrival::latencies] clk]] {
                expr {[dict get $corners slow] * 1e12}
            }]]
            puts [format "clock balance: clk sinks from %.1f to %.1f ps" [lindex $sorted 0] [lindex $sorted end]]
            source flow/macro_clock.tcl
            report_corners "clock balanced"
        }
        # The split and the balancing edit the netlist in the database, so the estimate and the wires are read again,
        # as after the clock tuning (EST-0104 otherwise).
        if {$parasitics_before_constraints} {
            estimate_parasitics -placement
            read_routed_parasitics
        }
        time_changed_nets_on_estimates
        repair_design_at_corners 1
        report_corners "slew and capacitance repaired"
        puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
    }
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_round_margin
    set_dont_use [get_lib_cells $hold_cells]
} else {
    if {[llength $repair_design_corners]} {
        repair_design_at_corners
    } else {
        repair_design
    }
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
    repair_timing -hold -hold_margin 5
    set_dont_use [get_lib_cells $hold_cells]
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
}
report_corners "repaired"
puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

# Only new and resized cells are legalized, clock buffers among them (legalize_new_cells above).
legalize_new_cells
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
# The incremental route of the round that mends hold stopped once on GRT-0116 (run 019), so that round leaves the
# last overflow to the detailed router.
set overflow [expr {$hold_only ? {-congestion_iterations 100 -allow_congestion} : {}}]
global_route -end_incremental {*}$overflow -congestion_report_file $report_dir/${to}_congestion.rpt

# The detailed route runs in sessions of its own (flow/postroute_route.tcl), since a route that stops leaves
# wires that a second route in the same session cannot mend.
write_checkpoint ${to}_global
