# Timing view of the routed design at one corner and mode

source flow/handoff_corner.tcl
read_db $build/10_fill.odb

# Copy the mode's constraints without set_driving_cell, which the view would count into every arc
set mode $::env(HANDOFF_MODE)
set input [open constraints/osm_top.$mode.sdc]
set lines [split [read $input] "\n"]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "hand-off: constraints/osm_top.$mode.sdc has no set_driving_cell to take out"
}
set sdc $work/osm_top.$mode.undriven.sdc
set output [open $sdc w]
puts -nonewline $output [join $kept "\n"]
close $output

read_mode_sdc $sdc
read_spef $spef

set view $handoff/osm_top.$mode.$corner.lib
write_timing_model -library_name osm_top_${mode}_$corner -cell_name osm_top $view
puts "hand-off: wrote $view from $sdc and $spef"
