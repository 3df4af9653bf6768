source flow/setup.tcl
set to [expr {[info exists ::env(POSTROUTE_TO)] ? $::env(POSTROUTE_TO) : "7_postroute"}]
read_checkpoint ${to}_global
set block [ord::get_db_block]

# A pin can be left without an access point by the wires around it (DRT-1231). An earlier attempt that stopped
# on one names its pin, and the nets of every cell within 2 um of it lose their wires here.
set unroute $flow_dir/${to}_unroute.txt
if {[file exists $unroute]} {
    set handle [open $unroute]
    set pins [split [string trim [read $handle]] \n]
    close $handle
    set reach [dbu 2.0]
    foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            error "the router named pin $pin, whose cell is not in the database"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach || \
                [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "wires of [$net getName] removed near $pin"
                }
            }
        }
    }
}

detailed_route -output_drc $report_dir/${to}_drc.rpt -droute_end_iter 20 -verbose 1
set handle [open $report_dir/${to}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "routed: $violations violations"

write_checkpoint $to
