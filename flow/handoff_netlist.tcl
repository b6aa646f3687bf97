# Final netlists of the routed design

set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
set_thread_count 4
read_db $build/10_fill.odb

write_verilog $handoff/osm_top.v
puts "hand-off: wrote $handoff/osm_top.v"

# Write the supply connections too, for the chip's LVS
write_verilog -include_pwr_gnd $handoff/osm_top.pg.v
puts "hand-off: wrote $handoff/osm_top.pg.v"
