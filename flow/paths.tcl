source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
    error "MODE must be func or shift and CORNER slow, typical or fast, not $mode and $corner"
}

# one corner alone
read_db $flow_dir/8_final.odb
suppress_message STA 1212
set flavour [dict get {slow SS typical TT fast FF} $corner]
# The clock gate's arc from CLK to GCLK holds only when ENA or SE is high, and OpenSTA drops such an arc once SE is a
# constant 1, as in mode shift, which leaves every gated register unclocked. The gates are read from run-time copies
# without that condition, which is true whenever SE is high.
file mkdir $report_dir/liberty
set conditions 0
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavour}_*.lib $kit_dir/lib/fakeram*.lib]] {
    if {[string match *_SEQ_* $liberty]} {
        set handle [open $liberty]
        set text [read $handle]
        close $handle
        incr conditions [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        set liberty $report_dir/liberty/[file tail $liberty]
        set handle [open $liberty w]
        puts -nonewline $handle $text
        close $handle
    }
    read_liberty $liberty
}

if {!$conditions} {
    error "no sequential Liberty of the $corner corner has a clock gate arc under ENA or SE"
}

# ASAP7 has one set of extraction rules, so the typical corner reads the copy of the slow parasitics among the views.
set spef [dict get [list slow $flow_dir/8_final_slow.spef typical $flow_dir/views/${design_name}_typical.spef fast $flow_dir/8_final_fast.spef] $corner]
read_spef $spef
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

set summary {}
set failures {}
set sections {}

proc describe {path_end} {
    return [format "%.1f ps, %s to %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc worst_path {delay arguments} {
    return [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$arguments] 0]
}

# worst paths of the mode
foreach {check delay} {setup max hold min} {
    set path_end [worst_path $delay {}]
    if {$path_end eq ""} {
        lappend failures "mode $mode has no $check path"
        continue
    }
    lappend summary "worst $check slack [describe $path_end]"
    lappend sections [list "worst $check" $delay [list -from [get_property $path_end startpoint] -to [get_property $path_end endpoint]]]
}

# the register that drives a pin, past buffers and inverters
proc driving_register {iterm registers} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $registers [$driver getName]]} {
            return [$driver getName]
        }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_named {registers name pin} {
    return [get_pins -of_objects [lindex [dict get $registers $name] 1] -filter "lib_pin_name == $pin"]
}

# lockup latches of the scan chains
if {$mode eq "shift"} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach clock {hclk clk} {
        foreach register [all_registers -clock [get_clocks $clock] -cells] {
            dict set registers [[sta::sta_to_db_inst $register] getName] [list $clock $register]
        }
    }

    set lockups [dict create]
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL"} continue
        set name [$inst getName]
        if {![dict exists $registers $name]} {
            lappend failures "scan flop [plain $name] is clocked by neither clk nor hclk"
            continue
        }
        if {[lindex [dict get $registers $name] 0] ne "clk"} continue
        set source [driving_register $si $registers]
        if {$source eq "" || [lindex [dict get $registers $source] 0] ne "hclk"} continue
        if {![string match scan_lockup_* $source]} {
            lappend failures "scan hop from hclk register [plain $source] into clk flop [plain $name] has no lockup latch"
            continue
        }
        set last [driving_register [[$block findInst $source] findITerm D] $registers]
        if {$last eq "" || [lindex [dict get $registers $last] 0] ne "hclk"} {
            lappend failures "lockup latch [plain $source] takes its scan input from no hclk register"
            continue
        }
        dict set lockups $source [list $last $name]
    }
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]] && ![dict exists $lockups [$inst getName]]} {
            lappend failures "lockup latch [plain [$inst getName]] lies on no scan hop from hclk to clk"
        }
    }
    if {![dict size $lockups] && ![llength $failures]} {
        lappend failures "no scan chain passes from hclk to clk, so the trace of the chains is in doubt"
    }

    # Each hop is timed to and from the latch on its own. A path from the hclk flop through the latch to the clk flop
    # exists only where the data arrives after the latch opens and borrows time, so a search through it finds nothing.
    dict for {latch pair} $lockups {
        lassign $pair last first
        set hops [list \
            "[plain $last] into [plain $latch]" [list -from [lindex [dict get $registers $last] 1] -to [pin_named $registers $latch D]] \
            "[plain $latch] into [plain $first]" [list -through [pin_named $registers $latch Q] -to [pin_named $registers $first SI]]]
        foreach {hop arguments} $hops {
            foreach {check delay} {setup max hold min} {
                set path_end [worst_path $delay $arguments]
                if {$path_end eq ""} {
                    lappend failures "hop $hop has no timed $check path"
                } else {
                    lappend summary "hop $check slack [describe $path_end]"
                }
                lappend sections [list "hop $check $hop" $delay $arguments]
            }
        }
    }
}

# report, under another name for a bad case so that the report of the database stays as it is
set report $report_dir/paths_${mode}_$corner.rpt
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    set report $report_dir/paths_${mode}_${corner}_[file rootname [file tail $::env(CASE)]].rpt
}
file mkdir $report_dir
set handle [open $report w]
puts $handle "paths of mode $mode at the $corner corner, $flow_dir/8_final.odb with $spef"
foreach line [concat $summary [lmap failure $failures {string cat "FAIL " $failure}]] {
    puts $handle $line
}
close $handle

foreach section $sections {
    lassign $section title delay arguments
    set handle [open $report a]
    puts $handle "\nsection $title"
    close $handle
    report_checks -path_delay $delay {*}$arguments -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $report
}

foreach line $summary {
    puts $line
}
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
