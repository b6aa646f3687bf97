# Metal-only ECO: the final database from the spliced DEF

set eco_build $::env(ECO_BUILD)
set eco_flow $::env(ECO_FLOW)
set base $::env(FLOW_BUILD)
set views $base/views
set cell_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 4
read_lef $cell_kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_kit/lef/sky130_fd_sc_hd.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_liberty $cell_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
read_def $eco_build/12_eco.def

# Check placement, antennas and the router's rules on the whole layout
set report_dir $eco_build/reports
file mkdir $report_dir
check_placement
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
detailed_route -check_only -output_drc $report_dir/eco_final_check.rpt -verbose 0
set input [open $report_dir/eco_final_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $input]]
close $input
puts "eco final: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "eco final: $violations router violations and $antennas antenna violations"
}

# Inside the flow, the database goes back under the name that the make include gives, for the
# flow's later stages. A DEF carries no supply connection rules, so they are set again for them.
if {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne ""} {
    source flow/supply_rules.tcl
    write_db $::env(ECO_OUT).odb
    file copy -force $eco_build/12_eco.def $::env(ECO_OUT).def
    puts "eco final: written to $::env(ECO_OUT).odb"
} else {
    # Write the final database under the base's names, beside copies of the base's views and lists
    file mkdir $eco_flow
    file delete -force $eco_flow/views
    file copy $views $eco_flow/views
    foreach name {scan_chains.txt pin_order.txt spare_cells.txt} {
        file copy -force $base/$name $eco_flow/$name
    }
    file copy -force $eco_build/12_eco.def $eco_flow/10_fill.def
    write_db $eco_flow/10_fill.odb
    write_verilog $eco_flow/10_fill.v
}
