# Global placement

source flow/setup.tcl
read_db $build/2_scan_swap.odb
source $wire_values
read_flow_constraints

# Keep tie cells a site apart from their neighbours, which on this kit can otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density 0.55 -random_seed 1

# Join the supplies of cells that placement added
global_connect

# Check that every supply pin is joined. Whether the rails reach each cell is checked once the
# cells stand in their rows.
set block [ord::get_db_block]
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
