# Slack of each path group at each timed scene

# Worst and total negative slack of each group, from the list of all endpoints of one scene
proc group_slacks {kind scene file} {
    tee -file $file -quiet [list report_checks -path_delay $kind -scene $scene -group_path_count 1000000 -format end]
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

# Write one table for each scene to the stage's report and print it
proc report_slacks {stage scenes title} {
    set report_dir $::build/reports
    file mkdir $report_dir
    set summary [open $report_dir/$stage.slack.rpt w]
    foreach scene $scenes {
        set setup [group_slacks max $scene $report_dir/$stage.$scene.setup_endpoints.rpt]
        set hold [group_slacks min $scene $report_dir/$stage.$scene.hold_endpoints.rpt]
        puts $summary "$title, scene $scene, in ns"
        puts $summary [format "%-16s %9s %10s %8s %9s %10s %8s" group setup_WNS setup_TNS failing hold_WNS hold_TNS failing]
        foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
            set late [expr {[dict exists $setup $group] ? [dict get $setup $group] : {- 0.0 0}}]
            set early [expr {[dict exists $hold $group] ? [dict get $hold $group] : {- 0.0 0}}]
            puts $summary [format "%-16s %9s %10.3f %8d %9s %10.3f %8d" $group {*}$late {*}$early]
        }
        puts $summary ""
    }
    close $summary
    puts [exec cat $report_dir/$stage.slack.rpt]
}
