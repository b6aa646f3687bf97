# Planned clock trees

# Stage cells
set plan_cells {
    pair_first  sky130_fd_sc_hd__clkinv_4
    pair_second sky130_fd_sc_hd__clkinv_16
    branch      sky130_fd_sc_hd__clkbuf_16
    leaf        sky130_fd_sc_hd__clkbuf_16
    gated_leaf  sky130_fd_sc_hd__clkbuf_8
}

# Sinks on one leaf, leaves on one branch, and branches or gates on one tap of the band spine
set leaf_fanout 20
set branch_fanout 5
set tap_fanout 4


# Each side's centre pair stands this far from the pin towards the side's centroid, so that the
# root pair's net and the centre pair's carry about equal wire. The root nets also reach the pacer's
# gates on their side of the pin.
set centre_reach {west 0.8 east 0.5}

# Spine segment of lclk and hclk, in um
set small_segment 600.0

# Largest width plus height of a group, in um
set plan_spans {leaf 220.0 gated_leaf 220.0 branch 600.0 tap 1e9}

# Spine segment driven by one pair, in um
set spine_segment 700.0

# Net bounds that keep every tree pin under the clock-path transition limit at ss. A root pair's
# net reaches at most 900 um to its side's centre pair. Where the side's large gates would stretch
# it further, they hang on the trunk's root pair, whose net passes them. A gates pair whose net
# would span over 700 um is split in two. A buffer beside a gate takes two loads only within 400 um
# of the gate, and a tap of a gate's tree further out stands a third of the way from its branches
# towards the gate, where its own net and the buffer's carry about equal wire. In the logic band, a
# spine's loads past its first segment hang on a second pair beside the first where they all lie
# within 1,000 um, so that they sit no deeper than the rest of the band.
set root_reach 900.0
set large_root_span 900.0
set gates_span 700.0
set drive_pair_reach 400.0
set band_beside 1000.0

# Band spines start at their side's centroid, or this far from the band's middle where the centroid
# lies further out, and the band's taps and branches take the loads of the others
set band_spine_reach 1e9
set band_tap_fanout $tap_fanout
set band_branch_fanout $branch_fanout

# A gate with at most this many registers drives them itself, as the largest gate
set gate_direct_limit 12
set gate_cell sky130_fd_sc_hd__sdlclkp_4

# Small register gates on one gate pair, and loads on one buffer beside a gate
set gate_group 16
set drive_fanout 2

# A gate with more leaves than this drives branches instead
set gate_drive_limit 2

# A gate with more registers than this hangs straight on the band spine
set gate_leaf_limit 40

# Bound on the slowest pin of every planned net, on placement wires at ss, in ns, and the rounds of
# splitting that may reach it (bound_tree_nets, below)
set tree_slew_bound 0.18
set bound_rounds 8

# The configuration's own values of any of these settings (flow/config)
if {[info exists ::clock_plan_settings]} {
    dict for {name value} $::clock_plan_settings {
        set ::$name $value
    }
}

