# floorplan
set target_utilization 0.60
set frozen_core {203.04 152.28}
set macro_script flow/compact/macros.tcl
set context_slot below
set context_channel 12.0

# The updated kit withdraws the delay cells, so hold is mended with the smallest buffers it keeps.
set cts_hold_cells {}
set hold_cells {}

# post-route repair
set repair_corners {slow typical fast}
set repair_design_corners {slow typical fast}
set postroute_margin 15
set parasitics_before_constraints 1
# The last round mends slew and capacitance before hold, as the ECO's electrical step does, since the route of the
# second round left 10 pins over their slew limit in run 033. The 15% margin covers the largest rise measured from
# rerouted neighbours, 14.7% in run 031.
set hold_round_electrical 1
# The clock balancing of the post-route rounds moves no cell but new and resized ones (run 036).
set balance_keeps_placement 1
# A net that the clock tuning gives a new pin is timed on the placement estimate, since its extracted wires reach no
# new pin: in run 036's round 1, a split buffer on a routed net was timed at its driver's output, 43.5 ps before its
# routed arrival, and the balancing padded its subtree as early.
set estimate_changed_nets 1
# The last round balances the clock tree on the second round's routed wires before it mends hold: on run 038's
# wires, 63.3 ps of skew at SS after its route, against 87.1 ps in run 038 (run 037).
set hold_round_balance 1
# The last round's route took 12.1 to 18.5 ps of hold at FF in run 037's trials: +1.5 ps from this margin.
set hold_round_margin 20

# targets held by the floorplan and scan check
set placed_utilization_limit 0.70
set macros_against_edges {*walk_cache* north *realm_context* west}
set macros_clear_of_pins {*realm_context* west}
