# Global routing, repair on routed wires and antennas

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_checks.tcl
source flow/port_buffers.tcl
source flow/slack_report.tcl
set_mode func
use_corners {slow fast}
read_db $build/7_clock_repair.odb
source $wire_values
read_tree_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Signals on met1 to met4, clock trunks on met3 and met4; met5 carries only the grid
set_routing_layers -signal met1-met4 -clock met3-met4

# Clock nets above the leaves on their wider rules
source flow/clock_plan.tcl
assign_clock_rules

# Keep capacity in hand on the lower layers, where the cell pins and rails crowd the tracks, so
# that detailed routing finds room. Set here and not before placement, because the placer would
# read them as congestion and spread the logic band. Heavier cuts (0.6 and 0.45 on met1 and met2)
# left up to 262 tracks over the cut capacity beside the core_clk pin and the client bus, where the
# logic band is densest, and 0.25 still left single tracks over there, while the layers are used to
# only 11 to 15% overall and detailed routing closes in a few passes. A cut of 0.1 on met3 left two
# horizontal edges one track over at the mouth of the channel east of pool bank 1, with raw tracks
# free, so met3 is not cut (met3 is 16% used). The configuration gives the cuts
# (flow/config).
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Stop on any edge over its cut capacity, which the router otherwise accepts while raw tracks
# remain
proc checked_global_route {args} {
    tee -variable messages [list global_route {*}$args]
    if {[regexp {GRT-9010[^\n]*} $messages found]} {
        error "global route: overflow left: $found"
    }
}

set report_dir $build/reports
file mkdir $report_dir
checked_global_route -congestion_report_file $report_dir/global_route_congestion.rpt -congestion_iterations 100 -verbose

# Repair timing on the routed wires, rerouting only what the repair touched
estimate_parasitics -global_routing
report_slacks global_route_before_repair {slow fast} "Slack on global routes before repair"
global_route -start_incremental

# Balance the SRAM clock pins again on the routed wires, where the long nets into the macros read
# up to 0.39 ns earlier than their registers at ss, before hold repair sees them
balance_sram_clocks {estimate_parasitics -global_routing}
hold_clock_trees 1
repair_design
repair_timing -setup -setup_margin 0.05
add_shift_scenes {slow fast}

# Repair hold and removal in the capture mode too, where the reset inputs reach the reset
# synchronizers' own flops straight from their ports and release against the tree
add_capture_scenes {slow fast}
repair_timing -hold -hold_margin 0.1
buffer_bare_inputs "global route"
hold_clock_trees 0
detailed_placement
global_route -end_incremental

# Route every net again from the repaired placement. The incremental update reroutes only near the
# touched nets, and at the macro row's south edge it left single edges over the cut capacity.
checked_global_route -congestion_iterations 100

# Repair antennas with diodes, keeping 30% below the ratio limits. The SRAM inputs count because
# their run-time LEF gives each a gate area.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
check_placement
global_connect
check_antennas -report_file $report_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
report_slacks global_route {slow fast shift_slow shift_fast capture_slow capture_fast} "Slack on global routes after repair"

write_guides $build/8_global_route.guide
write_db $build/8_global_route.odb
write_def $build/8_global_route.def
