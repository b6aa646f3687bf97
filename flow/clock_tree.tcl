# Clock trees

source flow/setup.tcl
read_db $build/5_detail_place.odb
source $wire_values
read_flow_constraints
source flow/clock_checks.tcl
source flow/port_buffers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Buffer the inputs that placement left bare. The functional constraints hold the scan inputs at 0,
# so a chain's first flop met its port directly.
buffer_bare_inputs "clock tree"

# Move the framer capture flops beside the framer pins, at the east end next to lclk, so that their
# input paths and their clock branch stay short
set framer_flops [framer_capture_flops]
lassign [pin_location fr_slot] framer_x framer_y
set offset 0.0
foreach cell $framer_flops {
    set inst [db_inst $cell]
    $inst setLocation [expr {round(($framer_x - 20.0 + $offset) * $dbu)}] [expr {round(($framer_y + 12.0) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 12.0}]
    puts "clock tree: framer capture flop [get_full_name $cell] moved beside fr_slot"
}
detailed_placement

# Give the framer capture flops a leaf of their own beside the lclk pin
set framer_clock_pins [lmap cell $framer_flops {clock_pin $cell}]
lassign [pin_location lclk] lclk_x lclk_y
set framer_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $framer_clock_pins \
    -location [list $lclk_x [expr {$lclk_y + 20.0}]] -buffer_name framer_clock -net_name framer_clock]
set_dont_touch $framer_buffer
set kept_leaves [list [get_full_name $framer_buffer]]

# Let each lane flop drive its port buffer alone. Placement left repair buffers and the scan chain on
# the flop's output, which slowed its clock-to-output by up to 0.7 ns at ss, so the other loads move
# behind a buffer of their own beside the flop.
for {set lane 0} {$lane < 4} {incr lane} {
    set ports [concat [format {tx_ctl[%d]} $lane] [lmap bit {0 1 2 3 4 5 6 7} {format {tx_data[%d]} [expr {8 * $lane + $bit}]}]]
    foreach port $ports {
        set port_buffer [port_driver $port]
        set port_input [get_pins -of_objects $port_buffer -filter "direction == input"]
        set flop [lindex [lmap pin [get_fanin -to $port_input -startpoints_only] {
            expr {[get_name $pin] eq "CLK" ? [get_cells -of_objects $pin] : [continue]}}] 0]
        set output [get_pins -of_objects $flop -filter "name == Q"]
        while {[get_full_name [get_nets -of_objects $output]] ne [get_full_name [get_nets -of_objects $port_input]]} {
            set between [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port_input] -filter "direction == output"]]
            remove_buffers $between
        }
        set others {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[get_full_name $pin] ne [get_full_name $port_input]} {
                lappend others $pin
            }
        }
        if {[llength $others]} {
            lassign [centroid [list [db_inst $flop]]] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $others -location [list $x [expr {$y + 3.0}]] \
                -buffer_name lane_side -net_name lane_side
        }
        set_dont_touch [list $port_buffer [get_nets -of_objects $output]]
    }
}

# Give each lane one leaf: its nine launch flops and its forwarding cell hang on one clock buffer
# placed among them, so that data and forwarded clock part only after that buffer
for {set lane 0} {$lane < 4} {incr lane} {
    set flops [lane_launch_flops $lane]
    set forward [lane_forward_cell $lane]
    if {[llength $flops] != 9} {
        error "clock tree: lane $lane has [llength $flops] launch flops, not 9"
    }
    # Slow the forwarded clock to match the flop and its port buffer: a clkdlybuf4s15_2 in place of
    # the clkbuf_4 after the delay cell moved the lane's data, measured at the pins after the tree,
    # from +0.17/-0.13 to +0.04/-0.26 ns at ss and from +0.01/-0.08 to -0.03/-0.12 ns at ff, which
    # centers it in the window of -0.55 to +0.216 ns at both corners
    set drive [port_driver [format {tx_fclk[%d]} $lane]]
    if {[get_full_name $drive] eq [get_full_name $forward]} {
        error "clock tree: lane $lane forwarding path has no drive cell after its delay cell"
    }
    replace_cell $drive sky130_fd_sc_hd__clkdlybuf4s15_2
    set_dont_touch $drive

    set loads [lmap cell $flops {clock_pin $cell}]
    lappend loads [get_pins -of_objects $forward -filter "name == A"]
    lassign [centroid [lmap cell [concat $flops [list $forward]] {db_inst $cell}]] x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $loads \
        -location [list $x [expr {$y + 5.0}]] -buffer_name lane${lane}_clock -net_name lane${lane}_clock]
    set_dont_touch [list $buffer [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    lappend kept_leaves [get_full_name $buffer]
    set_dont_touch [concat $flops [list $forward]]
    puts [format "clock tree: lane %d leaf at %.1f %.1f drives 9 flops and %s" $lane $x $y [get_full_name $forward]]
}
detailed_placement

# Build the trees from the plan. Each SRAM clock gate drives its pin alone from beside it, so the
# gate stands in its tree where a leaf buffer would.
source flow/clock_gates.tcl
foreach macro [sram_macros] {
    foreach port {0 1} {
        [[[sram_gate_inst $macro $port] findITerm GCLK] getNet] setDoNotTouch 1
    }
}
source flow/clock_plan.tcl
set plan_nets {}
set plan_gated {}
plan_core_tree
plan_small_tree lclk line $kept_leaves
plan_small_tree hclk fabric
set_propagated_clock [all_clocks]
detailed_placement
bound_tree_nets
check_placement
global_connect

# Balance each SRAM clock pin against the registers on its port. The tree takes the pins as plain
# sinks on leaf buffers of their own, but the way into a macro left them from 0.3 ns early to
# 0.16 ns late at ss. The global-route stage balances them again on routed wires.
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set block [ord::get_db_block]
proc plan_insts {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Balance core_clk in two passes: the branches and the small register gates towards the latest of
# them, then the leaves below; lclk by its leaves. A gate that drives branches is left to its
# branches, since padding both would delay its registers twice.
set small_gates {}
foreach inst [plan_insts {u_ingress.* u_fifo.*}] {
    if {![string match "*dlclkp*" [[$inst getMaster] getName]]} {
        continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    set branches 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[string match clk_branch_* [$load getName]]} {
                incr branches
            } elseif {[string match clk_drive_* [$load getName]]} {
                lappend pending [[output_of $load] getNet]
            }
        }
    }
    if {$branches == 0} {
        lappend small_gates $inst
    }
}
set target [balance_leaves [concat [plan_insts clk_branch_*] $small_gates] {estimate_parasitics -placement} 0.12]
balance_leaves [plan_insts {clk_leaf_band_* clk_leaf_read_* clk_leaf_channel_* clk_leaf_north_* clk_leaf_u_*}] {estimate_parasitics -placement} 0.15 $target
balance_leaves [plan_insts {clk_leaf_line_* lane*_clock* framer_clock*}] {estimate_parasitics -placement} 0.12
detailed_placement
balance_sram_clocks {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# Report the trees, the SRAM clock pins and the lanes at the slow corner
file mkdir $build/reports
report_clock_trees $build/reports/clock_tree.rpt

write_db $build/6_clock_tree.odb
write_def $build/6_clock_tree.def
