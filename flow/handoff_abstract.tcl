# LEF abstract of the routed design

set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_BUILD)
set_thread_count 4
read_db $build/10_fill.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "abstract: the die does not start at the origin"
}

# Write the abstract with every used layer closed, for its pins and antenna data
set whole $handoff/osm_top.closed.lef
write_abstract_lef -bloat_occupied_layers $whole
set input [open $whole]
set text [read $input]
close $input

# Keep the pins and replace the obstructions. The writer also closes met5, which the chip needs
# for its own power, so li1 to met4 are closed here instead and met5 carries only the supply pins.
set start [string first "\n  OBS\n" $text]
set stop [string first "\nEND osm_top\n" $text]
if {$start < 0 || $stop < $start} {
    error "abstract: no obstruction section in $whole"
}

# Find the signal pins, every one on met2 at the south edge
set spacing [expr {double([[$tech findLayer met2] getSpacing]) / $units}]
set cuts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "met2" || [$box yMin] != 0} {
                error "abstract: pin [$bterm getName] lies on $layer at y [$box yMin], not on met2 at the south edge"
            }
            lappend cuts [list [expr {double([$box xMin]) / $units - $spacing}] \
                [expr {double([$box xMax]) / $units + $spacing}] [expr {double([$box yMax]) / $units + $spacing}]]
        }
    }
}
set cuts [lsort -real -index 0 $cuts]
set strip [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]

# Close li1, met1, met3 and met4 over the whole block, and met2 but for a spacing around each pin
set obstruction "\n  OBS\n"
foreach layer {li1 met1 met3 met4} {
    append obstruction "    LAYER $layer ;\n" [format "      RECT 0 0 %.3f %.3f ;\n" $width $height]
}
append obstruction "    LAYER met2 ;\n" [format "      RECT 0 %.3f %.3f %.3f ;\n" $strip $width $height]
set left 0.0
foreach cut $cuts {
    lassign $cut west east
    if {$west > $left} {
        append obstruction [format "      RECT %.3f 0 %.3f %.3f ;\n" $left $west $strip]
    }
    set left $east
}
append obstruction [format "      RECT %.3f 0 %.3f %.3f ;\n" $left $width $strip]
append obstruction "  END"

set lef $handoff/osm_top.lef
set output [open $lef w]
puts -nonewline $output "[string range $text 0 $start-1]$obstruction[string range $text $stop end]"
close $output
file delete $whole
puts "hand-off: wrote $lef with [llength $cuts] signal pins, met5 open but for the supply pins"
