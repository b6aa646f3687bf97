# Timing of the line error toggle's paths at one corner

# One corner to a session, in both modes, on extracted wires
source flow/setup.tcl
source flow/clock_checks.tcl
set corner $::env(ECO_CORNER)
set table $::env(ECO_TABLE)
set srams {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib}
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80
    fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set rc [dict get {slow max typical nom fast min} $corner]
if {$corner ne "slow"} {
    read_liberty $cell_kit/lib/$library.lib
}
set_mode func
define_scene $corner -liberty [concat $library $srams]
read_db $build/10_fill.odb
source $wire_values
read_tree_constraints
read_sdc -mode shift constraints/osm_top.shift.sdc
define_scene shift_$corner -mode shift -liberty [concat $library $srams]
set_mode func
extract_parasitics -for_timing \
    -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre

# Worst setup and hold slack into each register of the change, and from its output
set registers {u_lane.error_toggle* u_lane.error_backlog\[0\]* u_lane.error_backlog\[1\]*}
set rows {}
foreach scene [list $corner shift_$corner] {
    foreach pattern $registers {
        set cell [get_cells $pattern]
        set name [get_full_name $cell]
        foreach {direction option} {into -to from -from} {
            set pin [get_pins -of_objects $cell -filter [expr {$direction eq "into" ? "name == D" : "name == Q"}]]
            set slacks {}
            foreach kind {max min} {
                set path [find_timing_paths $option $pin -path_delay $kind -scene $scene]
                if {[llength $path] == 0} {
                    lappend slacks none
                } else {
                    lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
                }
            }
            lappend rows [list $scene $name $direction {*}$slacks]
            puts [format "eco paths: %-14s %-36s %-4s setup %8s hold %8s" $scene $name $direction {*}$slacks]
        }
    }
}
set output [open $table w]
puts $output "scene register direction setup hold"
foreach row $rows {
    puts $output [join $row " "]
}
close $output
puts "eco paths: wrote $table"
