source tests/checks/corner_timing.tcl

# The margin rests on both clock trees as routed, so a database whose clocks are not routed is refused.
foreach port {clk hclk} {
    if {[[[$block findBTerm $port] getNet] getWire] eq "NULL"} {
        error "$::env(CHECK_DB) has no routed $port"
    }
}
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# The on-chip variation derates are kept. Clock and data arrivals below take their early or late
# value as a setup check would, without credit for the clock paths that the two ends share.

# payload bits of the RTL
set source [open rtl/command_crossing.v]
set widths {}
foreach {-> msb field} [regexp -all -inline {input\s+wire\s+\[(\d+):0\]\s+request_(\w+)} [read $source]] {
    dict set widths $field [expr {$msb + 1}]
}
close $source
if {![dict size $widths]} {
    error "rtl/command_crossing.v declares no payload"
}

# request flop and the first stage of its synchronizer
set request [get_cells -quiet {command_crossing.request$*}]
if {[llength $request] != 1} {
    error "[llength $request] cells are named as the request flop"
}
set sample [get_cells -quiet {command_crossing.request_sync.stage1_q*}]
if {[llength $sample] != 1} {
    error "[llength $sample] cells are named as the first stage of the request synchronizer"
}

# crossing endpoints
# The scan input of the first core flop after the fabric chain is an endpoint too, so only D pins are kept.
set copies {}
set sample_data ""
foreach end [find_timing_paths -from [all_registers -clock [get_clocks hclk]] -to [get_clocks clk] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$end pin]
    if {![string match */D [get_full_name $pin]]} continue
    if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $sample]} {
        set sample_data $pin
    } else {
        lappend copies $pin
    }
}
if {$sample_data eq ""} {
    error "no hclk register reaches the D pin of [get_full_name $sample]"
}

# After a search from a set of startpoints the graph holds no arrivals by launch, so the timing
# is brought up to date again before they are read.
sta::find_timing

# copy registers against the RTL
set counts {}
foreach pin $copies {
    if {![regexp {^command_crossing\.command_(\w+)\[\d+\]} [get_full_name $pin] -> field] || ![dict exists $widths $field]} {
        error "[get_full_name $pin] is reached from hclk but is no payload copy register"
    }
    dict incr counts $field
}
dict for {field width} $widths {
    set found [expr {[dict exists $counts $field] ? [dict get $counts $field] : 0}]
    if {$found < $width} {
        error "$found copy registers of $field are reached from hclk, fewer than its $width bits"
    }
}

# arrivals at a pin from the registers of one clock, as {launch clock pin, ps}
# The arrival property of a pin is the worst over every launch, and the core reset also reaches the
# synchronizer, so arrivals are read by launch. The crossing exceptions leave them untouched, clock
# latency included.
proc launches {pin clock edge side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \[v^\] .* crpr_pin (\\S+)" [$path tag] -> launch]} {
            lappend found [list [get_pins $launch] [sta::time_sta_ui [$path arrival]]]
        }
    }
    $paths finish
    return $found
}

# worst library check of one data edge at a register pin, with the register's clock pin
proc library_check {pin role edge} {
    set value ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set check [$edges next]
        if {[$check role] ne $role} continue
        foreach arc [$check timing_arcs] {
            if {[$arc to_edge_name] ne $edge} continue
            foreach delay [$check arc_delays $arc] {
                set delay [sta::time_sta_ui $delay]
                if {$value eq "" || $delay > $value} {
                    set value $delay
                    set clock_pin [$check from_pin]
                }
            }
        }
    }
    $edges finish
    if {$value eq ""} {
        error "[get_full_name $pin] has no $role check for a $edge"
    }
    return [list $value $clock_pin]
}

# falling request at the synchronizer
lassign [library_check $sample_data setup fall] sample_setup sample_clock
set sample_latency [get_property $sample_clock arrival_min_rise]
set request_arrival ""
foreach launch [launches $sample_data hclk fall max] {
    lassign $launch launch_pin arrival
    if {[get_full_name [get_cells -of_objects $launch_pin]] ne [get_full_name $request]} {
        error "[get_full_name $sample_data] is reached from [get_full_name $launch_pin] besides the request flop"
    }
    if {$request_arrival eq "" || $arrival > $request_arrival} {
        set request_arrival $arrival
        set request_latency [get_property $launch_pin arrival_max_rise]
    }
}
if {$request_arrival eq ""} {
    error "[get_full_name $sample_data] has no arrival from hclk"
}

# clk period and its setup uncertainty
# OpenSTA returns no clock uncertainty, so it is read from the report of the synchronizer's own setup check.
set period [get_property [get_clocks clk] period]
sta::redirect_string_begin
report_checks -from [get_clocks clk] -to $sample_data -path_delay max
set report [sta::redirect_string_end]
if {![regexp {\n\s*(-?[\d.]+)\s+[-\d.]+\s+clock uncertainty\n} $report -> uncertainty]} {
    error "no clock uncertainty in the setup check of [get_full_name $sample_data]"
}
set uncertainty [expr {-$uncertainty}]

# Every copy register is judged on its earliest payload edge, which must stay clear of its hold
# window until the request fall has met the synchronizer's setup one clk period later.
set worst ""
foreach pin $copies {
    set seen 0
    foreach edge {rise fall} {
        lassign [library_check $pin hold $edge] hold clock_pin
        set latency [get_property $clock_pin arrival_max_rise]
        foreach launch [launches $pin hclk $edge min] {
            lassign $launch launch_pin arrival
            set margin [expr {$period - $uncertainty + $sample_latency - $sample_setup \
                - $latency - $hold + $arrival - $request_arrival}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
                set worst [list $margin $pin $edge $arrival $latency $hold $launch_pin]
            }
            incr seen
        }
    }
    if {!$seen} {
        error "[get_full_name $pin] has no arrival from hclk"
    }
}
lassign $worst margin pin edge arrival latency hold launch_pin
set payload_latency [get_property $launch_pin arrival_min_rise]

puts [format "%s corner: %d payload bits, clk period %.1f ps less %.1f ps setup uncertainty" \
    $corner [llength $copies] $period $uncertainty]
puts [format "  synchronizer %s: clock %.1f ps, request fall %.1f ps, setup %.1f ps" \
    [get_full_name $sample] $sample_latency $request_arrival $sample_setup]
puts [format "  worst bit %s (%s): payload arrival %.1f ps, clock %.1f ps, hold %.1f ps, margin %.1f ps" \
    [get_full_name $pin] $edge $arrival $latency $hold $margin]
puts [format "  hclk skew %.1f ps from %s to the request flop, clk skew %.1f ps from the synchronizer to the copy" \
    [expr {$request_latency - $payload_latency}] [get_full_name $launch_pin] [expr {$latency - $sample_latency}]]

if {$margin < 0.0} {
    puts [format "FAIL crossing margin %.1f ps at %s at the %s corner" $margin [get_full_name $pin] $corner]
    exit 1
}
puts "pass crossing margin at the $corner corner"
exit 0
