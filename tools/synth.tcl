# osm_top synthesis, for each configuration

# Arguments: output folder, SRAM view folder, RTL folder
lassign $argv out_dir views_dir rtl_dir
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out_dir

set_thread_count 4

# Libraries, slow corner first
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $views_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $views_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views_dir/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# Keep probe, power-domain and scan cells out of the logic. and2_0 is left out because its
# nitride poly cut breaks npc.2 beside several common cells; and2_1 has the same footprint.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__and2_0}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers as written, so that equivalence pairs them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates with a test enable, whose SCE pins the scan swap ties to scan_en
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 4

# Units stay as modules for counting and for placement by name
set units {osm_ahb_slave osm_regs osm_ingress osm_bufmgr osm_pool osm_rate osm_pacer
    osm_assembler osm_async_fifo osm_lane_tx}
set_keep_hierarchy $units

# A configuration's defines, as NAME=VALUE words in OSM_DEFINES (osm_top_64: OSM_NUM_FLOWS=64)
if {[info exists ::env(OSM_DEFINES)]} {
    foreach define $::env(OSM_DEFINES) {
        read_rtl -define $define
    }
}
read_rtl -top osm_top $rtl_dir/osm_pkg.sv
foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {[file tail $file] ne "osm_pkg.sv"} {
        read_rtl $file
    }
}
link_design osm_top

read_sdc -read_dir /opt/signoff constraints/osm_top.func.sdc

# Build with 5% more late derate than layout, which leaves room for what placement adds
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Leave the lane outputs out of synthesis: they come straight from their launch flops, and their
# window against tx_fclk is made by the forwarded clock's delay in layout
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Netlist, flat with the unit paths in the names
write_netlist -flat -paths $out_dir/osm_top.v
write_register_record -flat $out_dir/registers.tsv

report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Cells per unit, from the usage report
set report [open $out_dir/cell_usage.rpt]
set lines [split [read $report] "\n"]
close $report
set counts [open $out_dir/unit_cells.txt w]
set total 0
set module ""
foreach line $lines {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
        set module $name
    } elseif {$module ni {"" design} && [regexp {^\s*(\d+)\s+[\d.]+\s+cells$} $line -> cells]} {
        puts $counts [format "%-16s %7d" $module $cells]
        incr total $cells
        set module ""
    }
}
puts $counts [format "%-16s %7d" total $total]
close $counts
