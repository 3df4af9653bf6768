source flow/setup.tcl
set to [expr {[info exists ::env(POSTROUTE_TO)] ? $::env(POSTROUTE_TO) : "7_postroute"}]
read_checkpoint ${to}_global
set block [ord::get_db_block]

# The router stops (DRT-1231) on a pin whose net keeps a wire that it cannot attach again, as it did on its own
# contact with the M2 bar of a scan flop's SE pin, and routing that net afresh clears the stop. A pin named by an
# earlier attempt, or by the route of the round before, where the same contact came back, has the nets of every cell
# within 2 um of it routed again here.
set pins {}
if {[file exists $flow_dir/${to}_unroute.txt]} {
    set handle [open $flow_dir/${to}_unroute.txt]
    set pins [split [string trim [read $handle]] \n]
    close $handle
}
set reach [dbu 2.0]
foreach pin [lsort -unique $pins] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        puts "pin $pin of an earlier route is gone"
        continue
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

detailed_route -output_drc $report_dir/${to}_drc.rpt -droute_end_iter 20 -verbose 1
set handle [open $report_dir/${to}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "routed: $violations violations"

write_checkpoint $to
