source flow/corners.tcl
read_checkpoint 5_place
read_constraints func
wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The macros' clock pins leave their nets while the tree is built, so that the builder makes no macro tree of its own for them.
set macro_clocks {}
foreach inst [macros] {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

# Clock tree in LVT, without non-default rules. With double spacing on its upper 500 nets, the global router stalled
# over the array, where M6 is the only horizontal layer, taking the rule off one net at a time.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -apply_ndr none

# nets at the ends of the buffer tree below a clock net
proc leaf_nets {net} {
    set leaves {}
    set buffered 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in [concat $::clock_buffers $::clock_root_buffer]} {
            set output [[$inst getFirstOutput] getNet]
            # dummy loads of the tree builder drive nothing
            if {$output ne "NULL"} {
                set buffered 1
                lappend leaves {*}[leaf_nets $output]
            }
        }
    }
    if {$buffered} {
        return $leaves
    }
    # only nets that clock flops, since gates and their feeds are early on purpose
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [list $net]
        }
    }
    return {}
}

# Each macro clock pin, a load of 25 fF, gets a strong buffer of its own beside it, fed from the parent of the nearest leaf of its gated clock.
# The buffer is then a sibling of that leaf's driver, so the macro is clocked with the flops around it.
set macro_buffer BUFx12f_ASAP7_75t_L
foreach {pin net} $macro_clocks {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach leaf [leaf_nets $net] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $leaf]
        }
    }
    set leaf_driver [[lindex $nearest 1] getFirstOutput]
    # where a gate drives the leaf itself, the buffer hangs on the leaf and the balancing below evens out its delay
    if {[[[$leaf_driver getInst] getMaster] getName] in $clock_buffers} {
        set parent [[[$leaf_driver getInst] findITerm A] getNet]
    } else {
        set parent [lindex $nearest 1]
    }
    set name [regsub -all {[.\[\]]} [[$pin getInst] getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clkbuf_macro_$name]
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set leaf [odb::dbNet_create $block clknet_macro_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    puts [format "%-48s beside %-40s %5.1f um" [[$pin getInst] getName] [[$leaf_driver getInst] getName] [microns [lindex $nearest 0]]]
}

# The tree builder leaves some leaf buffers up to 100 um from their sinks, mostly where a gated group lies beyond the
# macro array, and those leaves broke the 60 ps clock slew limit after routing. Such a buffer moves onto the sink nearest
# its sinks' centre, and its parent net takes the long wire.
set leaf_distance [dbu 15]
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {![llength $sinks] || [lsearch -exact -not [lmap inst $sinks {[$inst getMaster] isBlock}] 0] >= 0} continue
    if {[llength [lmap inst $sinks {expr {[[$inst getMaster] getName] in $clock_buffers ? $inst : [continue]}}]]} continue
    set x 0
    set y 0
    foreach inst $sinks {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) < $leaf_distance} continue
    set nearest [lindex [lsort -integer -index 0 [lmap inst $sinks {
        lassign [$inst getLocation] inst_x inst_y
        list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst_x $inst_y
    }]] 0]
    [$driver getInst] setLocation [lindex $nearest 1] [lindex $nearest 2]
    incr moved_leaves
}
puts "leaf buffers moved to their sinks: $moved_leaves"
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints func
source flow/clock_balance.tcl

# scan chains stitched again along the leaves, so that few scan hops cross clock skew
source flow/scan_chains.tcl
global_connect

# Timing repair at both corners. Setup keeps 50 ps at the slow corner for the kit update after freeze.
estimate_parasitics -placement
report_corners "clock tree"
set setup_margin 50
repair_timing -setup -setup_margin $setup_margin
report_corners "setup repaired"

# Hold at the macro inputs takes about two delay cells each. The kit's delay cells are among the banned sizes, so the
# two smaller RVT ones are freed for this repair alone. The larger ones cost setup on the paths that share a port.
set tree_hold_cells [get_lib_cells $cts_hold_cells]
unset_dont_use $tree_hold_cells
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
set_dont_use $tree_hold_cells
report_corners "hold repaired"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
report_corners "setup repaired again"

# legalization
global_connect
detailed_placement
check_placement
check_supplies

# reports
estimate_parasitics -placement
report_corners "clock tree timing"
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/6_cts_hold.rpt
report_design_area

write_checkpoint 6_cts
