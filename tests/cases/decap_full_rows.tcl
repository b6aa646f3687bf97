# Bad input for the decap stage: the global-route database with every free site already filled

source flow/setup.tcl
read_db $::env(CASE_SOURCE)/8_global_route.odb
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_db $build/8_global_route.odb
