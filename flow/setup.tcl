# Flow set-up for every stage

set build $::env(FLOW_BUILD)
set views $build/views
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set func_sdc constraints/osm_top.func.sdc

# Configuration's layout settings
set config osm_top
if {[info exists ::env(OSM_CONFIG)] && $::env(OSM_CONFIG) ne ""} {
    set config $::env(OSM_CONFIG)
}
source flow/config/$config.tcl

set_thread_count 4

# Slow corner only, with the typical SRAM views
read_liberty $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

# Keep repair off and2_0, whose nitride poly cut breaks npc.2 beside several common cells
set_dont_use sky130_fd_sc_hd__and2_0

set wire_values $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Check that every name or pattern of a constraint file finds something, then read the file
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::unchecked_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            set patterns [lindex $args end]
            if {[llength $found] == 0} {
                error "QUERY $args matches nothing"
            }
            if {[lsearch -regexp $args {^-(of_objects|filter|regexp)}] < 0 && [llength $patterns] > 1} {
                foreach pattern $patterns {
                    if {[llength [::unchecked_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::unchecked_$query $query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# Stop on endpoints that the constraints leave untimed, but for the forwarded clock ports, which
# are clock sources and carry no data check
proc check_constrained {} {
    set forwarded {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend forwarded [get_full_name $source]
        }
    }
    tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
    set open {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^(Warning:|\[[A-Z]+ )} $name] || $name in $forwarded} {
            continue
        }
        lappend open $name
    }
    if {[llength $open] > 0} {
        error "check_setup: [llength $open] unconstrained or unclocked: [lrange $open 0 9]"
    }
    puts "check_setup: clean but for [llength $forwarded] clock sources"
}

# Functional constraints, with the scan enable and test mode freed so that the shift paths and their
# buffer trees are repaired as well
proc read_flow_constraints {} {
    read_checked_sdc $::func_sdc
    check_constrained
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_input_delay -clock core_clk 0.0 [get_ports {scan_en test_mode}]
}
