source flow/corners.tcl
set frozen_dir [expr {[info exists ::env(FROZEN_DIR)] ? $::env(FROZEN_DIR) : "build/flow"}]
read_db $frozen_dir/8_final.odb
set block [ord::get_db_block]
set update_dir $::env(KIT_UPDATE_DIR)

set handle [open $update_dir/banned_masters.txt]
set banned [split [string trim [read $handle]] \n]
close $handle

# A hold buffer or the weakest inverter gives way to the legal cell of the same width and pins in its
# flavour, an SLVT register to its LVT twin, so that every cell keeps its place in the rows. The swap
# is made here, where both masters have timing views, since OpenSTA crashes on a master without one.
set substitutes {HB1xp67 BUFx2 HB2xp67 BUFx2 HB3xp67 BUFx3 HB4xp67 BUFx4 INVxp33 INVxp67}
set replaced [dict create]
set rewired {}
set widened {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $banned} continue
    regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $name -> family flavour
    if {[dict exists $substitutes $family]} {
        set target [dict get $substitutes $family]_ASAP7_75t_$flavour
    } else {
        set target ${family}_ASAP7_75t_L
    }
    set master [[ord::get_db] findMaster $target]
    if {$master eq "NULL" || $target in $banned} {
        error "no legal substitute for $name"
    }

    if {![$inst swapMaster $master]} {
        error "[$inst getName] can't take $target"
    }
    dict incr replaced "$name by $target"
    if {[$master getWidth] != [[[ord::get_db] findMaster $name] getWidth]} {
        lappend widened [$inst getName]
    }

    # The router takes a substitute's access points afresh, and stops (DRT-1231) on an old wire that meets the pin
    # anywhere else, so every net of the cell is routed again.
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend rewired [[$iterm getNet] getName]
        }
    }
}
set rewired [lsort -unique $rewired]

# Extraction drops the router's patches, so the database is written before it.
write_checkpoint eco_replaced
extract_parasitics -ext_model_file $update_dir/rcx_patterns.rules
foreach scene {slow fast} {
    write_spef $flow_dir/eco_replaced_$scene.spef
}
foreach {file names} [list eco_rewired_nets.txt $rewired eco_widened_cells.txt $widened] {
    set handle [open $flow_dir/$file w]
    puts $handle [join $names \n]
    close $handle
}
set handle [open $flow_dir/eco_replaced.txt w]
dict for {swap count} $replaced {
    puts $handle "  banned instances replaced: $count $swap"
}
puts $handle "  nets of the substitutes routed again: [llength $rewired]"
close $handle
