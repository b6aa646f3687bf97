# Hand-off session at one corner

set build $::env(FLOW_BUILD)
set views $build/views
set handoff $::env(HANDOFF_BUILD)
set corner $::env(HANDOFF_CORNER)
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count 4

# One corner to a session, because a timing view written with several corners loaded takes the
# slow corner's clock-to-output
if {![dict exists {ss max tt nom ff min} $corner]} {
    error "hand-off: corner must be ss, tt or ff, not $corner"
}
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set rc [dict get {ss max tt nom ff min} $corner]
set spef $handoff/osm_top.$corner.spef
set work $handoff/work
file mkdir $work

# Read the corner's cells and the typical SRAM views
read_liberty $cell_kit/lib/$library.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

# Read a mode's constraints as the routed block sees them: port budgets against the built tree
proc read_mode_sdc {file} {
    set ::clock_tree_built 1
    read_sdc $file
    set_propagated_clock [all_clocks]
}
