# ============================================================================
# scan_hops.tcl  Hold padding on scan hops into another clock gate
# ============================================================================

# Clock gate (or the tree) that clocks a register pin
proc kmap_clock_gate_of {clock_pin} {
    set pin $clock_pin
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^(BUF|INV)} $master] || [string match clk_tap* [get_full_name $cell]]} {
            return tree
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

# Clock pin of the register that drives a scan input, through hold buffers
proc kmap_scan_launch_clock {scan_pin} {
    set pin $scan_pin
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
            continue
        }
        return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    return ""
}

# Pads each hop into a register behind another clock gate whose hold slack is
# under the hop margin, and every other hop under the base margin, with the
# smallest cell of the list (name and delay in ps) that covers the shortfall,
# or with up to three of the largest where none does. Hops with less setup
# slack than the guard are left.
proc kmap_pad_scan_hops {base_margin margin guard cells} {
    set hops {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"] {
        set slack [get_property $pin slack_min]
        if {$slack >= $margin || [get_property $pin slack_max] < $guard} {
            continue
        }
        set target $base_margin
        set launch [kmap_scan_launch_clock $pin]
        if {[llength $launch] == 1} {
            set capture [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
            set gate [kmap_clock_gate_of $capture]
            if {$gate ni {tree ""} && $gate ne [kmap_clock_gate_of $launch]} {
                set target $margin
            }
        }
        if {$slack < $target} {
            lappend hops [list [get_full_name $pin] [expr {$target - $slack}]]
        }
    }

    set padded 0
    set inserted 0
    foreach hop $hops {
        lassign $hop name shortfall
        for {set count 0} {$shortfall > 0 && $count < 3} {incr count} {
            lassign [lindex $cells end] choice delay
            foreach entry $cells {
                if {[lindex $entry 1] >= $shortfall} {
                    lassign $entry choice delay
                    break
                }
            }
            insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins [get_pins $name] \
                -buffer_name scan_hold -net_name scan_hold_net
            set shortfall [expr {$shortfall - $delay}]
            incr inserted
        }
        incr padded
    }
    utl::info FLW 958 "scan hops: $padded hops padded with $inserted cells, to $margin ps into another clock gate and $base_margin ps elsewhere"
    return $padded
}
