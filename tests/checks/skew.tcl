source tests/checks/corner_timing.tcl

# Skew belongs to the tree after routing, so a database whose clock is not routed is refused.
set root [[$block findBTerm clk] getNet]
if {[$root getWire] eq "NULL"} {
    error "$::env(CHECK_DB) has no routed clock"
}
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# The figure is the tree's own, so the on-chip variation derates of the constraints are left out.
unset_timing_derate

# clock arrival at every core-domain sink
set flops {}
set macros {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "[get_full_name $pin] has no clock arrival"
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend macros [list $arrival [get_full_name $pin]]
    } else {
        lappend flops [list $arrival [get_full_name $pin]]
    }
}
if {![llength $flops] || ![llength $macros]} {
    error "clk reaches [llength $flops] flops and [llength $macros] macros"
}

set sinks [lsort -real -index 0 [concat $flops $macros]]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
set flop_mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
lassign [lindex [lsort -real -index 0 $macros] 0] macro_earliest macro_pin
set macro_lead [expr {$flop_mean - $macro_earliest}]

puts [format "%s corner: %d flops and %d macro clock pins, arrival %.1f to %.1f ps, skew %.1f ps" \
    $corner [llength $flops] [llength $macros] $earliest $latest $skew]
puts [format "  earliest %s, latest %s" $earliest_pin $latest_pin]
puts [format "  flop mean %.1f ps, earliest macro clock pin %s at %.1f ps, %.1f ps early" \
    $flop_mean $macro_pin $macro_earliest $macro_lead]

# limits of the specification
set failed 0
if {$skew > 80.0} {
    puts [format "FAIL skew %.1f ps at the %s corner is above 80 ps" $skew $corner]
    set failed 1
}
if {$macro_lead > 10.0} {
    puts [format "FAIL macro clock pin %s is %.1f ps ahead of the mean flop at the %s corner, more than 10 ps" $macro_pin $macro_lead $corner]
    set failed 1
}
if {!$failed} {
    puts "pass skew at the $corner corner"
}
exit $failed
