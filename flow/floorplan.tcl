# Floorplan, macros, pins and power grid

source flow/setup.tcl

read_lef $cell_kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_verilog $::env(NETLIST)
link_design osm_top
source $wire_values
read_flow_constraints

# Outline: 2:1, the configuration's sites and rows of core, the long side along the south edge
set core_left 10.12
set core_bottom 5.44
set core_width [expr {$core_sites * 0.46}]
set core_height [expr {$core_rows * 2.72}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $core_bottom}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
make_tracks
set_routing_layers -signal met1-met4 -clock met3-met4

# Macros by master: the pool banks in name order, the descriptor RAM, and the two link halves
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pool_master sky130_sram_2kbyte_1rw1r_32x512_8
set link_master sky130_sram_1kbyte_1rw1r_8x1024_8
set pool {}
set descriptors {}
set links {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $pool_master && [string match "u_pool*" [$inst getName]]} {
        lappend pool [$inst getName]
    } elseif {$master eq $pool_master} {
        lappend descriptors [$inst getName]
    } elseif {$master eq $link_master} {
        lappend links [$inst getName]
    }
}
set pool [lsort -dictionary $pool]
set links [lsort -dictionary $links]
if {[llength $pool] != 6 || [llength $descriptors] != 1 || [llength $links] != 2} {
    error "floorplan: expected 6 pool, 1 descriptor and 2 link macros, found\
        [llength $pool], [llength $descriptors] and [llength $links]"
}
lassign $pool bank0 bank1 bank2 bank3 bank4 bank5
lassign $links link_low link_high
foreach name $links {
    if {[string match "*hi*" $name]} {
        set link_high $name
    } elseif {[string match "*lo*" $name]} {
        set link_low $name
    }
}

# Mirror every macro about the x axis (MX). The LEFs have port 1 (dout1, and addr1, csb1 and clk1
# on the east side) at the north edge and port 0 (din0, wmask0) at the south edge, so mirrored the
# read port faces south: row 1 reads into the logic band, row 2 reads into the channel and writes
# from the north corridor.
set orientation MX

# Rows west to east, with 60 um between macros. Row 2 stands over P0, P1, L0 and P2, so that P4
# and P5 flank the link column in the middle and the pool's centroid is the middle of the die,
# where the read mux and its capture register sit. Row 1 leaves about 62 um to each core edge and
# the corridor keeps over 100 um, so no row piece beside a macro is under 14 um and no macro
# needs to stand flush with the core edge.
set gap 60.0
set halo 10.0
set row1 [list $bank0 $bank1 $link_low $bank2 $bank3]
set row2 [list [lindex $descriptors 0] $bank4 $link_high $bank5]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Put the top edge 0.8 um above a multiple of 6.9 um, nearest to the wanted bottom, since SRAM
# columns placed so route cleanly on this kit
proc macro_bottom {wanted height} {
    set top [expr {round(($wanted + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    expr {round(($top - $height) * 200) / 200.0}
}

set row1_width [expr {$gap * ([llength $row1] - 1)}]
foreach name $row1 {
    set row1_width [expr {$row1_width + [lindex [macro_size $name] 0]}]
}
set x [expr {round(($core_left + ($core_width - $row1_width) / 2) / 0.46) * 0.46}]
set row1_top 0.0
set columns {}
foreach name $row1 {
    lassign [macro_size $name] width height
    set y [macro_bottom [expr {$core_bottom + $logic_band}] $height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend columns $x
    set row1_top [expr {max($row1_top, $y + $height)}]
    set x [expr {round(($x + $width + $gap) / 0.46) * 0.46}]
}
set row2_bottom [expr {$row1_top + $gap}]
set row2_top 0.0
foreach name $row2 x [lrange $columns 0 [expr {[llength $row2] - 1}]] {
    lassign [macro_size $name] width height
    set y [macro_bottom $row2_bottom $height]
    if {$y < $row2_bottom - 0.01} {
        set y [expr {$y + 6.9}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set row2_top [expr {max($row2_top, $y + $height)}]
}
puts [format "floorplan: row 1 from %.2f to %.2f, row 2 from %.2f to %.2f, north corridor %.1f um" \
    [expr {$core_bottom + $logic_band}] $row1_top $row2_bottom $row2_top [expr {$core_top - $row2_top}]]

# Check each macro: placed, fixed, mirrored, inside the core and clear of the others with its halo
set macros [concat $row1 $row2]
set boxes {}
foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set placed [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    lassign $placed x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "floorplan: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
        error "floorplan: $name is [$inst getOrient], not $orientation"
    }
    if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top} {
        error "floorplan: $name at $placed leaves the core"
    }
    foreach other $boxes {
        lassign $other other_name o1 p1 o2 p2
        if {$x1 < $o2 + $halo && $o1 < $x2 + $halo && $y1 < $p2 + $halo && $p1 < $y2 + $halo} {
            error "floorplan: $name and $other_name overlap with their halos"
        }
    }
    lappend boxes [concat [list $name] $placed]
}
puts "floorplan: [llength $macros] macros placed and checked"

# Halos: hard blockages around each macro, and the rows under them cut by the tap step
foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    create_blockage -region [list [expr {max($core_left, $x1 - $halo)}] [expr {max($core_bottom, $y1 - $halo)}] \
        [expr {min($core_right, $x2 + $halo)}] [expr {min($core_top, $y2 + $halo)}]]
}

# Keep logic out of the gaps, the channel and the north corridor with one soft blockage above the
# logic band. Repair buffers may still be legalized there.
set macro_floor $core_top
foreach box $boxes {
    set macro_floor [expr {min($macro_floor, [lindex $box 2] - $halo)}]
}
create_blockage -soft -region [list $core_left $macro_floor $core_right $core_top]

# Keep the pool's read mux and capture register at the pool's centroid, under the read edges of
# row 1 beside the link column, so that the six read paths share their half cycle evenly
set middle 0.0
set row1_floor $core_top
foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    if {[string match "u_pool*" $name]} {
        set middle [expr {$middle + ($x1 + $x2) / 12.0}]
        set row1_floor [expr {min($row1_floor, $y1)}]
    }
}
set region [odb::dbRegion_create $block pool_read]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($middle - 120.0) * $dbu)}] [expr {round(($row1_floor - $halo - 100.0) * $dbu)}] \
    [expr {round(($middle + 120.0) * $dbu)}] [expr {round(($row1_floor - $halo) * $dbu)}]
