# Clock leaf with a slow buffer

# Give the buffer that drives the first core_clk register 2 ns of delay, as a leaf buffer left
# far too small for its load would have
set sink [lindex [register_clock_pins core_clk] 0]
set leaf_net [get_nets -of_objects $sink]
set leaf_buffer [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
set input_pin [get_pins -of_objects $leaf_buffer -filter "direction == input"]
set output_pin [get_pins -of_objects $leaf_buffer -filter "direction == output"]
puts "clock tree case: 2.0 ns through [get_full_name $leaf_buffer]"
set_assigned_delay -cell -from $input_pin -to $output_pin 2.0
