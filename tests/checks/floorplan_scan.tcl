source flow/setup.tcl
read_checkpoint 5_place
read_constraints func

if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name faults} {
    if {[llength $faults]} {
        puts "FAIL $name"
        foreach fault [lrange $faults 0 9] {
            puts "     $fault"
        }
        if {[llength $faults] > 10} {
            puts "     and [expr {[llength $faults] - 10}] more"
        }
        incr ::failed
    } else {
        puts "pass $name"
        incr ::passed
    }
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc pin_side {pin} {
    lassign [box_microns [[ord::get_db_block] getDieArea]] die_left die_bottom die_right die_top
    lassign [box_microns [$pin getBBox]] left bottom right top
    return [expr {$bottom <= $die_bottom ? "south" : $top >= $die_top ? "north" : $left <= $die_left ? "west" : $right >= $die_right ? "east" : "inside"}]
}

# outline and utilization
set handle [open $report_dir/synth_stat.txt]
set statistics [read $handle]
close $handle
if {![regexp {Chip area for module '\\[^']+': ([0-9.]+)} $statistics -> synthesized_area]} {
    error "no chip area in $report_dir/synth_stat.txt"
}
lassign [instance_areas] cell_area macro_area
lassign [box_microns $core] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set starting [expr {$synthesized_area / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, starting utilization %.1f%%, placed %.1f%%" $core_width $core_height [expr {100 * $starting}] [expr {100 * $placed}]]
set faults {}
if {abs($starting - $target_utilization) > 0.01} {
    lappend faults [format "starting utilization %.1f%% is not %.0f%%" [expr {100 * $starting}] [expr {100 * $target_utilization}]]
}
lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts [format "die %.2f x %.2f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
if {abs($die_width / $die_height / $aspect_ratio - 1) > 1e-4} {
    lappend faults [format "die ratio %.4f is not 4:3" [expr {$die_width / $die_height}]]
}
lassign $frozen_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 1e-3 || abs($core_height - $frozen_height) > 1e-3} {
    lappend faults [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
}
if {$placed > $placed_utilization_limit} {
    lappend faults [format "placed utilization %.1f%% is above %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]
}
verdict utilization $faults

# macro keep-outs
set faults {}
set halo [dbu $macro_halo]
set keepouts [lmap inst [macros] {
    set box [$inst getBBox]
    list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend faults "[$inst getName] lies within the keep-out of $name"
        }
    }
}
verdict keep-outs $faults

# macro orientation and places
set faults {}
foreach {pattern orientation} {
    *tlb_*_way0* MY *tlb_*_way1* R0 *tlb_*_way2* MY *tlb_*_way3* R0
    *perm_*_way0* MY *perm_*_way1* R0 *walk_*_way0* MY *walk_*_way1* R0 *realm_context* MY
} {
    foreach inst [macros] {
        if {[string match $pattern [$inst getName]] && [$inst getOrient] ne $orientation} {
            lappend faults "[$inst getName] is [$inst getOrient], not $orientation"
        }
    }
}

# signal pin spans along each edge, as placed
set pin_spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set side [pin_side $pin]
        lassign [box_microns [$pin getBBox]] left bottom right top
        if {$side in {west east}} {
            set span [list $bottom $top]
        } else {
            set span [list $left $right]
        }
        if {[dict exists $pin_spans $side]} {
            lassign [dict get $pin_spans $side] low high
            set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
        }
        dict set pin_spans $side $span
    }
}

foreach inst [macros] {
    lassign [box_microns [$inst getBBox]] left bottom right top
    set name [$inst getName]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? $right : $left}]
    foreach other [macros] {
        if {$other eq $inst} continue
        lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
        if {$other_bottom >= $top || $other_top <= $bottom} continue
        set gap [expr {[$inst getOrient] eq "MY" ? $other_left - $pin_edge : $pin_edge - $other_right}]
        if {$gap >= 0 && $gap < $array_channel - 0.5} {
            lappend faults [format "%s faces %s across %.2f um" $name [$other getName] $gap]
        }
    }
    set distances [dict create north [expr {$core_top - $top}] south [expr {$bottom - $core_bottom}] west [expr {$left - $core_left}] east [expr {$core_right - $right}]]
    foreach {pattern edge} $macros_against_edges {
        if {[string match $pattern $name] && [dict get $distances $edge] > 0.27} {
            lappend faults [format "%s stands %.2f um off the %s edge" $name [dict get $distances $edge] $edge]
        }
    }
    foreach {pattern edge} $macros_clear_of_pins {
        if {![string match $pattern $name]} continue
        if {![dict exists $pin_spans $edge]} {
            lappend faults "$name has no $edge pins to keep clear of"
            continue
        }
        lassign [dict get $pin_spans $edge] low high
        if {$edge in {west east}} {
            set from [expr {$bottom - $macro_halo}]
            set to [expr {$top + $macro_halo}]
        } else {
            set from [expr {$left - $macro_halo}]
            set to [expr {$right + $macro_halo}]
        }
        if {$from < $high && $to > $low} {
            lappend faults [format "%s and its halo span %.2f to %.2f um, into the %s pins at %.2f to %.2f um" $name $from $to $edge $low $high]
        }
    }
    if {[string match *_tag_way* $name] && ![string match *walk* $name] && abs($bottom - $core_bottom - $array_south) > 2.16} {
        lappend faults [format "%s stands %.2f um above the south edge" $name [expr {$bottom - $core_bottom}]]
    }
}
set macro_names [lmap inst [macros] {$inst getName}]
foreach {pattern edge} [concat $macros_against_edges $macros_clear_of_pins] {
    if {![llength [lsearch -all $macro_names $pattern]]} {
        lappend faults "no macro matches the place rule $pattern $edge"
    }
}
verdict macros $faults

# pin sides and order
set faults {}
set handle [open $pin_order_file]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    set names [lassign $line edge anchor]
    set previous -inf
    foreach name $names {
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] ne $name && ![regexp "^[regsub -all {[][]} $name {\\&}]\\\[\\d+\\\]$" [$bterm getName]]} continue
            set pins [$bterm getBPins]
            if {![llength $pins]} {
                lappend faults "[$bterm getName] has no pin"
                continue
            }
            set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
            set side [pin_side [lindex $pins 0]]
            if {$side ne $edge} {
                lappend faults "[$bterm getName] is on the $side edge, not $edge"
            }
            if {[$layer getRoutingLevel] > 7} {
                lappend faults "[$bterm getName] is on [$layer getName]"
            }
        }
        set positions [lmap bterm [ports_named $name] {
            lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] left bottom right top
            expr {$edge in {south north} ? $left : $bottom}
        }]
        foreach position $positions {
            if {$position < $previous} {
                lappend faults "$name is out of order on the $edge edge"
                break
            }
            set previous $position
        }
    }
}
verdict pins $faults

