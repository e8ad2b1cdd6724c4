# ============================================================================
# view_tables.tcl  Boundary tables of a view from the routed block
# ============================================================================
# Sourced by views.tcl after write_timing_model, in the same one-corner
# session. The writer gets three figures wrong against the routed block's own
# timing (make check-liberty on run s10):
#   - setup and hold constraints leave out the SDC's on-chip variation
#     derates, which a top applies to the block's delay arcs only, so they
#     were up to 27 ps short at SS;
#   - clock to output is the late path alone, which a top also reads for hold,
#     so an output driven by two paths came out up to 32 ps late on its early
#     path;
#   - output transitions leave out the block's own output wire (16 ps against
#     47 ps at 1.44 fF).
# Each table is therefore measured again on the routed block, at the writer's
# own index points, and every clocked output gets an early arc beside its late
# arc.

set view_path "$results/${design}_$corner.lib"

proc view_error {text} {
    error "view_tables: $text"
}

# ============================================================================
# Arcs of the written view
# ============================================================================
# The writer puts one statement on a line and closes each group on a line of
# its own, at the indentation of its opening line.

set handle [open $view_path]
set view_lines [split [read $handle] \n]
close $handle

set view_groups {}
set pin ""
set group ""
set table ""
set line_number 0
foreach line $view_lines {
    set text [string trim $line]
    regexp {^(\s*)} $line -> indent
    if {[regexp {^pin\("([^"]+)"\)\s*\{$} $text -> pin]} {
    } elseif {[regexp {^timing\(\)\s*\{$} $text]} {
        set group [dict create pin $pin start $line_number indent $indent related "" type "" tables {}]
    } elseif {$group ne "" && $text eq "\}" && $indent eq [dict get $group indent]} {
        dict set group end $line_number
        lappend view_groups $group
        set group ""
    } elseif {$group ne ""} {
        if {[regexp {^related_pin\s*:\s*"([^"]+)";$} $text -> related]} {
            dict set group related $related
        } elseif {[regexp {^timing_type\s*:\s*(\w+);$} $text -> type]} {
            dict set group type $type
        } elseif {[regexp {^(\w+)\((\w+)\)\s*\{$} $text -> table]} {
            dict set group tables $table [dict create index {}]
        } elseif {[regexp {^index_1\("([^"]*)"\);$} $text -> numbers]} {
            dict set group tables $table index [lmap number [split $numbers ,] {string trim $number}]
        } elseif {[regexp {^values\(} $text]} {
            dict set group tables $table values_line $line_number
        }
    }
    incr line_number
}
if {![llength $view_groups]} {
    view_error "no timing group in $view_path"
}

set clocks_by_port {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clocks_by_port [get_full_name $source] $clock
    }
}
set input_names [lmap port [all_inputs] {get_full_name $port}]

# ============================================================================
# Constraints, derated as the SDC gives
# ============================================================================
# Figures are taken at zero slew on every input, as the writer's scalar
# tables are. The worst endpoint of a port has the largest requirement,
# because every path from one port shares its input delay and capture clock.

proc view_requirement {port data_edge role} {
    set delay [expr {$role eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${data_edge}_from $port -path_delay $delay \
            -group_path_count 50 -endpoint_path_count 1] {
        if {![$end is_check] || [$end check_role] ne $role || [[$end target_clk_edge] transition] ne "^"} {
            continue
        }
        set start   [get_property [lindex [get_property $end points] 0] arrival]
        set data    [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin  [sta::time_sta_ui [$end margin]]
        set value   [expr {$role eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

set_input_transition 0 [all_inputs]
read_spef $spef

set new_values {}
foreach group $view_groups {
    set type [dict get $group type]
    switch -- $type {
        setup_rising - hold_rising {
            set role [lindex [split $type _] 0]
            set port [get_ports [dict get $group pin]]
            dict for {table fields} [dict get $group tables] {
                set edge [dict get {rise_constraint rise fall_constraint fall} $table]
                if {[llength [dict get $fields index]]} {
                    view_error "$table of $type at [dict get $group pin] is not scalar"
                }
                set value [view_requirement $port $edge $role]
                if {$value eq ""} {
                    view_error "no $role path from [dict get $group pin] ($edge)"
                }
                dict set new_values [dict get $fields values_line] [list $value]
            }
        }
        rising_edge - min_clock_tree_path - max_clock_tree_path {
        }
        default {
            view_error "timing type $type at [dict get $group pin] is not handled"
        }
    }
}

# ============================================================================
# Clock to output and output transitions, without derates
# ============================================================================
# A top derates the block's delay arcs itself. Every clocked output table of
# the writer runs along the same output loads.

unset_timing_derate

proc view_clocked {clock port edge delay} {
    set figure ""
    foreach end [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $delay \
            -group_path_count 20 -endpoint_path_count 20] {
        if {[get_full_name [get_property $end startpoint]] in $::input_names} {
            continue
        }
        set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$clock time rise]]}]
        if {$figure eq "" || ($delay eq "max" ? $arrival > $figure : $arrival < $figure)} {
            set figure $arrival
        }
    }
    return $figure
}

set loads ""
set clocked {}
foreach group $view_groups {
    if {[dict get $group type] ne "rising_edge"} {
        continue
    }
    if {![dict exists $clocks_by_port [dict get $group related]]} {
        view_error "no clock on [dict get $group related], to which [dict get $group pin] is related"
    }
    dict for {table fields} [dict get $group tables] {
        if {$loads eq ""} {
            set loads [dict get $fields index]
        } elseif {[dict get $fields index] ne $loads} {
            view_error "$table at [dict get $group pin] has loads other than the view's first table"
        }
    }
    lappend clocked $group
}
if {![llength $loads]} {
    view_error "no clocked output in $view_path"
}

set early_values {}
set load_number 0
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    foreach group $clocked {
        set name  [dict get $group pin]
        set port  [get_ports $name]
        set clock [dict get $clocks_by_port [dict get $group related]]
        dict for {table fields} [dict get $group tables] {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {[string match *_transition $table]} {
                set late  [get_property $port slew_max_$edge]
                set early [get_property $port slew_min_$edge]
            } else {
                set late  [view_clocked $clock $port $edge max]
                set early [view_clocked $clock $port $edge min]
            }
            if {$late eq "" || $early eq ""} {
                view_error "no path from [get_name $clock] to $name ($table, load $load)"
            }
            set line [dict get $fields values_line]
            dict lappend new_values $line $late
            dict lappend early_values $line $early
        }
    }
    incr load_number
}

# ============================================================================
# View with the measured tables
# ============================================================================
# OpenSTA keeps only the first of two unconditional arcs between the same
# pins, so the late and early arcs carry complementary conditions on the
# clock pin. No mode holds the clock pin constant, so a top reads both, the
# later for setup and the earlier for hold.

proc view_values {line numbers} {
    regexp {^(\s*)} $line -> indent
    return "${indent}values(\"[join [lmap number $numbers {format %.5f $number}] ,]\");"
}

set output {}
set copying 0
for {set i 0} {$i < [llength $view_lines]} {incr i} {
    set line [lindex $view_lines $i]
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        lappend output "${indent}comment : \"write_timing_model, boundary tables measured on the routed block by view_tables.tcl\";"
        continue
    }
    set group ""
    foreach candidate $clocked {
        if {[dict get $candidate start] == $i} {
            set group $candidate
        }
    }
    if {$group eq ""} {
        if {[dict exists $new_values $i]} {
            set line [view_values $line [dict get $new_values $i]]
        }
        lappend output $line
        continue
    }
    foreach {condition values} [list clk $new_values !clk $early_values] {
        for {set j [dict get $group start]} {$j <= [dict get $group end]} {incr j} {
            set text [lindex $view_lines $j]
            if {[dict exists $values $j]} {
                lappend output [view_values $text [dict get $values $j]]
            } else {
                lappend output $text
            }
            if {[regexp {^(\s*)timing_type\s*:} $text -> indent]} {
                lappend output "${indent}when : \"[string map [list clk [dict get $group related]] $condition]\";"
            }
        }
    }
    set i [dict get $group end]
}

set handle [open $view_path w]
puts -nonewline $handle [join $output \n]
close $handle
puts "view_tables: [dict size $new_values] tables of [llength $view_groups] arcs measured, [llength $clocked] early arcs added, $view_path"