# Trunk, spine heights and region bounds, from the placed macros and the core, so that one plan
# serves every outline: the trunk up the middle of the gap between pool bank 1 and the link tables,
# its foot 60 um under the logic band's top, its pairs at the channel's middle and in the north
# corridor. Sinks above the middle of row 2 belong to the corridor.
proc macro_box {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock plan: no macro $name"
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set plan_row1 {u_pool.g_bank\[0\].u_sram.u_macro u_pool.g_bank\[1\].u_sram.u_macro u_bufmgr.u_link_lo.u_macro
    u_pool.g_bank\[2\].u_sram.u_macro u_pool.g_bank\[3\].u_sram.u_macro}
set plan_row2 {u_bufmgr.u_desc.u_macro u_pool.g_bank\[4\].u_sram.u_macro u_bufmgr.u_link_hi.u_macro
    u_pool.g_bank\[5\].u_sram.u_macro}
set row1_bottom 1e9
set row1_top 0.0
foreach name $plan_row1 {
    lassign [macro_box $name] x1 y1 x2 y2
    set row1_bottom [expr {min($row1_bottom, $y1)}]
    set row1_top [expr {max($row1_top, $y2)}]
}
set row2_bottom 1e9
set row2_top 0.0
foreach name $plan_row2 {
    lassign [macro_box $name] x1 y1 x2 y2
    set row2_bottom [expr {min($row2_bottom, $y1)}]
    set row2_top [expr {max($row2_top, $y2)}]
}
set core_box [[ord::get_db_block] getCoreArea]
set core_top [expr {double([$core_box yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set trunk_west [lindex [macro_box u_pool.g_bank\[1\].u_sram.u_macro] 2]
set trunk_east [lindex [macro_box u_bufmgr.u_link_lo.u_macro] 0]

set trunk_x [expr {double(round(($trunk_west + $trunk_east) / 2.0))}]
set band_top [expr {floor($row1_bottom / 50.0) * 50.0}]
set trunk_foot [expr {$band_top - 60.0}]
set trunk_heights [list channel [expr {5.0 * round(($row1_top + $row2_bottom) / 10.0)}] \
    north [expr {50.0 * floor(($row2_top + $core_top) / 100.0)}]]
set corridor_floor [expr {100.0 * floor(($row2_bottom + $row2_top) / 200.0)}]
puts [format "clock plan: trunk at x %.1f from %.1f, channel pair at %.1f, north pair at %.1f, band top %.1f, corridor floor %.1f" \
    $trunk_x $trunk_foot [dict get $trunk_heights channel] [dict get $trunk_heights north] $band_top $corridor_floor]

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Create a placed clock cell or a clock net
proc plan_cell {kind name x y} {
    set master [[ord::get_db] findMaster [dict get $::plan_cells $kind]]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "clock plan: cannot create $name"
    }
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    lappend ::plan_stages($kind) $name
    return $inst
}

proc plan_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "clock plan: cannot create net $name"
    }
    $net setSigType CLOCK
    lappend ::plan_nets $name
    return $net
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    error "clock plan: [$inst getName] has no clock input"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock plan: [$inst getName] has no output"
}

# Move a load to another net; a kept leaf is released for the move alone
proc move_to {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Two inverters side by side, the first driven from the net given; returns the second's output net
proc plan_pair {name x y input_net output_name} {
    set first [plan_cell pair_first ${name}_0 $x $y]
    set second [plan_cell pair_second ${name}_1 [expr {$x + 4.0}] $y]
    [input_of $first] connect $input_net
    set middle [plan_net ${name}_mid]
    [output_of $first] connect $middle
    [input_of $second] connect $middle
    set output [plan_net $output_name]
    [output_of $second] connect $output
    return $output
}

# Split located items {item x y} into groups of at most limit, each within span um of width plus
# height, by recursive bisection along the longer side, so that each group is a compact region
proc bisect {items limit {span 1e9}} {
    set count [llength $items]
    set parts [expr {($count + $limit - 1) / $limit}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts <= 1 && ($width + $height <= $span || $count == 1)} {
        return [list $items]
    }
    set parts [expr {max($parts, 2)}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set left_parts [expr {$parts / 2}]
    set split [expr {round(double($count) * $left_parts / $parts)}]
    concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $limit $span] [bisect [lrange $sorted $split end] $limit $span]
}

# Width plus height of the box around located items {item x y}
proc span_of {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centroid_of {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Sinks of a net as {iterm x y}: every load but the ones listed
proc net_sinks {net {skip {}}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst getName] in $skip} {
            continue
        }
        lappend sinks [concat [list $iterm] [inst_center $inst]]
    }
    return $sinks
}

# Group the loads by region, at most fanout to a group, and give each group a driver of the kind
# given on a net of its own, at the group's centroid or on the line y; returns the drivers' inputs
proc plan_group {prefix kind loads fanout {line_y ""}} {
    set inputs {}
    set index 0
    foreach group [bisect $loads $fanout [dict get $::plan_spans $kind]] {
        lassign [centroid_of $group] x y
        if {$line_y ne ""} {
            set y $line_y
        }
        set driver [plan_cell $kind ${prefix}_$index $x $y]
        set net [plan_net ${prefix}_${index}_net]
        [output_of $driver] connect $net
        foreach load $group {
            move_to [lindex $load 0] $net
        }
        lappend inputs [list [input_of $driver] $x $y]
        incr index
    }
    return $inputs
}

proc connect_all {loads net} {
    foreach load $loads {
        move_to [lindex $load 0] $net
    }
}

proc is_gate {iterm} {
    string match "*dlclkp*" [[[$iterm getInst] getMaster] getName]
}

proc is_macro_gate {iterm} {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc gate_fanout {iterm} {
    set net [[output_of [$iterm getInst]] getNet]
    expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}
}

proc safe_name {name} {
    string map {. _ [ _ ] _ $ _ \\ {}} $name
}

# Leaves behind a register clock gate, and branches behind those where the gate has many
proc plan_gated {iterm} {
    set gate [$iterm getInst]
    set gated_net [[output_of $gate] getNet]
    if {[gate_fanout $iterm] <= $::gate_direct_limit} {
        if {[[$gate getMaster] getName] ne $::gate_cell} {
            $gate swapMaster [[ord::get_db] findMaster $::gate_cell]
        }
        return
    }
    set name [safe_name [$gate getName]]
    set loads [plan_group clk_leaf_$name leaf [net_sinks $gated_net] $::leaf_fanout]
    if {[llength $loads] > $::gate_drive_limit} {
        set loads [plan_group clk_branch_$name branch $loads $::branch_fanout]
    }
    lassign [inst_center $gate] x y
    if {[llength $loads] > $::gate_drive_limit} {
        set loads [plan_group clk_tap_$name branch $loads $::tap_fanout]
        set moved {}
        foreach load $loads {
            lassign $load iterm lx ly
            if {abs($lx - $x) + abs($ly - $y) > $::drive_pair_reach} {
                set lx [expr {$lx + ($x - $lx) / 3.0}]
                set ly [expr {$ly + ($y - $ly) / 3.0}]
                [$iterm getInst] setLocation [um $lx] [um $ly]
            }
            lappend moved [list $iterm $lx $ly]
        }
        set loads $moved
    }

    # The gate drives buffers beside it, each of which takes the wire to at most two loads
    set index 0
    set groups {}
    foreach group [bisect $loads $::drive_fanout] {
        set far 0
        foreach load $group {
            set far [expr {max($far, abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y))}]
        }
        if {[llength $group] > 1 && $far > $::drive_pair_reach} {
            foreach load $group {
                lappend groups [list $load]
            }
        } else {
            lappend groups $group
        }
    }
    foreach group $groups {
        set drive [plan_cell branch clk_drive_${name}_$index [expr {$x + 6.0 + 6.0 * $index}] $y]
        set net [plan_net clk_drive_${name}_${index}_net]
        [output_of $drive] connect $net
        connect_all $group $net
        move_to [input_of $drive] $gated_net
        incr index
    }
}

# A spine on the line y from x: loads west and east of x, each side driven by a pair at x, with a
# repeater pair every segment length further out
proc plan_spine {name x y input_net loads {beside 0.0}} {
    foreach side {west east} {
        set side_loads {}
        foreach load $loads {
            if {($side eq "west") == ([lindex $load 1] < $x)} {
                lappend side_loads [concat $load [expr {abs([lindex $load 1] - $x)}]]
            }
        }
        set sign [expr {$side eq "west" ? -1.0 : 1.0}]
        set start $x
        set net $input_net
        set segment 0
        set reach $::spine_segment
        set side_loads [lsort -real -index 3 $side_loads]
        while {[llength $side_loads]} {
            set driver_x [expr {$start + $sign * 10.0}]
            set feed $net

            # Drive the loads past the first segment from a second pair beside the first where
            # they all lie within reach of it, so that they sit no deeper than the others
            if {$segment == 1 && [lindex $side_loads end 3] <= $beside} {
                set start $x
                set driver_x [expr {$x + $sign * 20.0}]
                set feed $input_net
                set reach $beside
            }
            set net [plan_pair clk_spine_${name}_${side}_$segment $driver_x $y $feed clk_spine_${name}_${side}_$segment]
            set near {}
            set far {}
            foreach load $side_loads {
                if {[lindex $load 3] <= abs($start - $x) + $reach} {
                    lappend near $load
                } else {
                    lappend far $load
                }
            }
            connect_all $near $net
            puts [format "clock plan: spine %s %s segment %d from x %.0f drives %d loads" $name $side $segment $start [llength $near]]
            set side_loads $far
            set start [expr {$start + $sign * $::spine_segment}]
            incr segment
        }
    }
}

# core_clk: root pairs at the pin, two spines for the logic band, and a trunk of pairs up the gap
# to a spine along the macros' read edge, the channel and the north corridor
proc plan_core_tree {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm core_clk] getNet]
    lassign [port_center core_clk] pin_x pin_y

    # Sort the sinks by region and kind
    set regions {band read channel north}
    foreach region $regions {
        set sinks($region) {}
        set gates($region) {}
        set large($region) {}
        set macro_gates($region) {}
    }
    foreach sink [net_sinks $port_net] {
        lassign $sink iterm x y
        set region band
        if {$y > $::corridor_floor} {
            set region north
        } elseif {$y > $::band_top + 100.0} {
            set region channel
        }
        if {![is_gate $iterm]} {
            lappend sinks($region) $sink
        } elseif {[is_macro_gate $iterm]} {
            if {$region eq "band" || $y < $::band_top + 100.0} {
                set region read
            }
            lappend macro_gates($region) $sink
        } elseif {[gate_fanout $iterm] <= $::gate_leaf_limit} {
            lappend gates($region) $sink
        } else {
            lappend large($region) $sink
        }
    }

    # Leaves behind every register gate
    foreach region $regions {
        foreach gate [concat $gates($region) $large($region)] {
            plan_gated [lindex $gate 0]
        }
    }

    # Band: leaves and branches for the registers, then taps on two spine lines, the south and
    # the north half of the band, each split at the band's middle. Large gates stand for taps.
    set leaves [plan_group clk_leaf_band leaf $sinks(band) $::leaf_fanout]
    set branches [plan_group clk_branch_band branch $leaves $::band_branch_fanout]
    set all_band [concat $sinks(band) $gates(band) $large(band)]
    set xs [lmap item $all_band {lindex $item 1}]
    set band_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    lassign [centroid_of $all_band] - band_y
    set tap_loads {south {} north {}}
    foreach load $branches {
        dict lappend tap_loads [expr {[lindex $load 2] < $band_y ? "south" : "north"}] $load
    }

    # Root pairs at the pin: one for each side of the band, which also feeds that side's large gates,
    # and one for the trunk. The large gates' own trees are a level deeper than the band's.
    set trunk_feed [plan_pair clk_root_trunk [expr {$pin_x + 6.0}] [expr {$pin_y + 8.0}] $port_net clk_trunk_root]

    # Each side of the band: a centre pair, which lands the band on the trunk's arrival at the SRAM
    # gates, and spines from the side's centroid through the band's south and north halves. A second
    # centre pair beside it feeds the small gates' pairs. Small gates by region
    # hang on pairs of their own from the centre pair, in place of a spine and a tap.
    set taps 0
    set offset -12.0
    foreach side {west east} {
        set side_taps {}
        set side_gates {}
        foreach half {south north} {
            set loads {}
            foreach load [dict get $tap_loads $half] {
                if {($side eq "west") == ([lindex $load 1] < $band_x)} {
                    lappend loads $load
                }
            }
            if {[llength $loads]} {
                lassign [centroid_of $loads] - line_y
                dict set side_taps $half [list $line_y [plan_group clk_tap_band_${side}_$half branch $loads $::band_tap_fanout $line_y]]
            }
        }
        foreach gate $gates(band) {
            if {($side eq "west") == ([lindex $gate 1] < $band_x)} {
                lappend side_gates $gate
            }
        }
        set all_loads $side_gates
        dict for {half item} $side_taps {
            set all_loads [concat $all_loads [lindex $item 1]]
        }
        lassign [centroid_of $all_loads] side_x -
        set side_x [expr {max($band_x - $::band_spine_reach, min($band_x + $::band_spine_reach, $side_x))}]
        set root_net [plan_pair clk_root_band_$side [expr {$pin_x + $offset}] [expr {$pin_y + 8.0}] $port_net clk_trunk_root_band_$side]
        set reach [dict get $::centre_reach $side]
        set distance [expr {abs($side_x - $pin_x) + abs($band_y - $pin_y)}]
        set reach [expr {min($reach, $::root_reach / max(1.0, $distance))}]
        set centre_x [expr {$pin_x + $reach * ($side_x - $pin_x)}]
        set centre_y [expr {$pin_y + $reach * ($band_y - $pin_y)}]
        set band_feed [plan_pair clk_trunk_band_$side $centre_x $centre_y $root_net clk_trunk_band_$side]
        set gates_x [expr {$centre_x + 10.0}]
        set gates_y $centre_y
        set side_large {}
        foreach gate $large(band) {
            if {($side eq "west") == ([lindex $gate 1] < $pin_x)} {
                lappend side_large $gate
            }
        }
        set gate_groups [bisect $side_gates $::gate_group]
        set group_points [list [list - $gates_x $gates_y]]
        foreach group $gate_groups {
            lappend group_points [concat - [centroid_of $group]]
        }
        set items [lmap group $gate_groups {concat [list $group] [centroid_of $group]}]
        set halves [list $items]
        if {[llength $gate_groups] > 1 && [span_of $group_points] > $::gates_span} {
            set halves [bisect $items [expr {([llength $gate_groups] + 1) / 2}]]
        }
        set feeds {}
        set part 0
        foreach half $halves {
            set name clk_trunk_gates_$side
            if {[llength $halves] > 1} {
                append name _$part
            }
            lappend feeds [plan_pair $name [expr {$gates_x + 10.0 * $part}] $gates_y $root_net $name]
            incr part
        }
        set root_points [concat [list [list - $pin_x $pin_y] [list - $centre_x $centre_y]] $side_large]
        if {[llength $side_large] && [span_of $root_points] > $::large_root_span} {
            connect_all $side_large $trunk_feed
        } else {
            connect_all $side_large $root_net
        }
        set offset [expr {$offset - 12.0}]
        set index 0
        foreach half $halves gate_feed $feeds {
            foreach item $half {
                lassign $item group x y
                connect_all $group [plan_pair clk_spine_gates_${side}_$index $x $y $gate_feed clk_spine_gates_${side}_$index]
                incr index
            }
        }
        dict for {half item} $side_taps {
            lassign $item line_y tap_inputs
            incr taps [llength $tap_inputs]
            plan_spine band_${side}_$half $side_x $line_y $band_feed $tap_inputs $::band_beside
        }
    }

    # Trunk up the gap: the foot pair at the top of the band, then the channel and north pairs
    set channel_y [dict get $::trunk_heights channel]
    set north_y [dict get $::trunk_heights north]
    set foot_net [plan_pair clk_trunk_foot $::trunk_x $::trunk_foot $trunk_feed clk_trunk_foot]
    set channel_net [plan_pair clk_trunk_channel $::trunk_x $channel_y $foot_net clk_trunk_channel]

    # Upper regions: SRAM gates straight on their spine, registers on leaves and branches
    foreach {region spine_y input_net} [list read [expr {$::trunk_foot + 40.0}] $foot_net \
            channel $channel_y $channel_net north $north_y $channel_net] {
        set loads [concat $macro_gates($region) $gates($region) $large($region)]
        if {[llength $sinks($region)]} {
            set region_leaves [plan_group clk_leaf_$region leaf $sinks($region) $::leaf_fanout]
            set loads [concat $loads [plan_group clk_branch_$region branch $region_leaves $::branch_fanout]]
        }
        plan_spine $region $::trunk_x $spine_y $input_net $loads
    }
    puts [format "clock plan: core_clk band from x %.1f, %d taps, %d branches, %d leaves, %d gates, %d large gates" \
        $band_x $taps [llength $branches] [llength $leaves] [llength $gates(band)] [llength $large(band)]]
}

