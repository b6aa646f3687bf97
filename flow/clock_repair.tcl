# Timing repair after the clock trees

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_checks.tcl
source flow/port_buffers.tcl
source flow/slack_report.tcl
set_mode func
use_corners {slow fast}
read_db $build/6_clock_tree.odb
source $wire_values

read_tree_constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# Repair limits, then setup at ss and hold at both corners. The lane launch paths and forwarded
# clocks are dont_touch from the tree stage, since their window was set by hand with one corner
# loaded.
source flow/clock_plan.tcl
hold_clock_trees 1
repair_design
repair_timing -setup -setup_margin 0.1

# Repair hold in the shift mode too. Setup repair ran on the functional mode alone, since the test
# modes run at 50 ns. The capture mode adds only its port and reset paths to the functional ones,
# so it is repaired once, after global routing.
add_shift_scenes {slow fast}
add_capture_scenes {slow fast}
repair_timing -hold -hold_margin 0.1
buffer_bare_inputs "clock repair"

hold_clock_trees 0
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_slacks clock_repair {slow fast shift_slow shift_fast capture_slow capture_fast} "Slack after the tree and repair, placement wires"

write_db $build/7_clock_repair.odb
write_def $build/7_clock_repair.def
