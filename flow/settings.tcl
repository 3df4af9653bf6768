set design_name delphinium_mmu
# Build folders, which make passes on so that a second build can run beside the main one.
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports

# synthesis
set synthesis_corner SS
set logic_flavours {LVT RVT SLVT}
set register_flavour LVT
set register_suffix L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set abc_target_ps 1111
set gated_word_bits 16
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
set site asap7sc7p5t
set target_utilization 0.54
set aspect_ratio [expr {4.0 / 3.0}]
set frozen_core {216.00 162.00}
set macro_script flow/macros.tcl
set core_margin_x 2.16
set core_margin_y 1.62
set array_south 22.0
set array_west_gap 4.32
set array_channel 12.0
set array_row_gap 2.0
set walk_cache_channel 12.0
# The top pin of a walk-cache tag macro lies on its edge, and with the data macro abutting, its wire broke the M4 spacing.
set walk_cache_row_gap 0.48
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_order_file flow/pin_order.cfg
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.192
set pin_width 0.024
set pin_length 0.192
set pin_corner_clearance 4.32
set track_offset 0.012
set track_pitch 0.048

# power grid
set supply_pin_layer M9

# placement
set placement_density 0.55
set cell_padding 0
set repair_margin 10
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
set wire_capacitance_scale 1.2
# delay cells freed for hold repair alone, the two smaller ones in the clock tree stage
set cts_hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}
set hold_cells {*/HB*xp67_ASAP7_75t_R}

# post-route repair
set repair_corners {slow fast}
set repair_design_corners {}
set postroute_margin 0
set parasitics_before_constraints 0
# whether the round that mends hold first mends slew and capacitance at every repair corner (flow/postroute.tcl)
set hold_round_electrical 0
# whether the post-route clock balancing legalizes only new and resized cells (flow/postroute_clock.tcl)
set balance_keeps_placement 0
# whether the post-route rounds time a net whose pins differ from its extracted wires on the placement estimate
# (flow/postroute.tcl)
set estimate_changed_nets 0
# whether the round that mends hold balances the clock tree first, after its slew split (flow/postroute.tcl)
set hold_round_balance 0
# hold margin of the round that mends hold, in ps (flow/postroute.tcl)
set hold_round_margin 10

# scan
set scan_chain_count 24
set lockup_latch DLLx1_ASAP7_75t_L

# targets held by the floorplan and scan check
set placed_utilization_limit 0.60
set slvt_share_limit 0.32
# pattern and edge pairs, for macros against a core edge and for macros whose halo keeps clear of an edge's pins
set macros_against_edges {*walk_data* north *realm_context* north *realm_context* west}
set macros_clear_of_pins {}

# A derivative level names its own settings file, read last.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
