# The ECO's electrical step: after the last hold round, on its extracted wires, with the three corners loaded as
# sign-off reads them (each corner's Liberty, the extracted wires, then the constraints of mode func), repair_design
# mends signal slew, capacitance and fanout at every corner to the margins derived in doc/eco.rst. The hold rounds load
# one corner each and mend hold alone, so before this step nothing after them read slew at SS: run 028's sign-off
# failed on one scan hop at 328.7 ps at SS, 23.1 ps more than the same wire read after the replacement, since a net
# whose wire changed beside it in the second TT round raised its wire capacitance by 1.5 fF (run 029 record).
source eco/scenes.tcl
source eco/eco_legalize.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# Margins in percent of each pin's limit (doc/eco.rst, "Electrical step").
set slew_margin 10
set cap_margin 10

read_checkpoint $from
set block [ord::get_db_block]
set ::clock_tree_built 1
wire_parasitics
# Nets that the repair changes are estimated from their placement, by the flow's scaled wire values; every other net
# keeps its extracted wires, read after the estimate. Without an estimate the resizer times a new net by wire-load
# models (EST-0027), which in this kit give it no wire at all.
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
# repair_design judges the command scene alone, so it runs once with each corner as that scene.
foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
sta::set_cmd_scene [sta::find_scene slow]

# repair_design finds a buffer's net over the margin but leaves it when the slow pins are the far loads of a strong
# buffer (in a trial on run 028's wires: a BUFx16f with 85 loads and 304.7 ps at FF on its far pins). Those loads move
# to a new buffer of the same master among them, fed from the same input net, by the procedure that splits a clock leaf,
# so every path keeps its depth. The new cells are eco_load_split_N on nets net_eco_load_split_N.
source flow/clock_split.tcl
proc pins_over {target} {
    set over [dict create]
    set_max_transition $target [current_design]
    foreach scene $::scenes {
        report_check_types -scenes $scene -max_slew -violators -digits 1 > $::report_dir/electrical_over.rpt
        set handle [open $::report_dir/electrical_over.rpt]
        set lines [split [read $handle] \n]
        close $handle
        foreach line $lines {
            if {[regexp {^(max slew|Pin\s+Limit.*|-+|\s*)$} $line]} continue
            if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin slew]} {
                error "unread line of report_check_types: $line"
            }
            if {![dict exists $over $pin] || [dict get $over $pin] < $slew} {
                dict set over $pin $slew
            }
        }
    }
    set_max_transition 320.0 [current_design]
    return $over
}
set target [expr {320.0 * (100 - $slew_margin) / 100.0}]
set far_loads [dict create]
dict for {name slew} [pins_over $target] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        puts "load split: $name at [format %.1f $slew] ps is a driver, left"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "load split: $name at [format %.1f $slew] ps has no buffer as its driver, left"
        continue
    }
    dict lappend far_loads [[$driver getInst] getName] $iterm
}
set split [last_split_index eco_load_split_]
dict for {name loads} $far_loads {
    incr split
    set inst [$block findInst $name]
    puts "load split: [llength $loads] loads of [[[$inst findITerm Y] getNet] getName] ([[$inst getMaster] getName], [llength [[[$inst findITerm Y] getNet] getITerms]] pins) moved to eco_load_split_$split"
    split_clock_leaf $inst $loads eco_load_split_$split net_eco_load_split_$split
    [$block findNet net_eco_load_split_$split] setSigType SIGNAL
}
report_electrical "slew and capacitance repaired (changed nets estimated from placement)"

# A buffered net is faster than the slow wire that it replaces, so hold can be lost behind it: in a trial on run 028's
# wires, a repeater on the wire from walker.fill_tlb_data[41] took hold at a macro data input to -28.7 ps at FF. Hold
# is mended here with the three corners loaded, which read the same worst hold as sign-off before the repair (+11.7,
# +14.0 and +7.6 ps at SS, TT and FF), since the extracted wires are read before the constraints.
repair_timing -hold -hold_margin 10
report_electrical "hold repaired"

# Only new and resized cells move, and every net whose pins changed or moved is routed again.
eco_legalize
eco_unroute
global_route -end_incremental -congestion_iterations 100 -allow_congestion -congestion_report_file $report_dir/${to}_congestion.rpt
write_checkpoint ${to}_global
