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

# The tree is balanced on the extracted wires (balance_estimate and balance_legalize in flow/postroute.tcl).
source flow/clock_balance.tcl
report_corners "clock tuned"

# The macro clock pins are then brought to the mean flop (flow/macro_clock.tcl).
source flow/macro_clock.tcl
