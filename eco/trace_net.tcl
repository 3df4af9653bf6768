# Trace of one net: its wire capacitance and worst load slew at SS, TT and FF, first from the placement estimate
# that repair_design buffers by, then from the extracted wires that sign-off reads, with its routed length per layer.
# TRACE_STAGE names the checkpoint and its extracted wires, TRACE_NET the net.
source eco/scenes.tcl
set stage $::env(TRACE_STAGE)
set net_name $::env(TRACE_NET)
read_checkpoint $stage
set ::clock_tree_built 1
wire_parasitics
estimate_parasitics -placement
read_constraints func
set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "no net $net_name in $stage" }
set driver [$net getFirstOutput]
set xs {}
set ys {}
foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
}
puts [format "net %s: driver %s (%s), %d pins, bounding box %.1f x %.1f um" $net_name [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [llength [$net getITerms]] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]]
report_wire_length -net $net_name -detailed_route -verbose

# The load pin with the largest slew at any corner, then its slew and the net's wire capacitance at each corner.
proc report_net_slews {title} {
    set worst 0.0
    global worst_pin
    set worst_pin ""
    foreach iterm [$::net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts "$title: worst load $worst_pin"
    foreach scene $::scenes {
        report_net -scene $scene -digits 2 $::net_name > $::report_dir/trace_net.rpt
        set handle [open $::report_dir/trace_net.rpt]
        set said [read $handle]
        close $handle
        if {![regexp {Wire capacitance: [\d.]+-([\d.]+)} $said -> wire]} {
            error "report_net gave no wire capacitance:\n$said"
        }
        utl::teeStringBegin
        report_slews -scenes $scene $worst_pin
        set said [utl::teeStringEnd]
        if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $said -> rise fall]} {
            error "report_slews gave no slews:\n$said"
        }
        puts [format "  %-7s wire capacitance %6.2f fF  load slew %6.1f ps" $scene $wire [expr {max($rise, $fall)}]]
    }
}

report_net_slews "placement estimate"
foreach scene $scenes {
    read_spef -corner $scene $flow_dir/$stage.spef
}
report_net_slews "extracted wires"

# Resistors of the net in the extracted wires, and their sum on the path from the driver to the worst load. SPEF names
# escape the hierarchy's dots and brackets.
proc spef_name {name} {
    return [string map {. \\. [ \\[ ] \\]} $name]
}
lassign [split $worst_pin /] load_inst load_pin
set wanted [dict create [spef_name $net_name] net [spef_name [[$driver getInst] getName]] driver [spef_name $load_inst] load]
set index [dict create]
set handle [open $flow_dir/$stage.spef]
set section map
set count 0
set total 0.0
set edges [dict create]
while {[gets $handle line] >= 0} {
    if {$section eq "map"} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> number name] && [dict exists $wanted $name]} {
            dict set index [dict get $wanted $name] $number
        }
        if {[regexp {^\*D_NET } $line]} {
            if {[dict size $index] != 3} { error "the name map of $flow_dir/$stage.spef lacks one of: [dict keys $wanted]" }
            set section find
        } else {
            continue
        }
    }
    if {$section eq "find"} {
        if {[regexp {^\*D_NET (\S+) } $line -> number] && $number eq [dict get $index net]} { set section net }
        continue
    }
    if {[string match {[*]END*} $line]} break
    if {[string match {[*]RES*} $line]} { set section res; continue }
    if {$section eq "res" && [regexp {^\d+ (\S+) (\S+) ([\d.eE+-]+)\s*$} $line -> from to value]} {
        incr count
        set total [expr {$total + $value}]
        dict lappend edges $from [list $to $value]
        dict lappend edges $to [list $from $value]
    }
}
close $handle
if {$count == 0} { error "no resistors of $net_name in $flow_dir/$stage.spef" }
# The wires of one net form a tree: walk it from the driver's pin and sum the resistance to the load's pin.
set start "[dict get $index driver]:[[$driver getMTerm] getName]"
set goal "[dict get $index load]:$load_pin"
set reached [dict create $start 0.0]
set queue [list $start]
while {[llength $queue] > 0} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
        lassign $edge next value
        if {![dict exists $reached $next]} {
            dict set reached $next [expr {[dict get $reached $node] + $value}]
            lappend queue $next
        }
    }
}
if {![dict exists $reached $goal]} { error "no path of resistors from $start to $goal in $net_name" }
puts [format "extracted resistors: %d, %.0f ohm in all, %.0f ohm from %s to %s" $count $total [dict get $reached $goal] \
    [[$driver getInst] getName]/[[$driver getMTerm] getName] $worst_pin]
lassign [$driver getAvgXY] found driver_x driver_y
lassign [[sta::sta_to_db_pin [get_pins $worst_pin]] getAvgXY] found load_x load_y
set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / 1000.0}]
# The estimate's resistance of signal wire, from the kit's wire values (kilohm per um)
set handle [open $kit_dir/setRC.tcl]
set values [read $handle]
close $handle
if {![regexp {set_wire_rc -signal -resistance (\S+)} $values -> resistance]} { error "no signal wire resistance in $kit_dir/setRC.tcl" }
puts [format "driver to worst load: %.1f um apart, %.0f ohm of straight wire at the estimate's %.1f ohm per um" $distance \
    [expr {$distance * $resistance * 1000.0}] [expr {$resistance * 1000.0}]]
