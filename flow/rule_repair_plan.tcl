# Clock rule repair: route again the signal nets that the clock rule check found inside a rule's
# spacing, rewiring nothing. The check wrote their names, as the DEF spells them, to RULE_OFFENDERS.

set input [open $::env(RULE_OFFENDERS)]
set names [split [string trim [read $input]] "\n"]
close $input
if {[llength $names] == 0} {
    error "rule repair plan: no net to route again in $::env(RULE_OFFENDERS)"
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "rule repair plan: net $name not found"
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
        error "rule repair plan: [$net getName] is not a plain signal net"
    }
    lappend eco_reroute [$net getName]
    lappend offenders $net
    puts "rule repair plan: route again [$net getName]"
}

# Every other net stays as it is while these are routed, so a via landing beside a clock net may
# find no room to grow to its minimum area; route again, too, the signal nets whose wiring on met2
# to met4 comes within 1 um of theirs, and give the router that room
foreach entry [eco_nets_near $block $offenders {met2 met3 met4} 1.0] {
    lassign $entry name gap
    if {$name ni $eco_reroute} {
        lappend eco_reroute $name
        puts [format "rule repair plan: route again %s, a neighbour %.3f um away" $name $gap]
    }
}
