# Layout picture of the line error toggle ECO

set def_file $::env(PICTURE_DEF)
set views $::env(PICTURE_VIEWS)
set png [file normalize $::env(PICTURE_PNG)]
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
source $::env(ECO_BUILD)/eco_plan.tcl

# read the technology, the cells and the macros
read_lef $cell_kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_def $def_file
set block [ord::get_db_block]

# Frame the spares taken and the three registers with a margin
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco picture: $name not found"
    }
    return $inst
}
set marks {}
foreach register [array names eco_register] {
    lappend marks [list [find_inst $block $eco_register($register)] cyan]
}
foreach entry $eco_cells {
    lappend marks [list [find_inst $block [lindex $entry 0]] white]
}
set units [$block getDbUnitsPerMicron]
set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach mark $marks {
    set box [[lindex $mark 0] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
set margin [expr {20 * $units}]
set left [expr {($left - $margin) / double($units)}]
set bottom [expr {($bottom - $margin) / double($units)}]
set right [expr {($right + $margin) / double($units)}]
set top [expr {($top + $margin) / double($units)}]

# Show cells and signal wires, without the grid and fill
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Instances/Physical/*" false
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
set resolution 0.1
set raw [file rootname $png].raw.png
save_image -area [list $left $bottom $right $top] -resolution $resolution {*}$options $raw

# Draw a frame round each marked cell: white for the spares taken, cyan for the registers
set draw {}
foreach mark $marks {
    lassign $mark inst colour
    set box [$inst getBBox]
    set x1 [expr {int(([$box xMin] / double($units) - $left) / $resolution) - 6}]
    set x2 [expr {int(([$box xMax] / double($units) - $left) / $resolution) + 6}]
    set y1 [expr {int(($top - [$box yMax] / double($units)) / $resolution) - 6}]
    set y2 [expr {int(($top - [$box yMin] / double($units)) / $resolution) + 6}]
    lappend draw -stroke $colour -strokewidth 6 -fill none -draw "rectangle $x1,$y1 $x2,$y2"
}
exec convert $raw {*}$draw -resize 50% $png
file delete $raw
puts "eco picture: [llength $marks] cells marked in ($left $bottom) ($right $top) um, wrote $png"
