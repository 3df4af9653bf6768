# realm context in the west strip, pins facing east, clear of the west pins
set context_width [microns [[[macro_named *realm_context*] getMaster] getWidth]]
set context_height [microns [[[macro_named *realm_context*] getMaster] getHeight]]
set handle [open $pin_order_file]
set west_pins 0
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "west"} {
        foreach name [lrange $line 2 end] {
            incr west_pins [llength [ports_named $name]]
        }
    }
}
close $handle
set die_middle [expr {($core_top + $core_margin_y) / 2}]
set west_low [expr {$die_middle - $west_pins * $pin_pitch / 2 - $macro_halo}]
set west_high [expr {$die_middle + $west_pins * $pin_pitch / 2 + $macro_halo}]
if {$context_slot eq "below"} {
    place_on_grid *realm_context* $core_left [expr {$west_low - $context_height}] MY
} else {
    place_on_grid *realm_context* $core_left [expr {$west_high + 0.048}] MY
}

# array east of the context's channel
set channel_centres [place_array [expr {$core_left + $context_width + $context_channel}]]

# Walk cache in one row against the north edge, centred over the middle channel: the tags face each other across
# the west channel of the row, where their compare sits, and the data across the east one.
set walk_width [microns [[[macro_named *walk_tag_way0*] getMaster] getWidth]]
set walk_height [microns [[[macro_named *walk_tag_way0*] getMaster] getHeight]]
set walk_row [expr {$core_top - $walk_height}]
set x [expr {[lindex $channel_centres 1] - 2 * $walk_width - $walk_cache_channel}]
set x [place_on_grid *walk_tag_way0* $x $walk_row MY]
set x [place_on_grid *walk_tag_way1* [expr {$x + $walk_cache_channel}] $walk_row R0]
set x [place_on_grid *walk_data_way0* $x $walk_row MY]
place_on_grid *walk_data_way1* [expr {$x + $walk_cache_channel}] $walk_row R0
