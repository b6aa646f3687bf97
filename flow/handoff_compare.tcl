# Port timing of the functional view against the routed design at one corner

source flow/handoff_corner.tcl

set side $::env(HANDOFF_SIDE)
set figures_file $work/ports.$corner.design.txt

# Read the routed design with its parasitics, or the view in a top that only instantiates it
set netlist $handoff/osm_top.v
if {$side eq "design"} {
    read_db $build/10_fill.odb
} else {
    set ports {}
    set declarations {}
    set connections {}
    set input [open $netlist]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "    $direction $range$name;"
            lappend connections "        .$name\($name\)"
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $input
    if {[llength $ports] == 0} {
        error "compare: no ports in $netlist"
    }
    set wrapper $work/osm_top_view.v
    set output [open $wrapper w]
    puts $output "module osm_top_view ([join $ports {, }]);"
    puts $output [join $declarations "\n"]
    puts $output "    osm_top u_block (\n[join $connections ",\n"]\n    );\nendmodule"
    close $output
    set view $handoff/osm_top.func.$corner.lib
    read_liberty $view
    read_verilog $wrapper
    link_design osm_top_view
}

# Keep the mode's derates in both sessions. The view's clock-to-output arcs are written without
# them, while its setup and hold checks already hold them and take no cell derate again.
read_mode_sdc $work/osm_top.func.undriven.sdc
if {$side eq "design"} {
    read_spef $spef
}

# Set the compared budgets against the clock pin in both sessions, because the view has no tree
# for a reference pin. The framer inputs and the lanes are timed against pins already.
set_input_delay -clock core_clk -max 4.8 [get_ports {cli_data[0]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {cli_data[0]}]
set_output_delay -clock core_clk -max 5.4 [get_ports cli_ready]
set_output_delay -clock core_clk -min 0.0 [get_ports cli_ready]
set_input_delay -clock hclk -max 11.0 [get_ports {hwdata[0]}]
set_input_delay -clock hclk -min 0.0 [get_ports {hwdata[0]}]
set_output_delay -clock hclk -max 11.0 [get_ports {hrdata[0]}]
set_output_delay -clock hclk -min 0.0 [get_ports {hrdata[0]}]

# Collect setup and hold slack at each compared port, and the arrival at each output
set compared {cli_data[0] cli_ready hwdata[0] hrdata[0] fr_slot tx_data[0] tx_ctl[3]}
set figures {}
foreach name $compared {
    set port [get_ports $name]
    set properties {slack_max slack_min}
    if {[get_property $port direction] eq "output"} {
        lappend properties arrival_max_rise arrival_min_rise
    }
    foreach property $properties {
        set value [get_property $port $property]
        if {![string is double -strict $value] || abs($value) > 1000.0} {
            error "compare: no $property at $name ($value) on the $side side"
        }
        dict set figures $name.$property $value
    }
}
if {$side eq "design"} {
    set output [open $figures_file w]
    dict for {key value} $figures {
        puts $output "$key $value"
    }
    close $output
    puts "compare: design figures at $corner in $figures_file"
    exit 0
}

# Print the view's figures beside the design's
set input [open $figures_file]
set design [dict create {*}[read $input]]
close $input
set table $handoff/ports.$corner.txt
set output [open $table w]
puts $output "Ports at $corner, routed design with its SPEF against the functional view, in ns"
puts $output [format "%-12s %-13s %9s %9s %10s" port figure design view difference]
foreach key [dict keys $figures] {
    regexp {^(.*)\.([a-z_]+)$} $key -> name property
    set label [dict get {slack_max {setup slack} slack_min {hold slack} arrival_max_rise {late arrival} \
        arrival_min_rise {early arrival}} $property]
    set expected [dict get $design $key]
    set found [dict get $figures $key]
    puts $output [format "%-12s %-13s %9.3f %9.3f %+10.3f" $name $label $expected $found [expr {$found - $expected}]]
}
close $output
puts [exec cat $table]