# lclk and hclk: a root pair at the pin for the leaves, the gates and the leaves already built (the
# lanes' and the framer's), on taps where they are many. Where loads lie beyond the reach of one
# net, the root drives a spine with a repeater pair every segment, and the loads hang on taps on
# its line.
proc plan_small_tree {clock prefix {kept {}}} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    lassign [port_center $clock] pin_x pin_y
    set sinks {}
    set loads {}
    foreach sink [net_sinks $port_net] {
        set iterm [lindex $sink 0]
        if {[is_gate $iterm]} {
            plan_gated $iterm
            lappend loads $sink
        } elseif {[[$iterm getInst] getName] in $kept} {
            lappend loads $sink
        } else {
            lappend sinks $sink
        }
    }
    set loads [concat $loads [plan_group clk_leaf_$prefix leaf $sinks $::leaf_fanout]]
    set root_net [plan_pair clk_root_$prefix $pin_x [expr {$pin_y + 8.0}] $port_net clk_trunk_root_$prefix]
    set reach [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 1] - $pin_x)}}]]
    if {$reach <= $::small_segment} {
        if {[llength $loads] > 2 * $::tap_fanout} {
            set loads [plan_group clk_tap_$prefix branch $loads $::tap_fanout]
        }
        connect_all $loads $root_net
        puts "clock plan: $clock root drives [llength $loads] loads"
        return
    }
    set saved $::spine_segment
    set ::spine_segment $::small_segment
    lassign [centroid_of $loads] - line_y
    plan_spine $prefix $pin_x $line_y $root_net [plan_group clk_tap_$prefix branch $loads $::tap_fanout $line_y]
    set ::spine_segment $saved
}

