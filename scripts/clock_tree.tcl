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
puts $out [expr {$failed ? "clock tree $corner: FAIL, $failed clocks miss" : "clock tree $corner: PASS"}]
close $out
puts [exec cat $table_file]

if {$failed} {
    exit 1
}
