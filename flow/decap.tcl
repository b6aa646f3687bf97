# Decoupling capacitance

source flow/setup.tcl
read_db $build/8_global_route.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.46 * $dbu)}]

# Decap cells from widest to narrowest, in sites
set decaps {}
foreach sites {12 8 6 4 3} {
    set master [$db findMaster sky130_fd_sc_hd__decap_$sites]
    if {$master eq "NULL"} {
        error "decap: no master sky130_fd_sc_hd__decap_$sites"
    }
    lappend decaps [list $sites $master]
}

# Top of the logic band: the lowest macro edge
set band_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bottom [[$inst getBBox] yMin]
        if {$band_top eq "" || $bottom < $band_top} {
            set band_top $bottom
        }
    }
}
if {$band_top eq ""} {
    error "decap: no macro found"
}

# Occupied spans at each row height, with conb_1 widened by a site each side, since decap's poly
# beside a tie cell can break npc.2 as the other neighbours of conb_1 do
set row_height [expr {round(2.72 * $dbu)}]
set occupied_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set left [expr {$left - $site_width}]
        set right [expr {$right + $site_width}]
    }
    dict lappend occupied_at [$box yMin] [list $left $right]
}

# Decap goes into alternate rows of the logic band, where the logic draws its current. In those
# rows, gaps under 24 sites stay free for repair buffers and antenna diodes, and longer gaps keep
# 8 sites free at each end next to the logic. The macro rows, channels and corridor get none.
set band_margin 8
set band_shortest 24
set placed 0
set placed_area 0.0

# Thin-oxide gate area of each decap cell in um2, read from the kit's GDS as poly over diffusion,
# and the oxide's capacitance in fF/um2 (4.15 nm)
set gate_area {12 6.717 8 4.104 6 2.797 4 1.491 3 0.838}
set oxide_capacitance 8.3
set capacitance 0.0
set count_by_master {}
foreach key {band_free band_decap outside_free outside_decap} {
    set sites_$key 0
}
set core_left [[$block getCoreArea] xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set orient [$row getOrient]
    set occupied {}
    if {[dict exists $occupied_at $y]} {
        set occupied [lsort -integer -index 0 [dict get $occupied_at $y]]
    }
    set in_band [expr {$y + $row_height <= $band_top}]
    set cursor $row_left
    lappend occupied [list $row_right $row_right]
    foreach span $occupied {
        lassign $span left right
        set gap_left [expr {max($cursor, $row_left)}]
        set gap_right [expr {min($left, $row_right)}]
        set cursor [expr {max($cursor, $right)}]
        if {$right <= $row_left || $gap_right <= $gap_left} {
            continue
        }
        set first [expr {($gap_left - $row_left + $site_width - 1) / $site_width}]
        set last [expr {($gap_right - $row_left) / $site_width}]
        set free [expr {$last - $first}]
        if {$free <= 0} {
            continue
        }
        if {$in_band} {
            incr sites_band_free $free
            if {$free < $band_shortest || ($y / $row_height) % 2 == 1} {
                continue
            }
            incr first $band_margin
            incr last -$band_margin
        } else {
            incr sites_outside_free $free
            continue
        }
        set site $first
        foreach pair $decaps {
            lassign $pair width master
            while {$site + $width <= $last} {
                set name [format "DECAP_%d_%d" [expr {$y / $row_height}] [expr {($row_left - $core_left) / $site_width + $site}]]
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation [expr {$row_left + $site * $site_width}] $y
                $inst setPlacementStatus FIRM
                incr site $width
                incr placed
                set placed_area [expr {$placed_area + $width * 0.46 * 2.72}]
                set capacitance [expr {$capacitance + [dict get $gate_area $width] * $oxide_capacitance}]
                dict incr count_by_master [$master getName]
                if {$in_band} {
                    incr sites_band_decap $width
                } else {
                    incr sites_outside_decap $width
                }
            }
        }
    }
}

# Join the new cells to the grid and check the rows
global_connect
check_placement

set report_dir $build/reports
file mkdir $report_dir
set report [open $report_dir/decap.rpt w]
puts $report [format "decap cells placed: %d, %.1f um2, about %.2f nF" $placed $placed_area [expr {$capacitance / 1e6}]]
dict for {master count} $count_by_master {
    puts $report [format "  %-28s %6d" $master $count]
}
puts $report [format "logic band: %d of %d free sites hold decap (%.1f%%)" $sites_band_decap $sites_band_free \
    [expr {100.0 * $sites_band_decap / max(1, $sites_band_free)}]]
puts $report [format "outside the band: %d of %d free sites hold decap (%.1f%%)" $sites_outside_decap \
    $sites_outside_free [expr {100.0 * $sites_outside_decap / max(1, $sites_outside_free)}]]
close $report
puts [exec cat $report_dir/decap.rpt]
# Hold the decap to ten times the logic's switched capacitance per cycle at tt
set capacitance_floor 1.76
if {$capacitance / 1e6 < $capacitance_floor} {
    error [format "decap: %.2f nF placed, under the %.2f nF required" [expr {$capacitance / 1e6}] $capacitance_floor]
}

write_db $build/8_decap.odb
write_def $build/8_decap.def
