# shift clocks, both driven by the tester in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Shifting holds scan_en high, which selects the scan input of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/common.sdc
source /opt/signoff/sdc.tcl

# scan ports
set core_side [at_mean_arrival clk]
set_input_delay {*}$core_side -max 4000 [get_ports scan_in[*]]
set_input_delay {*}$core_side -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_side -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$core_side -min 0 [get_ports scan_out[*]]

# functional ports, held by the tester
set_input_delay {*}$core_side -max 4000 [get_ports {core* desc_* scan_en} -filter "direction == input"]
set_input_delay {*}$core_side -min 0 [get_ports {core* desc_* scan_en} -filter "direction == input"]
set_output_delay {*}$core_side -max 4000 [get_ports {core* desc_*} -filter "direction == output"]
set_output_delay {*}$core_side -min 0 [get_ports {core* desc_*} -filter "direction == output"]
set fabric_side [at_mean_arrival hclk]
set_input_delay {*}$fabric_side -max 4000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_side -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_side -max 4000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_side -min 0 [get_ports ahb_* -filter "direction == output"]

# Shifting captures only at the scan inputs, so the functional data inputs of clk registers carry nothing from hclk
# in this mode and their hold checks are removed. The scan inputs stay timed, the lockup latch into the first clk flop
# of its chain among them, and setup stays timed everywhere.
set_false_path -hold -from [get_clocks hclk] -to [get_pins -of_objects [all_registers -clock clk -cells] -filter "direction == input && lib_pin_name != SI && lib_pin_name != CLK && lib_pin_name != clk"]

# core reset
set_input_delay {*}$core_side 0 [get_ports rst_n]
# rst_n is asserted asynchronously and only clears the two reset_sync flops, so its path is bounded to one core clock period of the functional mode.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is resynchronized by reset_sync, so removal at its flops is not checked.
set_false_path -hold -from [get_ports rst_n]
