source flow/settings.tcl
read_db $::env(CHECK_DB)

# the installed kit, read before its update withdraws any cell
suppress_message STA 1212
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_TT_*.lib]] {
    read_liberty $liberty
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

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

# cells of each threshold flavour, sorted by kind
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

# The weakest drive is the highest output resistance. Cells within 10% of it share the same
# output stage (the kit's four hold buffers differ only in their delay), so all of them go.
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
puts "banned masters: [lsort $banned]"

# instances of them, and of masters that this check cannot judge
set found [dict create]
set unjudged {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $banned} {
        dict lappend found $name [$inst getName]
    } elseif {[$master getType] eq "CORE" && [get_lib_cells -quiet */$name] eq ""} {
        lappend unjudged [$inst getName]
    }
}
if {[llength $unjudged]} {
    error "[llength $unjudged] instances have no view in the kit, [lindex $unjudged 0] first"
}
if {[dict size $found]} {
    puts "FAIL banned masters in use"
    dict for {name insts} $found {
        puts "     [llength $insts] $name, [lindex $insts 0] first"
    }
    exit 1
}
puts "pass no banned master among [llength [[ord::get_db_block] getInsts]] instances"
