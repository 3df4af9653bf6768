# array east of the context macro
set context_width [microns [[[macro_named *realm_context*] getMaster] getWidth]]
set channel_centres [place_array [expr {$core_left + $context_width + $array_west_gap}]]

# walk cache against the north edge, above the middle channel
set walk_width [microns [[[macro_named *walk_tag_way0*] getMaster] getWidth]]
set walk_height [microns [[[macro_named *walk_tag_way0*] getMaster] getHeight]]
set x [expr {[lindex $channel_centres 1] - $walk_cache_channel / 2 - $walk_width}]
set tag_top [expr {$core_top - $walk_height - $walk_cache_row_gap}]
place_on_grid *walk_data_way0* $x [expr {$core_top - $walk_height}] MY
set x [place_on_grid *walk_tag_way0* $x [expr {$tag_top - $walk_height}] MY]
place_on_grid *walk_data_way1* [expr {$x + $walk_cache_channel}] [expr {$core_top - $walk_height}] R0
place_on_grid *walk_tag_way1* [expr {$x + $walk_cache_channel}] [expr {$tag_top - $walk_height}] R0

# realm context in the north-west corner, pins facing east
set context_height [microns [[[macro_named *realm_context*] getMaster] getHeight]]
place_on_grid *realm_context* $core_left [expr {$core_top - $context_height}] MY
