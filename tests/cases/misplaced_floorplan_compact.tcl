# A placed derivative design, spoiled in ways that the floorplan and scan check must each report.
set spoiled [ord::get_db_block]

# a walk-cache tag turned in place, its pins against the back of a data macro
set turned [macro_named *walk_tag_way1*]
$turned setPlacementStatus PLACED
$turned setLocationOrient MY
$turned setPlacementStatus FIRM

# realm context raised by half its height, into the span of the west pins
set context [macro_named *realm_context*]
set box [$context getBBox]
$context setPlacementStatus PLACED
$context setLocation [$box xMin] [expr {[$box yMin] + [$box getDY] / 2}]
$context setPlacementStatus FIRM

# a core port moved to the east edge
set die [$spoiled getDieArea]
set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set y [expr {$track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name core0_req_valid -layer M4 -location [list [microns [$die xMax]] $y] -pin_size {0.192 0.024} -force_to_die_boundary

# a standard cell dropped into the halo east of a tlb tag, half way up
set macro_box [[macro_named *tlb_tag_way0*] getBBox]
foreach inst [$spoiled getInsts] {
    if {[string match INVx1* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro_box xMax] + [dbu [expr {$macro_halo / 2}]]}] [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        break
    }
}

# a scan flop cut out of its chain
foreach inst [$spoiled getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# a die grown by 1.08 um to the north, off the 4:3 ratio
set die [$spoiled getDieArea]
$spoiled setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [dbu 1.08]}]]
