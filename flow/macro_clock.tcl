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
