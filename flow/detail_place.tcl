# Port buffers, design repair and detailed placement

source flow/setup.tcl
read_db $build/4_scan_stitch.odb
source $wire_values
read_flow_constraints

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer every port, then repair slew, load and fanout, which also builds the scan_en and reset trees
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
check_placement -verbose
global_connect

# Check supplies: every pin joined and every cell on a fed rail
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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_detail_place.odb
write_def $build/5_detail_place.def
write_verilog $build/5_detail_place.v
