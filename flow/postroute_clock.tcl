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
source flow/clock_split.tcl
set split [last_split_index clkbuf_split_]
foreach inst [slow_clock_drivers] {
    if {[[$inst getMaster] getName] ne [lindex $clock_sizes end]} continue
    set leaf [[$inst findITerm Y] getNet]
    set slow {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $clock_slew_limit} {
            lappend slow $iterm
        }
    }
    incr split
    split_clock_leaf $inst $slow clkbuf_split_$split clknet_split_$split
}

# The tree is balanced on the extracted wires. A subtree is shifted by a buffer beside its driver, so the extracted
# parasitics of the nets around it still hold. With estimate_changed_nets set, the nets that the splits and the
# balancing give new pins are timed on the placement estimate before each balancing round (flow/postroute.tcl).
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
source flow/clock_balance.tcl
report_corners "clock tuned"

# A macro clock pin is the only load of a strong buffer, so it is clocked ahead of the flop leaves beside it (13.3 ps
# at SS in run 019, against the 10 ps that the specification allows). The buffer of an early macro takes a smaller
# size, or drives it through a second stage where the smallest is not late enough, until the pin is within 4 ps of
# the mean flop.
set macro_sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set macro_lead_limit 4.0
set macro_slew_limit 45.0
proc macro_leads {} {
    time_changed_nets_on_estimates
    set flops {}
    set macros {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set arrival [expr {[dict get $corners slow] * 1e12}]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict set macros [sta::get_full_name $pin] $arrival
        } else {
            lappend flops $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    return [dict map {pin arrival} $macros {expr {$mean - $arrival}}]
}
set padded {}
for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    dict for {pin lead} [macro_leads] {
        if {$lead <= $macro_lead_limit} continue
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        set driver [[$net getFirstOutput] getInst]
        set size [lsearch -exact $macro_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $macro_sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $macro_sizes [expr {$size + 1}]]]
            if {[get_property [get_pins $pin] slew_max] <= $macro_slew_limit} {
                puts [format "macro clock: %s %.1f ps early, %s takes %s" $pin $lead [$driver getName] [[$driver getMaster] getName]]
                incr changed
                continue
            }
        }
        if {$pin ni $padded} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $macro_sizes 0]]
            pad_subtree $net
            lappend padded $pin
            puts [format "macro clock: %s %.1f ps early, %s drives it through a second stage" $pin $lead [$driver getName]]
            incr changed
        }
    }
    if {!$changed} break
}
dict for {pin lead} [macro_leads] {
    puts [format "macro clock: %s %.1f ps ahead of the mean flop" $pin $lead]
}
