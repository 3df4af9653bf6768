source flow/settings.tcl
read_db $flow_dir/8_final.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [format %.3f [expr {$value / $::units}]]
}

# The viewer draws highlights only with its window open, so the plan is drawn by eco/patch_picture.py from this list.
set handle [open $::env(PICTURE_LIST) w]
set die [$block getDieArea]
puts $handle "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match $::env(PATCH_PREFIX)_* [$inst getName]]} {
        set kind patch
    } elseif {[[$inst getMaster] isFiller]} {
        continue
    }
    puts $handle "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach net [$block getNets] {
    if {![string match $::env(PATCH_PREFIX)_net_* [$net getName]]} continue
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    puts $handle "net $points"
}
close $handle
