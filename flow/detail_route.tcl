# Detailed routing

source flow/setup.tcl
read_db $build/8_decap.odb
source $wire_values
source flow/clock_checks.tcl
read_tree_constraints

set_routing_layers -signal met1-met4 -clock met3-met4
read_guides $build/8_global_route.guide

# Route on met1 to met4 and cure the antennas that remain at the end
set report_dir $build/reports
file mkdir $report_dir
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# Count what is left: router violations and antennas
detailed_route -check_only -output_drc $report_dir/detail_route_check.rpt -verbose 0
set input [open $report_dir/detail_route_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $input]]
close $input
set antennas [check_antennas -report_file $report_dir/detail_route_antennas.rpt]
puts "detail route: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "detail route: $violations router violations and $antennas antenna violations left"
}
check_placement
global_connect

write_db $build/9_detail_route.odb
write_def $build/9_detail_route.def
