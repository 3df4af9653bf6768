source flow/settings.tcl
read_db $::env(CHECK_DB)

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# outline as the floorplan document gives it
set handle [open doc/floorplan.rst]
set document [read $handle]
close $handle
foreach item {Core Die} {
    if {![regexp "\\* - $item\\s*\\n\\s*- (\[0-9.\]+) x (\[0-9.\]+) um" $document -> width height]} {
        error "doc/floorplan.rst gives no $item outline"
    }
    dict set planned $item [list $width $height]
}

# outline of the database
set block [ord::get_db_block]
foreach {item box} [list Core [$block getCoreArea] Die [$block getDieArea]] {
    dict set built $item [list [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
}

# synthesized area, each instance of the netlist counted at the size of its master
set synthesized 0.0
set handle [open $::env(SYNTH_NETLIST)]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "$::env(SYNTH_NETLIST) instantiates $name, which the database does not know"
    }
    set synthesized [expr {$synthesized + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $handle

lassign [dict get $planned Core] core_width core_height
set starting [expr {$synthesized / ($core_width * $core_height)}]
puts [format "planned core %.2f x %.2f um, die %.2f x %.2f um" {*}[dict get $planned Core] {*}[dict get $planned Die]]
puts [format "built core %.2f x %.2f um, die %.2f x %.2f um" {*}[dict get $built Core] {*}[dict get $built Die]]
puts [format "synthesized cells and macros %.1f um2, %.1f%% of the planned core" $synthesized [expr {100 * $starting}]]

set faults {}
foreach item {Core Die} {
    foreach planned_size [dict get $planned $item] built_size [dict get $built $item] {
        if {abs($planned_size - $built_size) > 0.001} {
            lappend faults [format "%s %.2f x %.2f um differs from the planned %.2f x %.2f um" \
                [string tolower $item] {*}[dict get $built $item] {*}[dict get $planned $item]]
            break
        }
    }
}
if {abs($starting - $target_utilization) > 0.01} {
    lappend faults [format "starting utilization of the planned core %.1f%% is not %.0f%%" \
        [expr {100 * $starting}] [expr {100 * $target_utilization}]]
}
if {[llength $faults]} {
    puts "FAIL utilization"
    foreach fault $faults {
        puts "     $fault"
    }
    exit 1
}
puts "pass utilization"
