# Input port buffers

# Buffer each input whose net reaches a pin other than a buffer's or a hold delay cell's.
# buffer_ports skips inputs under case analysis, and timing repair can take a port buffer out and
# hang a load on the port again, so this runs after placement's buffering and after each repair.
proc buffer_bare_inputs {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set count 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {$name in $clock_sources || [llength $loads] == 0} {
            continue
        }
        set bare [lmap pin $loads {expr {[regexp {__((clk)?buf_[0-9]+|dlygate4sd[0-9]_1|dlymetal6s[0-9]s_1|clkdlybuf4s[0-9]+_1)$} \
            [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}}]
        if {[llength $bare] == 0} {
            continue
        }

        # place the buffer 8 um inside the pin
        set box [[$block findBTerm $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 8.0}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets -of_objects $port] -location [list $x $y] \
            -buffer_name input_buffer -net_name input_buffered
        puts "$stage: input $name buffered"
        incr count
    }
    puts "$stage: $count bare inputs buffered"
}
