# Global placement

source flow/setup.tcl
source flow/clock_gates.tcl
read_db $build/2_scan_swap.odb
source $wire_values
read_flow_constraints

# Keep tie cells a site apart from their neighbours, which on this kit can otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Thin the logic under row 1's read edges to 40%, beside the pool read region, for global placement
# only. Every net of the row's read ports and of the link table's reads crosses this strip, and at
# the band's full density the cells' pins left met1 and met3 a track short under the link macro's
# east end. The detailed placer would count the strip's tap cells as blocked, so the blockages are
# removed before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_box [lindex [[$block findRegion pool_read] getBoundaries] 0]
set strip_bottom [expr {[$read_box yMin] / double($dbu)}]
set strip_top [expr {[$read_box yMax] / double($dbu)}]
set core [$block getCoreArea]
set strips [list \
    [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] $strip_bottom \
        [expr {[$read_box xMin] / double($dbu)}] $strip_top] -max_density 40] \
    [create_blockage -region [list [expr {[$read_box xMax] / double($dbu)}] $strip_bottom \
        [expr {[$core xMax] / double($dbu)}] $strip_top] -max_density 40]]

# Each SRAM port's clock gate beside its pin, held there while the rest is placed (10 um: the
# floorplan's halo)
set sram_gates [place_sram_clock_gates 10.0]

global_placement -timing_driven -density $place_density -random_seed 1

foreach strip $strips {
    odb::dbBlockage_destroy $strip
}
foreach gate $sram_gates {
    $gate setPlacementStatus PLACED
}

# Join the supplies of cells that placement added
global_connect

# Check that every supply pin is joined. Whether the rails reach each cell is checked once the
# cells stand in their rows.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    error "supply: $open supply pins not connected"
}
puts "supply: every supply pin connected"

write_db $build/3_global_place.odb
