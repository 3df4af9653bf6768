# The request reaches the first stage of its synchronizer late, through a net delay that is
# planted on the stage's D pin. The crossing margin check must fail at both corners.
set sample [get_pins {command_crossing.request_sync.stage1_q*/D}]
set driver [get_pins -of_objects [get_nets -of_objects $sample] -filter "direction == output"]

# One clk period (1111 ps) is more than the margin at either corner, which is about 1 ns.
# OpenROAD does not export set_annotated_delay, so the command behind it in the sta namespace is called.
sta::set_assigned_delay -net -from $driver -to $sample 1111
puts "spoiled: [get_full_name $driver] reaches [get_full_name $sample] 1111 ps late"
