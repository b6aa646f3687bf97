# Metal-only ECO: the plan's edits on the routed database

source flow/setup.tcl
set eco_build $::env(ECO_BUILD)
# The base: the final database, or another routed one that the make include names
set base_db [expr {[info exists ::env(ECO_BASE_DB)] && $::env(ECO_BASE_DB) ne "" ? $::env(ECO_BASE_DB) : "10_fill"}]
read_db $build/$base_db.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc eco_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name not found"
    }
    return $net
}

# Rectangles of a net's wiring on some layers, vias included, in database units
proc eco_rects {net layers} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            # Place the via's boxes by the corner of their union, which the shape gives
            set boxes [[$shape getTechVia] getBoxes]
            set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
            set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
            set x [expr {[$shape xMin] - $left}]
            set y [expr {[$shape yMin] - $bottom}]
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers} {
                    lappend rects [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
            lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rects
}

# Signal nets whose wiring on the layers comes within the distance (um) of the given nets' wiring
# and nowhere inside their rules' spacing, nearest first, each with its closest approach in um
proc eco_nets_near {block targets layers distance} {
    set units [$block getDbUnitsPerMicron]
    set reach [expr {round($distance * $units)}]
    set bin [expr {10 * $units}]
    set index [dict create]
    set names {}
    foreach net $targets {
        lappend names [$net getName]
        set spacing [dict create]
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            foreach layer_rule [$rule getLayerRules] {
                dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
            }
        }
        foreach rect [eco_rects $net $layers] {
            lassign $rect layer x1 y1 x2 y2
            set required [expr {[dict exists $spacing $layer] ? [dict get $spacing $layer] : 0}]
            for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
                for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
                    dict lappend index "$layer $bx $by" [list $x1 $y1 $x2 $y2 $required]
                }
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getName] in $names || [$net isSpecial]} {
            continue
        }
        set best {}
        set inside 0
        foreach rect [eco_rects $net $layers] {
            lassign $rect layer x1 y1 x2 y2
            set others {}
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    if {[dict exists $index "$layer $bx $by"]} {
                        lappend others {*}[dict get $index "$layer $bx $by"]
                    }
                }
            }
            foreach other $others {
                lassign $other ox1 oy1 ox2 oy2 required
                set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
                set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
                set gap [expr {hypot($dx, $dy)}]
                if {$gap < $required} {
                    set inside 1
                }
                if {$gap <= $reach && ($best eq "" || $gap < $best)} {
                    set best $gap
                }
            }
        }
        if {$best ne "" && !$inside} {
            lappend found [list [$net getName] [expr {$best / double($units)}]]
        }
    }
    return [lsort -real -index 1 $found]
}

# Read the plan: new nets, pins moved from one net to another, and nets to route again as they are
set eco_new_nets {}
set eco_connections {}
set eco_reroute {}
source $::env(ECO_PLAN)
set touched {}

# Count what the base holds, to compare after the edit
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# Create the new nets
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend touched $name
}

# Move each pin from its net to the new one: {instance pin old new}, old empty for an open pin
foreach entry $eco_connections {
    lassign $entry name pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name not found"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set current [$term getNet]
    set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
    if {$current_name ne $old} {
        error "eco: $name/$pin is on '$current_name', not '$old'"
    }
    set target [eco_net $block $new]
    if {[$target isDoNotTouch]} {
        error "eco: net $new is held against changes"
    }

    # Spares and their tie nets are held against repair: release each while it is rewired
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$current ne "NULL"} {
        set current_held [$current isDoNotTouch]
        $current setDoNotTouch 0
        $term disconnect
        $current setDoNotTouch $current_held
        lappend touched $old
    }
    $term connect $target
    $inst setDoNotTouch $held
    lappend touched $new
    puts "eco: $name/$pin ([[$inst getMaster] getName]) '$old' -> $new"
}

# Take the nets to route again as they are
foreach name $eco_reroute {
    eco_net $block $name
    lappend touched $name
}
set touched [lsort -unique $touched]
if {[llength $touched] == 0} {
    error "eco: the plan touches no net"
}

# Remove the wiring of every touched net, for the router to redo
set channel [open $eco_build/eco_nets.txt w]
set wire_length 0
foreach name $touched {
    set net [eco_net $block $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel
puts "eco: [llength $touched] nets touched, [format %.1f [expr {$wire_length / double($units)}]] um of wire removed: $touched"

# Check that no cell came or went
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "eco: cells $cells_before before, $cells_after after"
}
puts "eco: cells $cells_after, nets $nets_before before and [llength [$block getNets]] after"

write_db $eco_build/11_eco_netlist.odb
write_def $eco_build/11_eco_netlist.def
