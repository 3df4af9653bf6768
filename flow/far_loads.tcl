# Far loads of a strong buffer, BUFx12 and up. repair_design finds a buffer's net over its margin but leaves it when
# the slow pins are the far loads of a strong buffer (in a trial on the ECO's wires of run 028: a BUFx16f with 85 loads
# and 304.7 ps at FF on its far pins). Those loads move to a new buffer of the same master among them, fed from the same
# input net, by the procedure that splits a clock leaf, so every path keeps its depth. The new cells are ${prefix}N on
# nets net_${prefix}N. The ECO's electrical step and the derivative's last post-route round use it.
source flow/clock_split.tcl

# The pins over $target ps of slew at any of $scenes, each with its worst slew, read from report_check_types with the
# design's limit lowered to $target for the while.
proc pins_over {target scenes} {
    set over [dict create]
    set_max_transition $target [current_design]
    foreach scene $scenes {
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

proc split_far_loads {target scenes prefix} {
    set block [ord::get_db_block]
    set far_loads [dict create]
    dict for {name slew} [pins_over $target $scenes] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
            puts "load split: $name at [format %.1f $slew] ps is a driver, left"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        # Only a strong buffer's loads move: the new buffer hangs on the net that feeds the old one, and behind a weak
        # buffer that net's driver is a weak gate, which the new wire overloads (in the derivative's first build, a
        # BUFx3's loads moved, and its NOR2x1 driver then read 440.5 ps on 35.3 fF, on the worst setup path).
        if {$driver eq "NULL" || ![regexp {^BUFx(12|16|24)} [[[$driver getInst] getMaster] getName]]} {
            puts "load split: $name at [format %.1f $slew] ps has no strong buffer as its driver, left"
            continue
        }
        dict lappend far_loads [[$driver getInst] getName] $iterm
    }
    set split [last_split_index $prefix]
    dict for {name loads} $far_loads {
        incr split
        set inst [$block findInst $name]
        puts "load split: [llength $loads] loads of [[[$inst findITerm Y] getNet] getName] ([[$inst getMaster] getName], [llength [[[$inst findITerm Y] getNet] getITerms]] pins) moved to $prefix$split"
        split_clock_leaf $inst $loads $prefix$split net_$prefix$split
        [$block findNet net_$prefix$split] setSigType SIGNAL
    }
}