# Bound every planned net by its load. The length and fanout limits above keep most nets under the
# clock-path transition limit, but where placement spreads a group's sinks the net's wire can carry
# more than its driver takes within the limit. After the plan is placed, every net that a planned
# buffer or pair drives is timed on placement wires at ss, and one whose slowest pin reads over the
# bound is split: a twin of its driver, fed from the same net, takes half of its loads by region,
# so that both stay at the same depth. A net with one load that is a planned buffer has that load
# moved a quarter of the way towards the driver, and so are the planned buffers on a net whose feed
# has no room for a twin. Sign-off's extraction read up to 0.03 ns more than the placement estimate
# on such nets, so the bound (tree_slew_bound, above) stands that far under the limit.

# Largest rising or falling slew at a pin, on the wires last estimated
proc pin_slew_max {iterm} {
    set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc net_slew_max {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [pin_slew_max $iterm])}]
    }
    return $worst
}

proc is_plan_buffer {inst} {
    expr {[string match clk_* [$inst getName]] && ![string match clk_pad_* [$inst getName]] && ![$inst isDoNotTouch]
        && [regexp {__clkbuf_} [[$inst getMaster] getName]]}
}

# The pair whose second inverter is given: {first second feed_net}, or {} where it is none
proc pair_of {inst} {
    if {![string match clk_* [$inst getName]] || [$inst isDoNotTouch]
            || ![string match *__clkinv_* [[$inst getMaster] getName]]} {
        return {}
    }
    set middle [[input_of $inst] getNet]
    set drivers {}
    foreach iterm [$middle getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || [llength [$middle getITerms]] != 2} {
        return {}
    }
    set first [lindex $drivers 0]
    if {![string match *__clkinv_* [[$first getMaster] getName]]} {
        return {}
    }
    list $first $inst [[input_of $first] getNet]
}

