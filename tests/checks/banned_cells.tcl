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

source eco/banned_rule.tcl
set banned [banned_masters]
puts "banned masters: $banned"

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
