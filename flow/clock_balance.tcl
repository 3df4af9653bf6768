# The tree builder balances gated branches by its own delay estimates, and these miss the timer's by up to 90 ps.
# Each round reads the slow-corner latency of every sink and shifts whole subtrees toward a target. An early subtree gets
# one buffer in front of it, and a late one loses the delay buffer that drives it, where there is one. Late subtrees are
# first pulled toward the median. Few of the rest have such a buffer, so early ones are then pushed toward a target near
# the late end, a window below the latency that all but the last 0.5% of sinks meet.

set balance_window 20.0
set balance_rounds 8
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 24.0

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# slow-corner arrival at a pin, in ps
proc arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# {net sinks} and {net parent}: the clock nets of one clock above its sink pins
proc clock_nets {sinks} {
    set nets {}
    set parents {}
    foreach pin $sinks {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            dict lappend nets $net $pin
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set parent [[$inst findITerm [expr {[is_buffer $inst] ? "A" : "CLK"}]] getNet]
            dict set parents $net $parent
            set net $parent
        }
    }
    return [list $nets $parents]
}

# The new buffer takes the driver's size, so that the subtree sees the same drive. A gate's subtree gets the default.
proc pad_subtree {net} {
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    if {![is_buffer [$driver getInst]]} {
        set master [[ord::get_db] findMaster $::balance_buffer]
    }
    set name balance_[incr ::balance_count]
    set buffer [odb::dbInst_create [ord::get_db_block] $master clkbuf_$name]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create [ord::get_db_block] clknet_$name]
    $inner setSigType CLOCK
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
}

proc drop_stage {net} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

proc balance_clock {clock phase target} {
    set latency [dict map {pin corners} [dict get [::clock_arrival::latencies] $clock] {expr {[dict get $corners slow] * 1e12}}]
    set sorted [lsort -real [dict values $latency]]
    if {$target eq "" && $phase eq "pull"} {
        set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    } elseif {$target eq ""} {
        set target [expr {[lindex $sorted [expr {int(0.995 * [llength $sorted])}]] - $::balance_window}]
    }
    puts [format "clock balance: %s %s, sinks from %.1f to %.1f ps, target %.1f ps" $clock $phase [lindex $sorted 0] [lindex $sorted end] $target]
    lassign [clock_nets [dict keys $latency]] nets parents

    # top down, so that a shifted subtree is not touched again in this round
    set depths {}
    foreach net [dict keys $nets] {
        set depth 0
        for {set ancestor $net} {[dict exists $parents $ancestor]} {set ancestor [dict get $parents $ancestor]} {
            incr depth
        }
        lappend depths [list $net $depth]
    }
    set done {}
    set changes 0
    foreach entry [lsort -integer -index 1 $depths] {
        set net [lindex $entry 0]
        if {![dict exists $parents $net]} {
            continue
        }
        set below_done 0
        for {set ancestor $net} {[dict exists $parents $ancestor]} {set ancestor [dict get $parents $ancestor]} {
            if {[dict exists $done [dict get $parents $ancestor]]} {
                set below_done 1
            }
        }
        if {$below_done} {
            continue
        }
        set values [lmap pin [dict get $nets $net] {dict get $latency $pin}]
        set early [tcl::mathfunc::min {*}$values]
        set late [tcl::mathfunc::max {*}$values]
        if {max(abs($early - $target), abs($late - $target)) <= $::balance_window} {
            dict set done $net 1
            continue
        }

        # A move may push no sink out of the window, or subtrees would swing back and forth over the rounds.
        set driver [[$net getFirstOutput] getInst]
        if {$early + $late < 2 * $target} {
            if {$phase eq "push" && $late + $::balance_step <= $target + $::balance_window} {
                pad_subtree $net
                dict set done $net 1
                incr changes
            }
            continue
        }
        if {[regexp {^(delaybuf_|clkbuf_balance_)} [$driver getName]]} {
            set stage [expr {[arrival [$driver getFirstOutput]] - [arrival [$driver findITerm A]]}]
            if {$early - $stage >= $target - $::balance_window} {
                drop_stage $net
                dict set done $net 1
                incr changes
            }
        }
    }
    return [list $target $changes]
}

# Names go on from the buffers of an earlier balance.
set ::balance_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_balance_(\d+)$} [$inst getName] -> index]} {
        set ::balance_count [expr {max($::balance_count, $index)}]
    }
}

# wire estimates of the placement, unless the caller gives others
if {[info commands balance_estimate] eq ""} {
    proc balance_estimate {} {
        estimate_parasitics -placement
    }
}

# legalization of every cell after each round, unless the caller gives another
if {[info commands balance_legalize] eq ""} {
    proc balance_legalize {} {
        detailed_placement
    }
}

foreach clock {clk hclk} {
    foreach phase {pull push} {
        set target ""
        for {set round 1} {$round <= $balance_rounds} {incr round} {
            balance_estimate
            lassign [balance_clock $clock $phase $target] target changes
            puts "clock balance: $changes subtrees shifted"
            if {!$changes} {
                break
            }
            balance_legalize
        }
    }
}

# The tree stays where it was balanced through the later legalizations.
balance_estimate
foreach clock {clk hclk} {
    set latency [dict get [::clock_arrival::latencies] $clock]
    set sorted [lsort -real [dict values [dict map {pin corners} $latency {dict get $corners slow}]]]
    puts [format "clock balance: %s sinks from %.1f to %.1f ps" $clock [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}]]
    foreach net [dict keys [lindex [clock_nets [dict keys $latency]] 0]] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            [$driver getInst] setPlacementStatus FIRM
        }
    }
}