proc shift_inst {inst dx dy} {
    lassign [inst_center $inst] x y
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set half_w [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
    set half_h [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}]
    $inst setLocation [um [expr {$x + $dx - $half_w}]] [um [expr {$y + $dy - $half_h}]]
    $inst setPlacementStatus PLACED
}

# Whether a net can take one more input: it reads 0.03 ns under the bound, or a planned buffer or
# pair drives it whose own feed can take the twin that a split would add
proc net_has_room {net {depth 0}} {
    if {[net_slew_max $net] <= $::tree_slew_bound - 0.03} {
        return 1
    }
    if {$depth > 12} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set pair [pair_of $driver]
            if {[llength $pair]} {
                return [net_has_room [lindex $pair 2] [expr {$depth + 1}]]
            } elseif {[is_plan_buffer $driver]} {
                return [net_has_room [[input_of $driver] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return 0
}

# Split the net that a planned buffer or pair drives; returns 1 where it did
proc split_plan_net {net} {
    set iterm_out ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set iterm_out $iterm
        }
    }
    if {$iterm_out eq ""} {
        return 0
    }
    set driver [$iterm_out getInst]
    set loads [net_sinks $net]
    set pair [pair_of $driver]
    if {![is_plan_buffer $driver] && [llength $pair] == 0} {
        return 0
    }

    # The twin loads the net that feeds the driver. Where a port or a register gate drives that net,
    # which cannot be split in turn, it must have room for one more input. Without a twin, the loads
    # that are planned buffers move a quarter of the way towards the driver, so that their own nets,
    # which are split in turn, take more of the wire.
    set feed_net [[input_of [expr {[llength $pair] ? [lindex $pair 0] : $driver}]] getNet]
    set room [net_has_room $feed_net]
    if {[llength $loads] < 2 || !$room} {
        lassign [inst_center $driver] x y
        set pulled 0
        foreach load $loads {
            set inst [[lindex $load 0] getInst]
            if {[is_plan_buffer $inst] && abs($x - [lindex $load 1]) + abs($y - [lindex $load 2]) > 40.0} {
                shift_inst $inst [expr {($x - [lindex $load 1]) / 4.0}] [expr {($y - [lindex $load 2]) / 4.0}]
                puts "clock bound: [$inst getName] moved a quarter of the way towards [$driver getName]"
                incr pulled
            }
        }
        return [expr {$pulled > 0}]
    }

    # Two groups by region; the twin takes the second
    lassign [bisect $loads [expr {([llength $loads] + 1) / 2}]] near far
    incr ::bound_twins
    set suffix s$::bound_twins
    lassign [centroid_of $loads] cx cy
    lassign [centroid_of $near] nx ny
    lassign [centroid_of $far] fx fy
    set name [$driver getName]
    if {[llength $pair]} {
        lassign $pair first second feed
        set base [regsub {_1$} $name ""]
        lassign [inst_center $first] x y
        set twin_net [plan_pair ${base}_$suffix [expr {$x - 2.0}] [expr {$y + 5.44}] $feed [$net getName]_$suffix]
    } else {
        set kind [expr {[regexp {__clkbuf_8$} [[$driver getMaster] getName]] ? "gated_leaf" : "leaf"}]
        set input_net [[input_of $driver] getNet]
        lassign [inst_center $driver] x y
        if {[string match clk_drive_* $name]} {
            # Beside its gate, one row up
            set tx $x
            set ty [expr {$y + 2.72}]
        } elseif {[string match clk_tap_band_* $name]} {
            # On its spine's line
            set tx [expr {$x + $fx - $cx}]
            set ty $y
            shift_inst $driver [expr {$nx - $cx}] 0.0
        } else {
            set tx [expr {$x + $fx - $cx}]
            set ty [expr {$y + $fy - $cy}]
            shift_inst $driver [expr {$nx - $cx}] [expr {$ny - $cy}]
        }
        set twin [plan_cell $kind ${name}_$suffix 0.0 0.0]
        $twin swapMaster [$driver getMaster]
        shift_inst $twin $tx $ty
        lassign [inst_center $twin] px py
        shift_inst $twin [expr {$tx - $px}] [expr {$ty - $py}]
        set twin_net [plan_net [$net getName]_$suffix]
        [output_of $twin] connect $twin_net
        [input_of $twin] connect $input_net
    }
    connect_all $far $twin_net
    puts [format "clock bound: %s split, %d loads kept, %d on %s" [$net getName] [llength $near] [llength $far] [$twin_net getName]]
    return 1
}

# Split or pull every net over the bound until none is, or the rounds run out; the nets that cannot
# be split are reported
proc bound_tree_nets {} {
    set ::bound_twins 0
    for {set round 1} {$round <= $::bound_rounds} {incr round} {
        estimate_parasitics -placement
        set over {}
        foreach clock {core_clk lclk hclk} {
            foreach item [tree_nets $clock] {
                set net [lindex $item 0]
                if {[$net isDoNotTouch]} {
                    continue
                }
                set slew [net_slew_max $net]
                if {$slew > $::tree_slew_bound} {
                    lappend over [list $net $slew]
                }
            }
        }
        set changed 0
        foreach item $over {
            lassign $item net slew
            if {[split_plan_net $net]} {
                incr changed
            } else {
                puts [format "clock bound: %s reads %.3f ns and can be neither split nor pulled" [$net getName] $slew]
            }
        }
        puts [format "clock bound: round %d, %d nets over %.3f ns, %d split or pulled" $round [llength $over] $::tree_slew_bound $changed]
        if {$changed == 0} {
            break
        }
        detailed_placement
    }
}

# Pad each leaf whose registers arrive early with a clock delay cell ahead of it, the one that
# brings the leaf nearest to the latest leaf of its clock; then try the neighbouring sizes on the
# estimate again. Returns the number of cells added.
set pad_cells {
    sky130_fd_sc_hd__clkbuf_2 0.25 sky130_fd_sc_hd__clkdlybuf4s15_1 0.44 sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.87
}

# Mean late arrival at the sinks below a driver, through buffers, inverters, delay cells and gates
proc subtree_arrival {inst} {
    set pending [list [[output_of $inst] getNet]]
    set arrivals {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|clkdlybuf4s)} $master]} {
                lappend pending [[output_of $load] getNet]
            } elseif {[string match "*dlclkp*" $master]} {
                lappend pending [[$load findITerm GCLK] getNet]
            } else {
                set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

proc balance_leaves {leaves estimate tolerance {target ""}} {
    eval $estimate
    set arrivals {}
    foreach inst $leaves {
        lappend arrivals [list $inst [subtree_arrival $inst]]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
    }
    set padded {}
    foreach item $arrivals {
        lassign $item inst arrival
        set need [expr {$target - $arrival}]
        if {$need < $tolerance} {
            continue
        }
        set best ""
        set best_error $need
        foreach {cell delay} $::pad_cells {
            if {abs($need - $delay) < $best_error} {
                set best $cell
                set best_error [expr {abs($need - $delay)}]
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign [inst_center $inst] x y
        set name [$inst getName]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set pad [insert_buffer -buffer_cell $best -load_pins [get_pins [string map {[ \\[ ] \\]} [[input_of $inst] getName]]] \
            -location [list [expr {$x - 3.0}] $y] -buffer_name clk_pad_[safe_name $name] -net_name clk_pad_[safe_name $name]_net]
        $inst setDoNotTouch $kept
        lappend padded [list $inst $pad $need]
    }

    # Second look on the estimate: move each pad one size towards the target
    eval $estimate
    set sizes [dict keys $::pad_cells]
    foreach item $padded {
        lassign $item inst pad
        set error [expr {[subtree_arrival $inst] - $target}]
        set index [lsearch $sizes [get_property $pad ref_name]]
        set next [expr {$error > $tolerance ? $index - 1 : ($error < -$tolerance ? $index + 1 : $index)}]
        if {$next != $index && $next >= 0 && $next < [llength $sizes]} {
            replace_cell $pad [lindex $sizes $next]
        }
    }
    puts [format "clock plan: %d of %d drivers padded towards %.3f ns" [llength $padded] [llength $leaves] $target]
    return $target
}

# Tree nets from a clock port through buffers, inverters, delay cells and gates, each with a flag:
# 1 where none of its loads is a sink (a register, an SRAM or an output port)
proc tree_nets {port} {
    set start [[[ord::get_db_block] findBTerm $port] getNet]
    set pending [list $start]
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set upper 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set upper 0
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|clkdlybuf4s|buf|inv|dlygate)} $master]} {
                lappend pending [[output_of $inst] getNet]
            } elseif {[string match "*dlclkp*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {![string match "*diode*" $master]} {
                set upper 0
            }
        }
        lappend nets [list $net $upper]
    }
    return $nets
}

