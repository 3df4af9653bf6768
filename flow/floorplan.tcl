source flow/setup.tcl

read_verilog $flow_dir/1_synth.v
link_design $design_name

# outline
lassign [instance_areas] cell_area macro_area
# The core is fixed since RTL freeze. Before it, width and height were the pair of 2.16 um steps, common to the rows and the
# M4 tracks, nearest both the area and the ratio.
lassign $frozen_core core_width core_height
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# margins of 2.16 um east and west and 1.62 um north and south make the die 4:3 on the site and row grid
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit_dir/make_tracks.tcl

# Macro corners go on a 0.432 um grid in x, common to the sites and the M5 tracks, and on the M4 track grid in y, so that every pin lies on a track.
proc place_on_grid {pattern x y orientation} {
    set x [expr {0.432 * ceil($x / 0.432 - 1e-6)}]
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    set inst [macro_named $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}

# Array of the twelve 256x64 macros from its west edge, tags in the south row. In each column pair the west macro is
# mirrored, so both pin edges face the channel between them. Returns the channel centres.
proc place_array {left} {
    set height [microns [[[macro_named *tlb_tag_way0*] getMaster] getHeight]]
    set grid 2.16
    set tag_row [expr {$grid * round(($::core_bottom + $::array_south) / $grid)}]
    set data_row [expr {$grid * round(($tag_row + $height + $::array_row_gap) / $grid)}]
    set pairs {
        {tlb_tag_way0 tlb_data_way0 tlb_tag_way1 tlb_data_way1}
        {tlb_tag_way2 tlb_data_way2 tlb_tag_way3 tlb_data_way3}
        {perm_tag_way0 perm_data_way0 perm_tag_way1 perm_data_way1}
    }
    set x $left
    set centres {}
    foreach pair $pairs {
        lassign $pair west_tag west_data east_tag east_data
        place_on_grid *$west_data* $x $data_row MY
        set x [place_on_grid *$west_tag* $x $tag_row MY]
        lappend centres [expr {$x + $::array_channel / 2}]
        place_on_grid *$east_data* [expr {$x + $::array_channel}] $data_row R0
        set x [place_on_grid *$east_tag* [expr {$x + $::array_channel}] $tag_row R0]
    }
    return $centres
}

source $macro_script

foreach inst [macros] {
    set box [$inst getBBox]
    puts [format "%-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# rows cut around the macros, with taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_macros
write_checkpoint 2_floorplan
