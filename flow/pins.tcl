source flow/setup.tcl
read_checkpoint 2_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# extent of the macros of a pattern along one edge
proc macro_extent {pattern along} {
    set low inf
    set high -inf
    foreach inst [macros] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        if {$along eq "x"} {
            set low [expr {min($low, [microns [$box xMin]])}]
            set high [expr {max($high, [microns [$box xMax]])}]
        } else {
            set low [expr {min($low, [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        }
    }
    if {$low == inf} {
        error "pin order anchors on $pattern, which matches no macro"
    }
    return [list $low $high]
}

# groups from the team's pin order
set placed {}
set handle [open $pin_order_file]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    set names [lassign $line edge anchor]
    set pins {}
    foreach name $names {
        lappend pins {*}[ports_named $name]
    }
    if {$edge in {south north}} {
        set along x
        set layer $pin_layer_vertical
        set edge_low [expr {$die_left + $pin_corner_clearance}]
        set edge_high [expr {$die_right - $pin_corner_clearance}]
    } else {
        set along y
        set layer $pin_layer_horizontal
        set edge_low [expr {$die_bottom + $pin_corner_clearance}]
        set edge_high [expr {$die_top - $pin_corner_clearance}]
    }
    set length [expr {[llength $pins] * $pin_pitch}]
    switch -glob -- $anchor {
        edge {
            lassign [list $edge_low $edge_high] low high
        }
        centre {
            set middle [expr {($edge_low + $edge_high) / 2}]
            set low [expr {$middle - $length / 2}]
            set high [expr {$middle + $length / 2}]
        }
        default {
            lassign [macro_extent $anchor $along] low high
            set middle [expr {($low + $high) / 2}]
            set half [expr {max($high - $low, $length) / 2}]
            set low [expr {$middle - $half}]
            set high [expr {$middle + $half}]
        }
    }
    if {$high - $low < $length - 1e-6 || $low < $edge_low || $high > $edge_high} {
        error "[llength $pins] pins of the $edge edge do not fit between [format %.2f $low] and [format %.2f $high] um"
    }

    # one pin per step, on the nearest track of the pin layer
    set step [expr {($high - $low) / [llength $pins]}]
    set position [expr {$low + $step / 2}]
    foreach bterm $pins {
        set track [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
        switch $edge {
            south { set location [list $track $die_bottom] }
            north { set location [list $track $die_top] }
            west { set location [list $die_left $track] }
            east { set location [list $die_right $track] }
        }
        if {$along eq "x"} {
            set size [list $pin_width $pin_length]
        } else {
            set size [list $pin_length $pin_width]
        }
        place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set placed [$bterm getName] $edge
        set position [expr {$position + $step}]
    }
}

set missing [lmap bterm [$block getBTerms] {expr {[dict exists $placed [$bterm getName]] ? [continue] : [$bterm getName]}}]
if {[llength $missing]} {
    error "pin order leaves out [join $missing {, }]"
}

write_checkpoint 3_pins