# routing layers
set faults {}
set top_layer [$block getMaxRoutingLayer]
if {$max_routing_layer ne "M7"} {
    lappend faults "the flow routes signals up to $max_routing_layer"
}
if {$top_layer != 7} {
    lappend faults "the database routes signals up to layer $top_layer"
}
if {$supply_pin_layer ne "M9"} {
    lappend faults "the supply pins are on $supply_pin_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend faults "[$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
verdict layers $faults

# threshold flavours
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr counts $flavour
    }
}
set all [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {[dict get $counts SL] / double($all)}]
puts [format "flavours: %d LVT, %d RVT, %d SLVT (%.1f%%)" [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}]]
verdict slvt [expr {$share > $slvt_share_limit ? [list [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]] : {}}]

# scan chains, traced from scan_in through buffers to scan_out
set faults {}
set domain [dict create]
foreach clock {hclk clk} {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain [sta::sta_to_db_inst $register] $clock
    }
}
proc scan_loads {net} {
    set found {}
    set visited {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                lappend found $iterm
            } elseif {[string match BUF* $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}
set chained {}
set lengths {}
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set last_domain ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain branches or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[string match scan_lockup_* [$inst getName]]} {
            if {$last_domain ne "hclk"} {
                lappend faults "chain $chain has a lockup latch after a $last_domain flop"
            }
            incr lockups
            set net [[$inst findITerm Q] getNet]
            set last_domain lockup
            continue
        }
        set here [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}]
        if {$last_domain eq "hclk" && $here eq "clk"} {
            lappend faults "chain $chain passes from hclk to clk at [$inst getName] without a lockup latch"
        } elseif {$last_domain in {clk lockup} && $here eq "hclk"} {
            lappend faults "chain $chain passes from clk back to hclk at [$inst getName]"
        } elseif {$here eq "none"} {
            lappend faults "[$inst getName] is clocked by neither clock"
        }
        if {[dict exists $chained $inst]} {
            lappend faults "chain $chain loops at [$inst getName]"
            break
        }
        dict set chained $inst $chain
        incr length
        set last $inst
        set last_domain $here
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName] drives nothing"
            break
        }
    }
    if {$last ne "" && [string match *.stage1_q* [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
        lappend faults "[$inst getName] is in no chain"
    }
}
if {[llength $lengths] == $scan_chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan: [dict size $chained] flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
verdict scan $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
