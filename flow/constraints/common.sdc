# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {desc_* ahb_*} -filter "direction == output"]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
