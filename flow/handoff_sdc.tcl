# Stand-alone constraints of one mode, written from the routed design

source flow/handoff_corner.tcl
read_db $build/10_fill.odb

set mode $::env(HANDOFF_MODE)
set written $handoff/osm_top.$mode.sdc
set figures_file $work/osm_top.$mode.slack.txt

# The first session reads the project's constraints and writes them out, with the port budgets
# set against the tree's reference pins. The second reads the written file alone and must time
# every port exactly as the first did.
set again [expr {[info exists ::env(HANDOFF_SDC_AGAIN)] && $::env(HANDOFF_SDC_AGAIN)}]
if {$again} {
    read_mode_sdc $written
} else {
    read_mode_sdc constraints/osm_top.$mode.sdc
}
read_spef $spef

# Collect the worst slacks and each port's
proc slack_value {value} {
    if {[string toupper $value] in {INF -INF}} {
        return [string toupper $value]
    }
    if {![string is double -strict $value]} {
        error "hand-off: no slack ($value)"
    }
    return [format %.4f $value]
}
set figures {}
foreach kind {max min} {
    tee -variable text -quiet [list report_worst_slack -$kind -digits 4]
    if {![regexp {worst slack \S+ (\S+)} $text -> worst]} {
        error "hand-off: no worst $kind slack in '$text'"
    }
    dict set figures worst_$kind [slack_value $worst]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach kind {max min} {
        dict set figures $name.$kind [slack_value [get_property $port slack_$kind]]
    }
}

if {!$again} {
    write_sdc -digits 4 $written
    set output [open $figures_file w]
    dict for {key value} $figures {
        puts $output "$key $value"
    }
    close $output
    puts "hand-off: wrote $written, worst setup slack [dict get $figures worst_max], hold [dict get $figures worst_min] at $corner"
    exit 0
}

# Compare with the figures of the project's constraints
set input [open $figures_file]
set expected [dict create {*}[read $input]]
close $input
set differ 0
dict for {key value} $expected {
    set found missing
    if {[dict exists $figures $key]} {
        set found [dict get $figures $key]
    }
    set near [expr {$found ni {INF -INF missing} && $value ni {INF -INF} && abs($found - $value) <= 0.001}]
    if {$found ne $value && !$near} {
        puts "hand-off: $key is $found from $written, $value from the project's constraints"
        incr differ
    }
}
if {$differ > 0} {
    error "hand-off: $written times $differ figures differently"
}
puts "hand-off: $written times all [dict size $expected] figures as the project's constraints do at $corner"
