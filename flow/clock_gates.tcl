# SRAM port clock gates: each wrapper's u_clk<port>_gate drives its macro's clk<port> pin alone

proc sram_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != 9} {
        error "clock gates: [llength $macros] macros, not 9"
    }
    return $macros
}

# The gate of a macro's port, found by the wrapper's names, and checked to drive that pin alone
proc sram_gate_inst {macro port} {
    set block [ord::get_db_block]
    set name [$macro getName]
    if {![regsub {u_macro$} $name "u_clk${port}_gate.u_gate" gate_name]} {
        error "clock gates: macro $name is not a wrapper's u_macro"
    }
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "clock gates: no gate $gate_name for $name/clk$port"
    }
    set net [[$macro findITerm clk$port] getNet]
    set output [$gate findITerm GCLK]
    if {$net eq "NULL" || [$output getNet] ne $net || [llength [$net getITerms]] != 2} {
        error "clock gates: $gate_name does not drive $name/clk$port alone"
    }
    return $gate
}

# The side of the macro that holds a pin: the edge nearest to the pin's centre
proc pin_side {macro pin} {
    set mbox [$macro getBBox]
    set pbox [[$macro findITerm $pin] getBBox]
    set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set distances [list west [expr {$x - [$mbox xMin]}] east [expr {[$mbox xMax] - $x}] \
        south [expr {$y - [$mbox yMin]}] north [expr {[$mbox yMax] - $y}]]
    list [lindex [lsort -stride 2 -index 1 -integer $distances] 0] $x $y
}

# Put each gate just outside its macro's halo, level with its pin on the pin's edge. With the macros
# mirrored, clk0 is on the west edge near the north corner and clk1 on the south edge near the east
# corner, so the port 0 gates stand in the gaps beside the channel (row 1) or the north corridor
# (row 2), and the port 1 gates under the read edge. The status is FIRM for global placement, so
# that the enable logic is drawn to the gate; the caller sets it to PLACED before legalization.
proc place_sram_clock_gates {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clear [expr {round(($halo + 1.0) * $dbu)}]
    set gates {}
    foreach macro [sram_macros] {
        set mbox [$macro getBBox]
        foreach port {0 1} {
            set gate [sram_gate_inst $macro $port]
            set width [[$gate getMaster] getWidth]
            set height [[$gate getMaster] getHeight]
            lassign [pin_side $macro clk$port] side px py
            switch $side {
                west {
                    set x [expr {[$mbox xMin] - $clear - $width}]
                    set y [expr {$py - $height / 2}]
                }
                east {
                    set x [expr {[$mbox xMax] + $clear}]
                    set y [expr {$py - $height / 2}]
                }
                south {
                    set x [expr {$px - $width / 2}]
                    set y [expr {[$mbox yMin] - $clear - $height}]
                }
                north {
                    set x [expr {$px - $width / 2}]
                    set y [expr {[$mbox yMax] + $clear}]
                }
            }
            # the nearest row that holds the whole cell outside the halo, on its site grid
            set best ""
            foreach row [$block getRows] {
                set rbox [$row getBBox]
                set site [[$row getSite] getWidth]
                set sx [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site) * $site}]
                if {$sx < [$rbox xMin] || $sx + $width > [$rbox xMax]} {
                    continue
                }
                set ry [$rbox yMin]
                if {($side eq "south" && $ry + $height > [$mbox yMin] - $clear + $dbu) ||
                    ($side eq "north" && $ry < [$mbox yMax] + $clear - $dbu)} {
                    continue
                }
                set distance [expr {abs($ry - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $sx $ry [$row getOrient]]
                }
            }
            if {$best eq ""} {
                error "clock gates: no row beside [$macro getName]/clk$port"
            }
            lassign $best distance sx sy orient
            $gate setOrient $orient
            $gate setLocation $sx $sy
            $gate setPlacementStatus FIRM
            lappend gates $gate
            puts [format "clock gates: %s at %.2f %.2f, %s of %s/clk%d at %.2f %.2f" [$gate getName] \
                [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $side [$macro getName] $port \
                [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
        }
    }
    return $gates
}

# The distance from each gate to its pin, which must stay short after legalization
proc check_sram_clock_gates {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far 0
    foreach macro [sram_macros] {
        foreach port {0 1} {
            set gate [sram_gate_inst $macro $port]
            set gbox [$gate getBBox]
            lassign [pin_side $macro clk$port] side px py
            set gx [expr {([$gbox xMin] + [$gbox xMax]) / 2}]
            set gy [expr {([$gbox yMin] + [$gbox yMax]) / 2}]
            set distance [expr {(abs($gx - $px) + abs($gy - $py)) / double($dbu)}]
            if {$distance > $limit} {
                puts [format "clock gates: %s is %.1f um from its pin, over %.1f" [$gate getName] $distance $limit]
                incr far
            }
        }
    }
    if {$far} {
        error "clock gates: $far gates stand over $limit um from their pins"
    }
    puts "clock gates: all 18 within $limit um of their pins"
}