set group [odb::dbGroup_create $region pool_read]
set members 0
foreach inst [$block getInsts] {
    # The SRAM clock gates stand beside their macros' pins instead
    if {[string match "u_pool.*" [$inst getName]] && ![[$inst getMaster] isBlock] &&
        ![string match "*.u_clk?_gate.u_gate" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "floorplan: %d pool read cells kept within 120 um of x %.0f" $members $middle]

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# Pins, all on the south edge on met2, in the frozen order west to east. Each group sits over the
# logic that it serves: test and AHB-Lite at the west end, the client bus ending with core_clk near
# the middle, the lanes and the line at the east end beside the lane transmitter.
proc bus {name high low} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set groups {}
lappend groups [list [dict get $pin_starts test] 10.0 [concat test_mode scan_en [bus scan_in 7 0] [bus scan_out 7 0]]]
lappend groups [list [dict get $pin_starts ahb] 7.36 [concat hclk hresetn hsel [bus haddr 11 0] [bus htrans 1 0] hwrite \
    [bus hsize 2 0] [bus hwdata 31 0] hready [bus hrdata 31 0] hreadyout hresp]]
set flow_bits [llength [get_ports {cli_flow[*]}]]
lappend groups [list [dict get $pin_starts client] 12.88 [concat cli_valid cli_ready [bus cli_data 31 0] \
    [bus cli_flow [expr {$flow_bits - 1}] 0] cli_last cli_credit [bus cli_credit_flow [expr {$flow_bits - 1}] 0] \
    core_clk core_rst_n]]
for {set lane 0} {$lane < 4} {incr lane} {
    set low [expr {8 * $lane}]
    lappend groups [list [expr {[dict get $pin_starts lanes] + 120.0 * $lane}] 5.52 [concat \
        [bus tx_data [expr {$low + 3}] $low] "tx_fclk\[$lane\]" \
        [bus tx_data [expr {$low + 7}] [expr {$low + 4}]] "tx_ctl\[$lane\]"]]
}
lappend groups [list [dict get $pin_starts line] 11.04 {lclk lrst_n fr_slot fr_period}]

set pin_order {}
set last_x 0.0
foreach group $groups {
    lassign $group x step names
    if {$x <= $last_x} {
        error "pins: group at $x overlaps the one before"
    }
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location [list $x 0.0] -force_to_die_boundary
        lappend pin_order $name
        set last_x $x
        set x [expr {$x + $step}]
    }
}
if {$last_x > $core_right} {
    error "pins: the last pin at $last_x lies beyond the core"
}
set ports [llength [$block getBTerms]]
if {[llength $pin_order] != $ports} {
    error "pins: [llength $pin_order] placed of $ports ports"
}
set order_file [open $build/pin_order.txt w]
puts $order_file [join $pin_order "\n"]
close $order_file
puts "pins: $ports placed on the south edge"

source flow/supply_rules.tcl
global_connect

# Power grid: met1 rails, met4 and met5 straps over the core, each SRAM ring reached from met5
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}
define_pdn_grid -name sram_grid -macro -cells [list $pool_master $link_master] \
    -orient {MX} -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Check supplies: every cell and macro pin of a supply net joined, and each grid in one piece
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open > 0} {
    error "supply: $open supply pins not connected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "supply: every supply pin connected"

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
