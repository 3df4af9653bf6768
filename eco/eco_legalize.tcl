# Placement and rerouting of an ECO round's edits, shared by the hold rounds (eco/eco_hold.tcl) and the electrical
# step (eco/eco_electrical.tcl).

# Records every cell's master and place, and every net's pins, before the edits.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_masters_before [dict create]
    set ::eco_pins_before [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$block getNets] {
        dict set ::eco_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
}

# Legalizes the new and resized cells alone: every other placed cell is locked around the detailed placement, so that
# its wires stay valid. A clock buffer of the tree (FIRM) that was resized is freed for it. The log then counts the
# cells that the round added or resized, and the other cells that moved, which the lock keeps at none.
proc eco_legalize {} {
    set block [ord::get_db_block]
    set locked {}
    set fixed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {[dict exists $::eco_masters_before $name] && [lindex [dict get $::eco_masters_before $name] 0] eq [[$inst getMaster] getName]} {
            if {$status eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {$status eq "FIRM"} {
            $inst setPlacementStatus PLACED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $fixed {
        $inst setPlacementStatus FIRM
    }
    check_placement
    global_connect
    check_supplies

    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters_before $name]} {
            incr added
        } elseif {[lindex [dict get $::eco_masters_before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[lindex [dict get $::eco_masters_before $name] 1] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "legalized: $added cells added, $resized resized; other cells moved: $moved"
}

# Removes the wires of every net whose pins changed or whose cells moved or changed master, for the incremental
# global route that follows and the detailed route of the next session.
proc eco_unroute {} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        set moved 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![dict exists $::eco_masters_before $name] || [dict get $::eco_masters_before $name] ne [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]]} {
                set moved 1
            }
        }
        if {!$moved && [dict exists $::eco_pins_before [$net getName]] && [dict get $::eco_pins_before [$net getName]] eq $pins} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "nets rerouted: $rerouted"
}
