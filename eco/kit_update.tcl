source flow/settings.tcl
set update_dir $::env(KIT_UPDATE_DIR)

# banned masters, from the installed kit at the typical corner
suppress_message STA 1212
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_TT_*.lib]] {
    read_liberty $liberty
}
source eco/banned_rule.tcl
set banned [banned_masters]
puts "withdrawn masters ([llength $banned]):"
foreach name $banned {
    puts "  $name"
}

file delete -force $update_dir
file copy $kit_dir $update_dir
set handle [open $update_dir/banned_masters.txt w]
puts $handle [join $banned \n]
close $handle

# Liberty at every corner, one cell group at a time. The withdrawn groups are kept apart, under a
# library name of their own, so that sign-off can still read the frozen design they come from.
set withdrawn [dict create]
file mkdir $update_dir/withdrawn
foreach liberty [lsort [glob $update_dir/lib/asap7sc7p5t_*.lib]] {
    set handle [open $liberty]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set header {}
    set removed {}
    set depth 0
    set skip_until -1
    set in_cells 0
    foreach line $lines {
        if {$skip_until < 0 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            set in_cells 1
            if {$cell in $banned} {
                set skip_until $depth
                dict incr withdrawn $cell
            }
        }
        if {!$in_cells} {
            lappend header [regsub {^(\s*library\s*\(\s*"?)([A-Za-z0-9_]+)} $line {\1\2_withdrawn}]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$skip_until < 0} {
            lappend kept $line
        } else {
            lappend removed $line
            if {$depth == $skip_until} {
                set skip_until -1
            }
        }
    }
    if {[llength $removed]} {
        set handle [open $liberty w]
        puts -nonewline $handle [join $kept \n]
        close $handle
        set handle [open $update_dir/withdrawn/[file tail $liberty] w]
        puts $handle [join $header \n]
        puts $handle [join $removed \n]
        puts $handle "\}"
        close $handle
    }
}

# LEF macros
foreach lef [lsort [glob $update_dir/lef/asap7sc7p5t_*.lef]] {
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set macro ""
    foreach line $lines {
        if {[regexp {^MACRO\s+(\S+)} $line -> name] && $name in $banned} {
            set macro $name
            dict incr withdrawn $name
        }
        if {$macro eq ""} {
            lappend kept $line
        } elseif {[regexp "^END\\s+$macro\\s*$" $line]} {
            set macro ""
        }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept \n]
    close $handle
}

# Each banned master leaves the SS, TT and FF Liberty of its flavour and the LEF of its flavour.
foreach name $banned {
    set views [expr {[dict exists $withdrawn $name] ? [dict get $withdrawn $name] : 0}]
    if {$views != 4} {
        error "$name was withdrawn from $views views, not from three Liberty files and one LEF"
    }
}

# wire capacitance per unit length
set scale {M1 1.10 M2 1.10 M3 1.10 M4 1.15 M5 1.15 M6 1.15 M7 1.15}

# The layer RC of the estimates. The -signal and -clock averages span several layers, so they take the larger factor.
set handle [open $update_dir/setRC.tcl]
set lines [split [read $handle] \n]
close $handle
set scaled 0
set updated {}
foreach line $lines {
    if {[regexp {^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)$} $line -> head layer value tail] && [dict exists $scale $layer]} {
        set line "$head[format %.5E [expr {$value * [dict get $scale $layer]}]]$tail"
        incr scaled
    } elseif {[regexp {^(set_wire_rc -(?:signal|clock) .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[format %.5E [expr {$value * 1.15}]]$tail"
        incr scaled
    }
    lappend updated $line
}
if {$scaled != 9} {
    error "setRC.tcl has $scaled capacitance settings to scale, not 9"
}
set handle [open $update_dir/setRC.tcl w]
puts -nonewline $handle [join $updated \n]
close $handle

# Extraction rules. A row of an OVER, UNDER, DIAGUNDER or OVERUNDER table is spacing, coupling,
# fringe and resistance, so its middle two columns scale. RESOVER tables hold only resistance.
set handle [open $update_dir/rcx_patterns.rules]
set lines [split [read $handle] \n]
close $handle
set factor ""
set rows 0
set updated {}
foreach line $lines {
    if {[regexp {^Metal (\d+) (\S+)} $line -> number kind]} {
        set factor ""
        if {$kind ne "RESOVER" && [dict exists $scale M$number]} {
            set factor [dict get $scale M$number]
        }
    } elseif {$factor ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lassign $line spacing coupling fringe resistance
        set line "$spacing [format %g [expr {$coupling * $factor}]] [format %g [expr {$fringe * $factor}]] $resistance"
        incr rows
    }
    lappend updated $line
}
if {$rows == 0} {
    error "no capacitance rows found in rcx_patterns.rules"
}
set handle [open $update_dir/rcx_patterns.rules w]
puts -nonewline $handle [join $updated \n]
close $handle
puts "scaled $scaled layer settings in setRC.tcl and $rows table rows in rcx_patterns.rules"
