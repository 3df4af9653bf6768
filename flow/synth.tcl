yosys -import
package require json
source flow/settings.tcl

# A level whose RTL is a patched copy (revision r1) names its own design file.
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# kit views
set logic_libraries {}
foreach flavour $logic_flavours {
    lappend logic_libraries {*}[lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavour}_${synthesis_corner}_*.lib]]
}
set register_library [glob $kit_dir/lib/asap7sc7p5t_SEQ_${register_flavour}_${synthesis_corner}_*.lib]
set macro_libraries [lsort [glob $kit_dir/lib/fakeram*.lib]]
foreach library [concat $logic_libraries $macro_libraries] {
    read_liberty -overwrite -setattr liberty_cell -lib $library
}

# elaboration
read_slang --top $top --keep-hierarchy --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# generic synthesis
synth -top $top -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# splitnets adds its bit wires in an order that changes from run to run, and the netlist with it. write_rtlil -sort
# leaves the design in name order, and the file itself is not needed.
splitnets
write_rtlil -sort /dev/null
yosys rename -wire {t:$_*DFF*}

# Register words of 16 bits or more that share an enable get a clock gate in place of a hold multiplexer on every bit.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -min_net_size $gated_word_bits
yosys rename -enumerate -pattern inferred_gate_% t:ICGx1_ASAP7_75t_L

# registers in LVT
set dont_use_arguments {}
foreach pattern $dont_use_cells {
    lappend dont_use_arguments -dont_use $pattern
}
dfflibmap -liberty $register_library {*}$dont_use_arguments
opt
setundef -zero

# logic
set constraints $flow_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set library_arguments {}
foreach library $logic_libraries {
    lappend library_arguments -liberty $library
}
# ABC's own script less its buffering pass, since repair_design buffers after placement where wires need it
set script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,$abc_target_ps;&put;upsize,-D,$abc_target_ps;dnsize,-D,$abc_target_ps;stime,-p"
abc -script $script {*}$library_arguments {*}$dont_use_arguments -constr $constraints

# one flat level, cells named after their instance path
yosys rename -enumerate
flatten
splitnets
write_rtlil -sort /dev/null
opt_clean -purge

# scan flops and inferred clock gates with their scan enable on scan_en, scan_in left open until stitching
techmap -map flow/scan_flops.v
yosys cd $top
foreach cell [tee -q -s result.string select -list t:SDFH* t:ICG* n:*inferred_gate_* %i] {
    connect -port [string range $cell [string length $top/] end] SE scan_en
}
yosys cd ..
opt_clean -purge

# tie cells and feed-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# reports and netlist
file mkdir $report_dir
foreach library $macro_libraries {
    lappend library_arguments -liberty $library
}
tee -q -o $report_dir/synth_stat.txt stat {*}$library_arguments
write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
