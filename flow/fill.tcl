# Filler cells and the final database

source flow/setup.tcl
# The routed database: the antenna repair's, or the clock rule repair's where the configuration has one
set fill_input [expr {[info exists ::env(FILL_INPUT)] && $::env(FILL_INPUT) ne "" ? $::env(FILL_INPUT) : "9_antenna_eco"}]
read_db $build/$fill_input.odb
source $wire_values

# Fill the remaining gaps with plain filler. The decap cells went in before detailed routing,
# because added after it they can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Check that every supply pin is joined, fillers included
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

write_db $build/10_fill.odb
write_def $build/10_fill.def
write_verilog $build/10_fill.v
