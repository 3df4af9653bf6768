# A placed design spoiled in five ways, each of which the floorplan and scan check must report.
set spoiled [ord::get_db_block]

# a walk-cache macro with its pins turned away from the channel
set turned [macro_named *walk_tag_way1*]
$turned setPlacementStatus PLACED
$turned setOrient MY
$turned setPlacementStatus FIRM

# a core port moved to the north edge
set die [$spoiled getDieArea]
place_pin -pin_name core0_req_valid -layer M5 -location [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] [microns [$die yMax]]] -pin_size {0.024 0.192} -force_to_die_boundary

# a standard cell dropped beside a macro, inside its keep-out
set macro_box [[macro_named *tlb_tag_way0*] getBBox]
foreach inst [$spoiled getInsts] {
    if {[string match INVx1* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro_box xMax] + 54}] [$macro_box yMin]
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
