# Line error toggle ECO: rewiring on the routed database

source flow/setup.tcl
set eco_build $::env(ECO_BUILD)
read_db $build/10_fill.odb
source $eco_build/eco_plan.tcl
set block [ord::get_db_block]
set touched {}

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    return $net
}

# Count what the base holds, to compare after the edit
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# Create the new nets, one for each spare output
foreach entry $eco_cells {
    lassign $entry spare tie output net_name pins
    if {[$block findNet $net_name] ne "NULL"} {
        error "eco: net $net_name exists already"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend touched $net_name
}

# Wire each spare: inputs off its tie net onto the logic, output onto its new net
foreach entry $eco_cells {
    lassign $entry spare tie output net_name pins
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "eco: spare $spare not found"
    }
    # Spares are held against repair: release each one while it is rewired
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set output_term [$inst findITerm $output]
    if {[$output_term getNet] ne "NULL"} {
        error "eco: $spare/$output already drives [[$output_term getNet] getName]"
    }
    $output_term connect [eco_net $block $net_name]
    foreach {pin source} $pins {
        set term [$inst findITerm $pin]
        set old [$term getNet]
        if {$old eq "NULL" || [$old getName] ne $tie} {
            error "eco: $spare/$pin is not on its tie net $tie"
        }
        set source_net [eco_net $block $source]
        if {[$source_net isDoNotTouch]} {
            error "eco: net $source is held against changes"
        }
        set tie_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $term connect $source_net
        $old setDoNotTouch $tie_held
        lappend touched $tie $source
    }
    $inst setDoNotTouch $held
    puts "eco: $spare ([[$inst getMaster] getName]) $output -> $net_name, $pins"
}

# Move the three registers onto the new next states; the old logic keeps its inputs
foreach register [array names eco_register] {
    set inst [$block findInst $eco_register($register)]
    if {$inst eq "NULL"} {
        error "eco: register $eco_register($register) not found"
    }
    set term [$inst findITerm D]
    set old [$term getNet]
    if {[$old getName] ne $eco_old_next($register)} {
        error "eco: $register/D is on [$old getName], not $eco_old_next($register)"
    }
    $term disconnect
    $term connect [eco_net $block $eco_next($register)]
    lappend touched $eco_old_next($register)
    puts "eco: $register D $eco_old_next($register) -> $eco_next($register)"
}

# Remove the wiring of every touched net, for the router to redo
set touched [lsort -unique $touched]
set channel [open $eco_build/eco_nets.txt w]
foreach name $touched {
    set net [eco_net $block $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel
puts "eco: [llength $touched] nets touched: $touched"

# Check that no cell came or went
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "eco: cells $cells_before before, $cells_after after"
}
puts "eco: cells $cells_after, nets $nets_before before and [llength [$block getNets]] after"

write_db $eco_build/11_eco_netlist.odb
write_def $eco_build/11_eco_netlist.def
