# SRAM path slacks and access budget at one corner

source flow/setup.tcl

set corner $::env(SRAM_CORNER)
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set rc [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]
set report_file $::env(SRAM_REPORT)
if {[info exists ::env(SRAM_SDC)]} {
    set func_sdc $::env(SRAM_SDC)
}

# Read the corner's cells, the layout and the sign-off extraction of that corner
if {$corner eq "ff"} {
    read_liberty $cell_kit/lib/$library.lib
    define_scene ff -liberty [list $library sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib \
        sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib]
}
read_db $::env(SRAM_ODB)
read_checked_sdc $func_sdc
read_spef $::env(SRAM_SPEF)
set_propagated_clock [all_clocks]

# Times on a path's report with the clock expanded: the macro's clock pin, the startpoint and the
# library check. The path's own points begin at the data pin, without the clock.
proc path_times {path_end kind macro} {
    set start [get_full_name [get_property $path_end startpoint]]
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    tee -variable text -quiet [list report_checks -path_delay $kind -from $from -to $to -format full_clock_expanded -digits 3]
    set times {}
    foreach line [split $text "\n"] {
        set words [regexp -inline -all {\S+} $line]
        if {[regexp {library (setup|hold) time} $line]} {
            dict set times check [expr {$kind eq "max" ? -[lindex $words 0] : [lindex $words 0]}]
            continue
        }
        if {[llength $words] < 4 || ![string is double -strict [lindex $words 1]]} {
            continue
        }
        set pin [lindex $words 3]
        if {![dict exists $times clock] && [string equal -length [string length "$macro/clk"] "$macro/clk" $pin]} {
            dict set times clock [lindex $words 1]
        } elseif {![dict exists $times start] && $pin eq $start} {
            dict set times start [lindex $words 1]
        }
    }
    foreach key {clock start check} {
        if {![dict exists $times $key]} {
            error "sram paths: no $key time in the report of the path from $start"
        }
    }
    return $times
}

# Worst path from or to a set of pins, as slack and path end
proc worst {kind args} {
    set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [lindex $ends 0]
}

# The macros, by name
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    lappend macros [get_full_name $cell]
    dict set macro_cell [get_full_name $cell] $cell
}
if {[llength $macros] != 9} {
    error "sram paths: [llength $macros] SRAM macros found, 9 expected"
}

# Pins of a macro whose own names match a pattern
proc macro_pins {cell pattern} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp $pattern [get_property $pin lib_pin_name]]} {
            lappend found $pin
        }
    }
    return $found
}

set output [open $report_file w]
puts $output "SRAM paths at $corner, func mode, with the sign-off extraction $rc (slacks and times in ns)"
puts $output ""
puts $output [format "%-32s %4s %8s %8s %8s %8s %8s %8s %8s %8s" macro port read read earliest latest input input setup hold]
puts $output [format "%-32s %4s %8s %8s %8s %8s %8s %8s %8s %8s" "" "" setup hold access access setup hold given given]
set failed 0
foreach macro [lsort $macros] {
    set cell [dict get $macro_cell $macro]
    foreach port {0 1} {
        set row {}
        set dout [macro_pins $cell "^dout$port\\\["]
        set connected 0
        foreach pin $dout {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 1} {
                incr connected
            }
        }

        # Read data into the block: setup and hold slack and the latest access time that meets setup
        if {$connected == 0} {
            lappend row unused unused - -
        } else {
            set late [worst max -from $dout]
            set early [worst min -from $dout]
            if {$late eq "" || $early eq ""} {
                error "sram paths: $macro port $port: read data untimed"
            }
            set times [path_times $late max $macro]
            set slack [get_property $late slack]
            set access [expr {[dict get $times start] - [dict get $times clock]}]
            set early_times [path_times $early min $macro]
            set early_access [expr {[dict get $early_times start] - [dict get $early_times clock]}]
            lappend row [format %.3f $slack] [format %.3f [get_property $early slack]] \
                [format %.3f [expr {$early_access - [get_property $early slack]}]] [format %.3f [expr {$access + $slack}]]
            if {$slack < 0 || [get_property $early slack] < 0} {
                incr failed
            }
        }

        # Inputs of the port: slacks and the setup and hold times that the block leaves the macro
        set inputs [macro_pins $cell "^(addr$port\\\[|csb$port\$|web$port\$|din$port\\\[|wmask$port\\\[)"]
        set late [worst max -to $inputs]
        set early [worst min -to $inputs]
        if {$late eq "" || $early eq ""} {
            error "sram paths: $macro port $port: inputs untimed"
        }
        set setup_slack [get_property $late slack]
        set hold_slack [get_property $early slack]
        set setup_given [expr {$setup_slack + [dict get [path_times $late max $macro] check]}]
        set hold_given [expr {$hold_slack + [dict get [path_times $early min $macro] check]}]
        lappend row [format %.3f $setup_slack] [format %.3f $hold_slack] [format %.3f $setup_given] [format %.3f $hold_given]
        if {$setup_slack < 0 || $hold_slack < 0} {
            incr failed
        }
        puts $output [format "%-32s %4s %8s %8s %8s %8s %8s %8s %8s %8s" $macro $port {*}$row]
    }
}
puts $output ""
puts $output "earliest and latest access: read data at the macro pin after its clock pin's falling edge that"
puts $output "still meets hold and setup"
puts $output "setup and hold given: the input setup and hold times that the macro may need and still be met"
close $output
puts [exec cat $report_file]
if {$failed > 0} {
    error "sram paths: $failed SRAM path groups fail at $corner"
}
