read_db $::env(CHECK_DB)

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# Taps, fill and decap carry no logic, so only logic cells are counted.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "[$inst getName] is a [$master getName], of no known threshold flavour"
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
    error "$::env(CHECK_DB) holds no logic cell"
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%d logic cells: %d LVT, %d RVT, %d SLVT, SLVT share %.2f%%" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > 32.0} {
    puts [format "FAIL SLVT share %.2f%% is above the specification's 32%%" $share]
    exit 1
}
puts "pass SLVT share"
