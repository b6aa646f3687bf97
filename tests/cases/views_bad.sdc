current_design views_bad
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {d_in}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {d_in}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {q_out}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q_out}]
