set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

# the net on a pin, made when the pin has none
proc net_on {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# serpentine through vertical strips, so that neighbours in the order are neighbours on the die
proc by_location {entries strips} {
    set placed [lsort -integer -index 1 $entries]
    set per_strip [expr {int(ceil([llength $placed] / double(max(1, $strips))))}]
    set order {}
    for {set first 0; set strip 0} {$first < [llength $placed]} {incr first $per_strip; incr strip} {
        set column [lsort -integer -index 2 [lrange $placed $first [expr {$first + $per_strip - 1}]]]
        if {$strip % 2} {
            set column [lreverse $column]
        }
        lappend order {*}[lmap entry $column {lindex $entry 0}]
    }
    return $order
}

# Flops that share a clock net follow each other, so that a scan hop crosses clock skew only where the order leaves a
# group. Before the tree a group is a clock gate's registers, after it the sinks of one leaf buffer.
proc by_clock_net {insts} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[pin_of $inst CLK] getNet] getName] $inst
    }
    set ordered_groups {}
    dict for {net members} $groups {
        set entries [lmap inst $members {list $inst {*}[centre $inst]}]
        set order [by_location $entries [expr {max(1, round(sqrt([llength $members]) / 2))}]]
        set x 0
        set y 0
        foreach inst $members {
            lassign [centre $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        lappend ordered_groups [list $order [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    foreach group [by_location $ordered_groups [expr {max(1, round(sqrt([llength $ordered_groups])))}]] {
        lappend order {*}$group
    }
    return $order
}

# the net that reaches the first flop of a chain from its scan_in port, past the port buffer
proc chain_head_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set net [net_on [[[lindex $loads 0] getInst] getFirstOutput] [$bterm getName]_buffered]
    }
}

# scan flops by clock
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set domain [dict create]
foreach clock {hclk clk} {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain [[sta::sta_to_db_inst $register] getName] $clock
    }
}
set fabric {}
set core {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan flop $name is clocked by neither clk nor hclk"
    }
    if {[dict get $domain $name] eq "hclk"} {
        lappend fabric $inst
    } else {
        lappend core $inst
    }
}

# Chain lengths stay within one flop of each other. The hclk flops come first in the order, so that only one chain passes from hclk to clk.
set total [llength $scan_flops]
set chain_count $scan_chain_count
set shortest [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set order [concat [by_clock_net $fabric] [by_clock_net $core]]

set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$shortest + ($chain < $longer)}]
    set members [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length

    # A chain must not end on the first stage of a synchronizer, whose output would then reach scan_out.
    if {[string match *.stage1_q* [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    lappend chains $members
}

# lockup latches of an earlier stitching
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set net [$iterm getNet]
                $iterm disconnect
                if {[string match scan_lockup_* [$net getName]]} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
}

# stitching
set latch_master [[ord::get_db] findMaster $lockup_latch]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    set previous_net [chain_head_net [$block findBTerm "scan_in\[$chain\]"]]
    set previous_domain ""
    foreach inst $members {
        set here [dict get $domain [$inst getName]]
        set si [pin_of $inst SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        if {$previous_domain eq "hclk" && $here eq "clk"} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [pin_of $latch D] connect $previous_net
            [pin_of $latch CLK] connect [[pin_of $previous_inst CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [pin_of $latch Q] connect $previous_net
            $latch setLocation {*}[centre $inst]
            $latch setPlacementStatus PLACED
            incr lockups
        } elseif {$previous_domain eq "clk" && $here eq "hclk"} {
            error "chain $chain passes from clk back to hclk"
        }
        $si connect $previous_net
        set previous_net [net_on [pin_of $inst QN] "[$inst getName]_qn"]
        set previous_inst $inst
        set previous_domain $here
    }

    # the port buffer in front of the tied-off scan_out now follows the chain
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    [pin_of $driver A] disconnect
    [pin_of $driver A] connect $previous_net
}

# buffers and ties left without a load by the stitching
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {TIE*} [[$inst getMaster] getName]]} continue
        # the tree builder's dummy loads drive no net and stay
        set loads 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {!$loads} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

set lengths [lmap members $chains {llength $members}]
set hops 0
foreach members $chains {
    foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
        if {[[pin_of $previous CLK] getNet] ne [[pin_of $next CLK] getNet]} {
            incr hops
        }
    }
}
puts "scan: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [llength $fabric] on hclk, $lockups lockup latches, $hops hops between clock nets"
