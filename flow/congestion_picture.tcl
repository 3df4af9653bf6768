source flow/setup.tcl
read_checkpoint 7_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
set_global_routing_layer_adjustment M6 0.0

# The viewer's heat map reads the router's own grid, which a database does not keep, so the route is made again here
# in a session of the viewer.
global_route -congestion_iterations 100
gui::dump_heatmap Routing $report_dir/7_congestion_map.csv
