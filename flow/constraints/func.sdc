# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional operation keeps scan_en low, which selects the functional data input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc
source /opt/signoff/sdc.tcl

# core ports
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 440 [get_ports core* -filter "direction == input"]
set_input_delay {*}$core_side -min 0 [get_ports core* -filter "direction == input"]
set_output_delay {*}$core_side -max 440 [get_ports core* -filter "direction == output"]
set_output_delay {*}$core_side -min 0 [get_ports core* -filter "direction == output"]

# descriptor channel
set_input_delay {*}$core_side -max 560 [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$core_side -min 0 [get_ports desc_* -filter "direction == input"]
set_output_delay {*}$core_side -max 560 [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$core_side -min 0 [get_ports desc_* -filter "direction == output"]

# AHB-Lite, with ahb_hresetn among its inputs
set fabric_side [at_mean_arrival hclk]
set_input_delay {*}$fabric_side -max 1000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_side -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_side -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_side -min 0 [get_ports ahb_* -filter "direction == output"]

# scan ports, idle in this mode
# Chain 0 begins with the hclk flops, so its input is timed against hclk. Against clk, the reference pin's latency would
# count into the arrival under the crossing bound below.
set fabric_chain [get_ports {scan_in[0]}]
set core_chains [get_ports scan_en]
foreach port [get_ports scan_in[*]] {
    if {$port ni $fabric_chain} {
        lappend core_chains $port
    }
}
set_input_delay {*}$fabric_side -max 555 $fabric_chain
set_input_delay {*}$fabric_side -min 0 $fabric_chain
set_input_delay {*}$core_side -max 555 $core_chains
set_input_delay {*}$core_side -min 0 $core_chains
set_output_delay {*}$core_side -max 555 [get_ports scan_out[*]]
set_output_delay {*}$core_side -min 0 [get_ports scan_out[*]]

# core reset
set_input_delay {*}$core_side 0 [get_ports rst_n]
# rst_n is asserted asynchronously and only clears the two reset_sync flops, so its path is bounded to one clk period instead of a cycle relation.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is resynchronized by reset_sync, so removal at its flops is not checked.
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# clk and hclk are asynchronous and only command_crossing's sync_cell stages and qualified payload registers join them, each path bounded to one clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the same bound in the other direction
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, as the synchronizers resolve any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same in the other direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
