source flow/setup.tcl
read_checkpoint 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 is the only horizontal signal layer over the macro array, so its straps are as sparse as the drop budget allows.
# Every pair has VSS 2.6 um beyond VDD, which keeps M8 and M9 at the deck's 1 um spacing of wide straps, with M6 under M8 and M7 under M9.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.312 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.312 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Each strap layer is joined only to the next, since a stack from M5 to M8 leaves pads on M6 and M7 as tall as the M8 strap. The deck spaces V6, V7 and V8 wider than the LEF, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core M5 straps cross every macro, whose supply pins are horizontal bars on M4.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net, and each net in one piece
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint 4_pdn
