# Placement timing at the slow corner

source flow/setup.tcl
read_db $build/5_detail_place.odb
source $wire_values
read_checked_sdc $func_sdc
estimate_parasitics -placement

set report_dir $build/reports
file mkdir $report_dir

# Worst and total negative slack of each capture clock, from the list of all endpoints
proc slack_table {kind file} {
    tee -file $file -quiet [list report_checks -path_delay $kind -group_path_count 1000000 -format end]
    set group ""
    set rows {}
    set input [open $file]
    foreach line [split [read $input] "\n"] {
        if {[regexp {group (.+)$} $line -> name]} {
            set group $name
            dict set rows $group [list "" 0.0 0]
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            lassign [dict get $rows $group] worst total failing
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set rows $group [list $worst $total $failing]
        }
    }
    close $input
    return $rows
}
set setup [slack_table max $report_dir/setup_endpoints.rpt]
set hold [slack_table min $report_dir/hold_endpoints.rpt]
set summary [open $report_dir/clocks.rpt w]
puts $summary "Slack at ss_100C_1v60 with ideal clocks and placement wires, in ns"
puts $summary [format "%-16s %9s %10s %8s %9s %10s %8s" group setup_WNS setup_TNS failing hold_WNS hold_TNS failing]
dict for {group row} $setup {
    set other [expr {[dict exists $hold $group] ? [dict get $hold $group] : {- 0.0 0}}]
    puts $summary [format "%-16s %9s %10.3f %8d %9s %10.3f %8d" $group {*}$row {*}$other]
}
close $summary
puts [exec cat $report_dir/clocks.rpt]

# Pool read paths: port-1 data of each bank to the capture register
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match "u_pool*" [$inst getName]]} {
        lappend banks [$inst getName]
    }
}
set pool_report [open $report_dir/pool_read.rpt w]
puts $pool_report [format "%-34s %9s %9s %9s" bank x_um y_um slack_ns]
foreach name [lsort -dictionary $banks] {
    set inst [$block findInst $name]
    set data_pins [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name =~ dout1*"]
    set paths [find_timing_paths -path_delay max -through $data_pins -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    lassign [$inst getLocation] x y
    puts $pool_report [format "%-34s %9.1f %9.1f %9s" [string map {\\ {}} $name] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $slack]
}
close $pool_report
puts [exec cat $report_dir/pool_read.rpt]
set all_data_pins [get_pins -of_objects [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" u_pool*] \
    -filter "name =~ dout1*"]
tee -file $report_dir/pool_read_paths.rpt -quiet \
    [list report_checks -path_delay max -through $all_data_pins -group_path_count 3 -fields {slew cap fanout}]

# Worst paths of each clock
tee -file $report_dir/setup_paths.rpt -quiet {report_checks -path_delay max -group_path_count 3}
tee -file $report_dir/hold_paths.rpt -quiet {report_checks -path_delay min -group_path_count 3}
report_wns
report_tns
