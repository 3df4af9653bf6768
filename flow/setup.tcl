source flow/settings.tcl

# kit views at the slow corner
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*.lef $kit_dir/lef/fakeram*.lef]] {
    read_lef $lef
}
# the kit's SIMPLE libraries carry timing groups on output pins, which are harmless
suppress_message STA 1212
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_SS_*.lib $kit_dir/lib/fakeram*.lib]] {
    read_liberty $liberty
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_checkpoint {name} {
    read_db $::flow_dir/$name.odb
}

proc write_checkpoint {name} {
    write_db $::flow_dir/$name.odb
}

# A constraint that names nothing stops the flow, so a renamed port or register cannot silently drop its timing.
proc read_constraints {mode} {
    utl::teeStringBegin
    read_sdc flow/constraints/$mode.sdc
    set said [utl::teeStringEnd]
    set missing [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $said]
    if {[llength $missing]} {
        error "constraints of mode $mode name nothing:\n[join $missing \n]"
    }
}

# The kit's wire capacitance is scaled up, since placement estimates of run 015 came to 1/1.21 of its extracted wire
# capacitance and global-route timing was 62 ps better than the extracted one.
proc wire_parasitics {} {
    set handle [open $::kit_dir/setRC.tcl]
    set commands [read $handle]
    close $handle
    foreach line [split $commands \n] {
        if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
            set line "$head[expr {$capacitance * $::wire_capacitance_scale}]$tail"
        }
        eval $line
    }
    set_wire_rc -clock -layer $::clock_wire_layer
}

# ports of a name, bus bits in ascending order
proc ports_named {name} {
    set block [ord::get_db_block]
    set exact [$block findBTerm $name]
    if {$exact ne "NULL"} {
        return [list $exact]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[regsub -all {[][]} $name {\\&}]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index $bterm]
        }
    }
    if {![llength $bits]} {
        error "pin order names $name, which is no port"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# standard-cell and macro area in um2
proc instance_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# every supply pin on a supply net
proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins have no net, [lindex $unconnected 0] first"
    }
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_named {pattern} {
    set found {}
    foreach inst [macros] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Every macro must lie inside the core, on the sites in x and the M4 tracks in y, overlap no other macro and keep its supply pins on a supply net.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set track_pitch [dbu $::track_pitch]
    set faults {}
    set boxes {}
    foreach inst [macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $track_pitch} {
            lappend faults "$name is off the placement grid"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is not fixed"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $box]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "$name/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}
