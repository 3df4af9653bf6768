source flow/settings.tcl
read_db $::env(CHECK_DB)

# the installed kit, whose timing checks tell registers from other cells
suppress_message STA 1212
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_TT_*.lib]] {
    read_liberty $liberty
}
source eco/banned_rule.tcl

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

proc registers_and_macros {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set found [$inst getName] macro
        } elseif {[$master getType] eq "CORE"} {
            set cell [get_lib_cells -quiet */[$master getName]]
            if {$cell eq ""} {
                error "[$master getName] of [$inst getName] has no view in the kit"
            }
            if {[sequential $cell]} {
                dict set found [$inst getName] register
            }
        }
    }
    return $found
}

# The frozen database is read beside the judged one, which stays the session's own.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
set frozen [registers_and_macros [[$frozen_db getChip] getBlock]]
if {[lsearch [dict values $frozen] register] < 0} {
    error "$::env(FROZEN_DB) holds no register"
}
set judged [registers_and_macros [ord::get_db_block]]

set missing {}
dict for {name kind} $frozen {
    if {![dict exists $judged $name] || [dict get $judged $name] ne $kind} {
        lappend missing "$kind $name"
    }
}
if {[llength $missing]} {
    puts "FAIL [llength $missing] registers or macros of the frozen design are missing"
    foreach item [lrange $missing 0 9] {
        puts "     missing $item"
    }
    exit 1
}
set registers [llength [lsearch -all [dict values $frozen] register]]
set macros [llength [lsearch -all [dict values $frozen] macro]]
puts "pass all $registers registers and $macros macros of the frozen design are in [file tail $::env(CHECK_DB)] under their names"
