source flow/setup.tcl
read_db $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

set block [ord::get_db_block]

# netlist for simulation, without the cells that have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# Each chain is followed from its scan input through buffers and inverters to the next scan
# flop, lockup latch or scan output. The kit's scan flops have only QN, so each flop inverts.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst [expr {$parity ^ 1}]]
                continue
            }
            if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                lappend found [list latch $inst $parity]
                continue
            }
            set cell [get_lib_cells -quiet */$master]
            if {$cell eq ""} continue
            set inverts [get_property $cell is_inverter]
            if {!$inverts && ![get_property $cell is_buffer]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$parity ^ $inverts}]]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set handle [open $out_dir/chains.txt w]
puts $handle "scan_flops $scan_flops"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts $handle "fault scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set parity 0
    while 1 {
        set found [next_stage $net]
        if {[llength $found] != 1} {
            puts $handle "fault chain $chain has [llength $found] scan loads on [$net getName]"
            break
        }
        lassign [lindex $found 0] kind load inverts
        set parity [expr {$parity ^ $inverts}]
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} {
                puts $handle "fault chain $chain ends on $load"
            }
            break
        }
        if {$kind eq "flop"} {
            incr length
        }
        set net [[$load findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            puts $handle "fault chain $chain stops or loops at [$load getName]"
            break
        }
    }
    puts $handle "chain $chain $length $parity"
}
close $handle
