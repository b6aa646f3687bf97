# Layout picture of a placed or routed design

# Arguments from the environment: the DEF, the view folder and the PNG
set def_file $::env(PICTURE_DEF)
set views $::env(PICTURE_VIEWS)
set png [file normalize $::env(PICTURE_PNG)]
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# read the technology, the cells and the macros
read_lef $cell_kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_def $def_file

# show cells and macros, and leave out the grid, taps and wires that would hide them
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Instances/Physical/*" false
    "Misc/Instances/names" false
    "Misc/Scale bar" true
    "Heat Maps/Placement Density" true
} {
    lappend options -display_option [list $control $value]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 4.0}]
save_image -resolution $resolution {*}$options $png
puts "layout picture: wrote $png"