# Clock routing rules: double width and spacing on met3 and met4 for the trunks and spines, double
# spacing for the other nets above the leaves; leaves keep the default rule
proc assign_clock_rules {} {
    create_ndr -name clock_trunk -spacing {met3 *2 met4 *2} -width {met3 *2 met4 *2}
    create_ndr -name clock_branch -spacing {met3 *2 met4 *2}
    set counts {clock_trunk 0 clock_branch 0 leaf 0}
    foreach clock {core_clk lclk hclk} {
        foreach item [tree_nets $clock] {
            lassign $item net upper
            set name [$net getName]
            if {!$upper} {
                dict incr counts leaf
                continue
            }
            set rule [expr {[regexp {_(trunk|spine)} $name] ? "clock_trunk" : "clock_branch"}]
            assign_ndr -ndr $rule -net $name
            dict incr counts $rule
        }
    }
    puts "clock rules: [dict get $counts clock_trunk] trunk and spine nets, [dict get $counts clock_branch] branch nets, [dict get $counts leaf] leaf nets left on the default rule"
}

# Keep repair off the trees: it would buffer their long nets with general buffers
proc hold_clock_trees {flag} {
    set count 0
    foreach clock {core_clk lclk hclk} {
        foreach item [tree_nets $clock] {
            [lindex $item 0] setDoNotTouch $flag
            incr count
        }
    }
    puts "clock trees: [expr {$flag ? "held" : "released"}] $count nets"
}
