# Clock tree skew and insertion delay

source flow/setup.tcl
source flow/clock_checks.tcl

# Targets of the specification: skew and insertion delay in ns
set targets {core_clk {0.6 3.5} lclk {0.5 3.0}}

# One corner to a session, with its own cell library and RC rules
set corner $::env(TREE_CORNER)
set corners {
    ss {sky130_fd_sc_hd__ss_100C_1v60 max}
    tt {sky130_fd_sc_hd__tt_025C_1v80 nom}
    ff {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {![dict exists $corners $corner]} {
    error "clock tree: corner must be ss, tt or ff, not $corner"
}
lassign [dict get $corners $corner] library rc
set out_dir $::env(OWN_BUILD)
file mkdir $out_dir
set table_file $out_dir/clock_tree_$corner.txt
if {[info exists ::env(OWN_CHECK_CASE)]} {
    set table_file $out_dir/clock_tree_${corner}_case.txt
}

# Read the routed design in the functional mode, with the trees built
puts "clock tree: reading $build/10_fill.odb at $library with $rc RC"
if {[llength [get_libs -quiet $library]] == 0} {
    read_liberty $cell_kit/lib/$library.lib
}
define_scene $corner -liberty [list $library sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib \
    sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib]
read_db $build/10_fill.odb
source $wire_values
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing \
    -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

# Apply a bad case on top, for the self-test
if {[info exists ::env(OWN_CHECK_CASE)]} {
    puts "clock tree: applying $::env(OWN_CHECK_CASE)"
    source $::env(OWN_CHECK_CASE)
}

# Collect the late arrival of the rising edge at every sink, which carries no uncertainty
proc sink_arrivals {clock} {
    set pins [register_clock_pins $clock]
    if {$clock eq "core_clk"} {
        foreach macro [sram_cells] {
            lappend pins [get_pins [get_full_name $macro]/clk0] [get_pins [get_full_name $macro]/clk1]
        }
    }
    if {[llength $pins] == 0} {
        error "clock tree: no sinks found on $clock"
    }
    set arrivals {}
    foreach pin $pins {
        set value [late_arrival $pin]
        if {![string is double -strict $value] || abs($value) > 1000.0} {
            error "clock tree: no arrival at [get_full_name $pin] ($value)"
        }
        lappend arrivals [list $value [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

set out [open $table_file w]
puts $out "Clock tree at $library with $rc RC, extracted wires, in ns"
puts $out "Late arrival of the rising edge at register clock pins (SRAM clock pins too for core_clk), with the"
puts $out "constraints' derates and without uncertainty. Skew is the latest sink less the earliest."
puts $out ""
puts $out [format "%-9s %6s %8s %8s %8s %7s %7s %9s %8s  %s" clock sinks min mean max skew limit insertion limit verdict]

set failed 0
set extremes {}
foreach clock {core_clk lclk hclk} {
    set arrivals [sink_arrivals $clock]
    set values [lmap entry $arrivals {lindex $entry 0}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set skew [expr {$high - $low}]
    set verdict pass
    set skew_limit -
    set insertion_limit -
    if {[dict exists $targets $clock]} {
        lassign [dict get $targets $clock] skew_limit insertion_limit
        if {$skew > $skew_limit || $high > $insertion_limit} {
            set verdict FAIL
            incr failed
        }
    } else {
        set verdict "no target"
    }
    puts $out [format "%-9s %6d %8.3f %8.3f %8.3f %7.3f %7s %9.3f %8s  %s" $clock [llength $values] $low \
        [mean $values] $high $skew $skew_limit $high $insertion_limit $verdict]
    lappend extremes [format "%-9s earliest %8.3f %s" $clock {*}[lindex $arrivals 0]]
    lappend extremes [format "%-9s latest   %8.3f %s" $clock {*}[lindex $arrivals end]]
}

puts $out ""
puts $out "Earliest and latest sinks"
foreach line $extremes {
    puts $out $line
}
# The SRAM clock gates: arrival at each gate's clock pin and at the macro pin that it drives, and the
# tree's stages from the core_clk port to the gate. The stages of a cell are counted once.
array set stages {}
proc tree_stages {pin} {
    global stages
    set count 0
    set cells {}
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[info exists stages($name)]} {
            return [list [expr {$count + [lindex $stages($name) 0]}] [concat $cells [lindex $stages($name) 1]]]
        }
        lappend cells [get_property $cell ref_name]
        incr count
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            error "clock tree: $name on the clock path has [llength $pin] inputs"
        }
    }
    return [list $count $cells]
}
puts $out ""
puts $out "SRAM clock gates of core_clk: arrival at the gate's clock pin and at the macro pin, tree stages above the gate"
puts $out [format "%-34s %4s %8s %8s %8s %7s" macro pin gate_clk macro gate stages]
set gate_latest 0.0
foreach macro [sram_cells] {
    foreach port {0 1} {
        set sram_pin [get_pins [get_full_name $macro]/clk$port]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sram_pin] -filter "direction == output"]]
        if {![string match "*dlclkp*" [get_property $driver ref_name]]} {
            error "clock tree: [get_full_name $sram_pin] is driven by [get_property $driver ref_name], not by its clock gate"
        }
        set gate_clk [late_arrival [clock_pin $driver]]
        set at_pin [late_arrival $sram_pin]
        set gate_latest [expr {max($gate_latest, $gate_clk)}]
        lassign [tree_stages [clock_pin $driver]] count cells
        puts $out [format "%-34s clk%d %8.3f %8.3f %8.3f %7d" [string map {.u_macro ""} [get_full_name $macro]] \
            $port $gate_clk $at_pin [expr {$at_pin - $gate_clk}] $count]
    }
}
puts $out [format "latest arrival at an SRAM gate's clock pin: %.3f ns" $gate_latest]
set tree_cells {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match "clkbuf_*" $name] || [regexp {^(lane[0-3]_clock|framer_clock|sram_clock_delay)} $name] ||
        [string match "*u_fwd.*" $name] || [string match "*__sdlclkp_*" $master]} {
        dict incr tree_cells [string map {sky130_fd_sc_hd__ ""} $master]
    }
}
set listed [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $tree_cells] {format "%s %d" $master $count}]
puts $out "cells of the clock trees, all clocks (the tree builder's cells, named clkbuf_*, the flow's own leaf and"
puts $out "delay cells, the lane forwarding cells and the clock gates): [join $listed {, }]"
puts $out ""
puts $out [expr {$failed ? "clock tree $corner: FAIL, $failed clocks miss" : "clock tree $corner: PASS"}]
close $out
puts [exec cat $table_file]

if {$failed} {
    exit 1
}
