# Moves the clock sinks $slow (database pins) of the leaf buffer $inst to a new buffer of the same master, named $name
# on a new net $net_name, placed at the sink nearest their centre and fed from the leaf's own input net. The new
# buffer is left PLACED, for the caller's legalization. The post-route clock step and the ECO's TT round use it.
proc split_clock_leaf {inst slow name net_name} {
    set block [ord::get_db_block]
    set leaf [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    foreach iterm $slow {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $slow]}]
    set y [expr {$y / [llength $slow]}]
    set nearest [lindex [lsort -integer -index 0 [lmap iterm $slow {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $sink_x $sink_y
    }]] 0]
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $slow {
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock slew: [llength $slow] sinks of [$leaf getName] moved to $name"
}

# The highest N among the instances named ${prefix}N, or 0, so that a later step numbers its new buffers after it.
proc last_split_index {prefix} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> index]} {
            set last [expr {max($last, $index)}]
        }
    }
    return $last
}

# Moves the register clock sinks whose slew exceeds $limit ps, the worst of the loaded corners, under each leaf that a
# clock buffer drives, to a new buffer of the leaf's size among them (split_clock_leaf), named ${prefix}N on nets
# ${net_prefix}N. A sink under a cell that is no clock buffer is reported and left. The ECO's
# TT round and the derivative's last post-route round use it.
proc split_slow_sinks {limit prefix net_prefix} {
    set block [ord::get_db_block]
    set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set slow_leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [[[$iterm getNet] getFirstOutput] getInst]
        if {[[$inst getMaster] getName] ni $clock_sizes} {
            puts "clock slew: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps under [$inst getName], which is no clock buffer and is left"
            continue
        }
        dict lappend slow_leaves [$inst getName] $iterm
        puts "clock slew: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps under [$inst getName]"
    }
    set split [last_split_index $prefix]
    dict for {name slow} $slow_leaves {
        incr split
        split_clock_leaf [$block findInst $name] $slow $prefix$split $net_prefix$split
    }
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            puts "clock slew: [get_full_name $pin] still [format %.1f [get_property $pin slew_max]] ps"
        }
    }
}
