source eco/scenes.tcl
source eco/eco_legalize.tcl
package require json

read_db $::env(PATCH_START)
set block [ord::get_db_block]
set handle [open $::env(PATCH_FILE)]
set patch [json::json2dict [read $handle]]
close $handle

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "the patch names net $name, which the database lacks"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the patch names instance $name, which the database lacks"
    }
    return $inst
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
}

remove_fillers
set start_count [llength [$block getInsts]]
eco_snapshot
global_route -start_incremental

# patch cells and nets
foreach name [dict get $patch new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "new net $name exists already"
    }
    odb::dbNet_create $block $name
}
set added {}
foreach cell [dict get $patch new_cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master] for [dict get $cell name]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin net_name} [dict get $cell connections] {
        connect_pin $inst $pin $net_name
    }
    lappend added $inst
}

# changed points onto the patch
foreach item [dict get $patch reconnect] {
    connect_pin [find_inst [dict get $item instance]] [dict get $item pin] [dict get $item net]
}

# start gates left driving nothing
set removed_names [dict get $patch removed_cells]
foreach name $removed_names {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal] && [[$sink getInst] getName] ni $removed_names} {
                    error "$name drives [[$sink getInst] getName]/[[$sink getMTerm] getName], which stays"
                }
            }
        }
    }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr emptied
}

# Each new cell starts at the mean of the placed pins on its nets. A cell whose nets reach only other new cells waits
# for a later pass.
set waiting $added
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
                set box [[$other getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "new cells with no placed neighbour: [lmap inst $still {$inst getName}]"
    }
    set waiting $still
}

# Every start cell is locked, so only the patch's cells move.
eco_legalize
eco_unroute
global_route -end_incremental -congestion_report_file $report_dir/patch_congestion.rpt
write_checkpoint patch_global

# patch record
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters_before $name] && [lindex [dict get $::eco_masters_before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
set handle [open $flow_dir/patch_edits.txt w]
puts $handle "functional patch"
puts $handle "  cells added [llength $added], removed [llength $removed_names], start cells moved $moved"
puts $handle "  changed points reconnected: [llength [dict get $patch reconnect]], nets created [llength [dict get $patch new_nets]], emptied nets removed $emptied"
puts $handle "  instances: $start_count at the start without fill, [llength [$block getInsts]] after the patch"
close $handle
puts "patch applied"
if {$moved} {
    error "$moved start cells moved in the patch's legalization"
}
