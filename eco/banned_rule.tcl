proc drive_resistance {cell} {
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            return [get_property $pin drive_resistance]
        }
    }
    error "[get_name $cell] has no output"
}

proc sequential {cell} {
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {setup hold}} {
            return 1
        }
    }
    return 0
}

# The masters that the kit update withdraws, judged on the Liberty already read. The weakest drive
# is the highest output resistance. Cells within 10% of it share the same output stage (the kit's
# four hold buffers differ only in their delay), so all of them go.
proc banned_masters {} {
    set kinds [dict create]
    foreach cell [get_lib_cells */*] {
        if {![regexp {_(LVT|RVT|SLVT)_} [get_name [get_property $cell library]] -> flavour]} continue
        if {[get_property $cell is_buffer]} {
            dict lappend kinds $flavour,buffer [list [drive_resistance $cell] [get_name $cell]]
        } elseif {[get_property $cell is_inverter]} {
            dict lappend kinds $flavour,inverter [list [drive_resistance $cell] [get_name $cell]]
        } elseif {$flavour eq "SLVT" && [sequential $cell]} {
            dict lappend kinds SLVT,sequential [list 0 [get_name $cell]]
        }
    }

    set banned {}
    foreach flavour {LVT RVT SLVT} {
        foreach kind {buffer inverter} {
            if {![dict exists $kinds $flavour,$kind]} {
                error "the kit has no $flavour $kind"
            }
            set cells [lsort -real -decreasing -index 0 [dict get $kinds $flavour,$kind]]
            set weakest [lindex $cells 0 0]
            foreach entry $cells {
                lassign $entry resistance name
                if {$resistance >= 0.9 * $weakest} {
                    lappend banned $name
                }
            }
        }
    }
    if {![dict exists $kinds SLVT,sequential]} {
        error "the kit has no SLVT sequential cell"
    }
    lappend banned {*}[lmap entry [dict get $kinds SLVT,sequential] {lindex $entry 1}]
    return [lsort -unique $banned]
}
