# Parasitics of the routed design at one corner

source flow/handoff_corner.tcl
read_db $build/10_fill.odb

# Extract with the kit's rules: maximum RC at ss, nominal at tt, minimum at ff
puts "hand-off: extracting at $corner with $rc RC"
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $spef
puts "hand-off: wrote $spef"
