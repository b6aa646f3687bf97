# Lane spread at the pins

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_checks.tcl

set window 0.6
set clock_spread_limit 1.5

# One corner to a session, because the forwarded clocks mix corners when both are loaded
set corner $::env(LANE_CORNER)
if {![dict exists {ss slow ff fast} $corner]} {
    error "lane table: corner must be ss or ff, not $corner"
}
set scene [dict get {ss slow ff fast} $corner]
set rc [dict get {ss max ff min} $corner]
set out_dir $::env(OWN_BUILD)
set design $build/10_fill.odb
file mkdir $out_dir
set table_file $out_dir/lane_table_$corner.txt
if {[info exists ::env(OWN_CHECK_CASE)]} {
    set table_file $out_dir/lane_table_${corner}_case.txt
}

# Read the routed design in the functional mode, with the trees built
puts "lane table: reading $design at $scene with $rc RC"
use_corners $scene
read_db $design
source $wire_values
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing \
    -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

# Apply a bad case on top, for the self-test
if {[info exists ::env(OWN_CHECK_CASE)]} {
    puts "lane table: applying $::env(OWN_CHECK_CASE)"
    source $::env(OWN_CHECK_CASE)
}

# Read one arrival, and stop on one that the timer did not find
proc arrival {port property} {
    set value [get_property [get_ports $port] $property]
    if {![string is double -strict $value] || abs($value) > 1000.0} {
        error "lane table: no $property at $port ($value)"
    }
    return $value
}

set out [open $table_file w]
puts $out "Lane data against tx_fclk at the pins, $scene corner ($corner) with $rc RC, extracted wires, in ns"
puts $out "Early arrivals are set against the clock's early arrival, late against late, each over rise and fall."
puts $out "Window: each offset within +/-$window ns of the tx_fclk rising edge."
puts $out ""
puts $out [format "%-5s %-12s %9s %9s %9s %9s %9s  %s" lane port clk_early clk_late early late offset_min offset_max]

set failed 0
set early_clocks {}
set late_clocks {}
set lane_rows {}
for {set lane 0} {$lane < 4} {incr lane} {
    set clock_port [format {tx_fclk[%d]} $lane]
    set clock_early [arrival $clock_port arrival_min_rise]
    set clock_late [arrival $clock_port arrival_max_rise]
    lappend early_clocks $clock_early
    lappend late_clocks $clock_late

    # Compare every data bit and the control bit with the lane's clock
    set ports [list [format {tx_ctl[%d]} $lane]]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports [format {tx_data[%d]} [expr {8 * $lane + $bit}]]
    }
    set lane_min ""
    set lane_max ""
    foreach port $ports {
        set early [expr {min([arrival $port arrival_min_rise], [arrival $port arrival_min_fall])}]
        set late [expr {max([arrival $port arrival_max_rise], [arrival $port arrival_max_fall])}]
        set offset_min [expr {$early - $clock_early}]
        set offset_max [expr {$late - $clock_late}]
        puts $out [format "%-5d %-12s %9.3f %9.3f %9.3f %9.3f %+9.3f %+9.3f" $lane $port $clock_early $clock_late \
            $early $late $offset_min $offset_max]
        if {$lane_min eq "" || $offset_min < $lane_min} {
            set lane_min $offset_min
        }
        if {$lane_max eq "" || $offset_max > $lane_max} {
            set lane_max $offset_max
        }
    }
    set verdict pass
    if {$lane_min < -$window || $lane_max > $window} {
        set verdict FAIL
        incr failed
    }
    lappend lane_rows [format "%-5d %+10.3f %+10.3f  %s" $lane $lane_min $lane_max $verdict]
}

# Summarize each lane and the spread of the four forwarded clocks
puts $out ""
puts $out [format "%-5s %10s %10s  %s" lane earliest latest verdict]
foreach row $lane_rows {
    puts $out $row
}
set early_spread [expr {max(0.0, [tcl::mathfunc::max {*}$early_clocks] - [tcl::mathfunc::min {*}$early_clocks])}]
set late_spread [expr {max(0.0, [tcl::mathfunc::max {*}$late_clocks] - [tcl::mathfunc::min {*}$late_clocks])}]
set clock_spread [expr {max($early_spread, $late_spread)}]
set verdict pass
if {$clock_spread > $clock_spread_limit} {
    set verdict FAIL
    incr failed
}
puts $out ""
puts $out [format "tx_fclk spread %.3f ns (early %.3f, late %.3f), limit %.1f ns  %s" $clock_spread $early_spread \
    $late_spread $clock_spread_limit $verdict]
puts $out [expr {$failed ? "lane table: FAIL, $failed misses" : "lane table: PASS"}]
close $out
puts [exec cat $table_file]

if {$failed} {
    exit 1
}
