# ============================================================================
# view_tables.tcl  Boundary tables of a view from the routed block
# ============================================================================
# Sourced by views.tcl after write_timing_model, in the same one-corner
# session, and by the top's flow/kmap/view_tables.tcl, which links the
# partitions' routed netlists and parasitics instead of their views. The
# writer gets three figures wrong against the routed block's own timing
# (make check-liberty on run s10):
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
#
# The caller may set:
#   ::view_source    the writer's view to read, if not the view itself;
#   ::view_top       1 at the top, whose writer also takes the partitions'
#                    clock trees, registers and pins from their views: the
#                    clock tree arcs and the input pin capacitances are then
#                    measured too, and a hold or removal arc that the SDC does
#                    not time is dropped;
#   view_read_parasitics  a proc that reads the parasitics again (argument 1
#                    on the first call), if not read_spef of $spef.

set view_path "$results/${design}_$corner.lib"
if {![info exists ::view_source]} {
    set ::view_source $view_path
}
if {![info exists ::view_top]} {
    set ::view_top 0
}
if {![info exists ::view_comment]} {
    set ::view_comment "write_timing_model, boundary tables measured on the routed block by view_tables.tcl"
}
if {[info commands view_read_parasitics] eq ""} {
    proc view_read_parasitics {first} {
        read_spef $::spef
    }
}

proc view_error {text} {
    error "view_tables: $text"
}

# ============================================================================
# Arcs of the written view
# ============================================================================
# The writer puts one statement on a line and closes each group on a line of
# its own, at the indentation of its opening line.

set handle [open $::view_source]
set view_lines [split [read $handle] \n]
close $handle

set view_groups {}
set pin_capacitances {}
set new_capacitances {}
set pin ""
set group ""
set table ""
set line_number 0
foreach line $view_lines {
    set text [string trim $line]
    regexp {^(\s*)} $line -> indent
    if {[regexp {^pin\("([^"]+)"\)\s*\{$} $text -> pin]} {
    } elseif {$group eq "" && $pin ne "" && [regexp {^capacitance\s*:\s*[-0-9.eE+]+;$} $text]} {
        lappend pin_capacitances $pin $line_number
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
            dict set group type_line $line_number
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
    view_error "no timing group in $::view_source"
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
# because every path from one port to one clock shares its input delay and
# capture clock. A port that reaches registers of two clocks has an arc to
# each, so each arc is measured against its own clock.
#
# A setup or hold end under a path delay bound of the SDC (scan enable in the
# flow's mode) is read as the register's own check, which is what the mode
# that times the port checks. A reset port's ends are the SDC's bound from the
# port to the synchronizers' reset pins, with no removal check; its recovery
# arc carries that bound against the next edge of its clock, so that a top
# which holds the port to the arc holds it to the bound.

proc view_requirement {port data_edge role clock} {
    set late [expr {$role in {setup recovery}}]
    set worst ""
    set ::view_end_roles {}
    # A partition has one clock and no reset bound, and its view is measured
    # as it was before the top's cases came in.
    if {$::view_top} {
        set roles [expr {$late ? {setup recovery} : {hold removal}}]
        set to [list -to $clock]
    } else {
        set roles [list $role]
        set to {}
    }
    foreach end [find_timing_paths -${data_edge}_from $port {*}$to -path_delay [expr {$late ? "max" : "min"}] \
            -group_path_count 50 -endpoint_path_count 1] {
        if {!([$end is_check] || ($::view_top && [$end is_path_delay])) || [$end check_role] ni $roles
                || [[$end target_clk_edge] transition] ne "^"
                || [get_name [[$end target_clk_edge] clock]] ne [get_name $clock]} {
            continue
        }
        set start   [get_property [lindex [get_property $end points] 0] arrival]
        set data    [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set end_role [$end check_role]
        if {$end_role ni $::view_end_roles} {
            lappend ::view_end_roles $end_role
        }
        if {[$end is_path_delay] && $end_role in {recovery removal}} {
            if {!$late} {
                view_error "a removal bound from [get_full_name $port] is not handled"
            }
            set value [expr {$data - [sta::time_sta_ui [$end data_required_time]] + [sta::time_sta_ui [$clock period]]}]
        } else {
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin  [sta::time_sta_ui [$end margin]]
            set value   [expr {$late ? $data - $latency + $margin : $latency - $data + $margin}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

set_input_transition 0 [all_inputs]
view_read_parasitics 1

set new_values {}
set new_types {}
set end_roles {}
set retyped {}
set dropped {}
foreach group $view_groups {
    set type [dict get $group type]
    switch -- $type {
        setup_rising - hold_rising - recovery_rising - removal_rising {
            set role [lindex [split $type _] 0]
            set port [get_ports [dict get $group pin]]
            if {![dict exists $clocks_by_port [dict get $group related]]} {
                view_error "no clock on [dict get $group related], to which [dict get $group pin] is related"
            }
            set clock [dict get $clocks_by_port [dict get $group related]]
            set values {}
            dict for {table fields} [dict get $group tables] {
                set edge [dict get {rise_constraint rise fall_constraint fall} $table]
                if {[llength [dict get $fields index]]} {
                    view_error "$table of $type at [dict get $group pin] is not scalar"
                }
                set value [view_requirement $port $edge $role $clock]
                dict set values [dict get $fields values_line] $value
                foreach end_role $::view_end_roles {
                    dict set end_roles $end_role 1
                }
            }
            # An arc whose every end is a reset pin is a recovery or removal arc.
            set kinds [dict keys $end_roles]
            set end_roles {}
            if {$kinds in {recovery removal} && $role ne $kinds} {
                if {!$::view_top} {
                    view_error "[dict get $group pin] has $kinds ends under a $type arc"
                }
                dict set new_types [dict get $group type_line] "${kinds}_rising"
                lappend retyped "[dict get $group pin] $type"
            }
            set timed [lsearch -all -inline -not -exact [dict values $values] ""]
            if {$::view_top && $role in {hold removal} && ![llength $timed]} {
                # The SDC times no hold from the port to this clock (a reset,
                # or a crossing between the asynchronous clocks), so a top
                # reads none.
                lappend dropped $group
                continue
            }
            dict for {line value} $values {
                if {$value eq ""} {
                    view_error "no $role path from [dict get $group pin] to [get_name $clock]"
                }
                dict set new_values $line [list $value]
            }
        }
        min_clock_tree_path - max_clock_tree_path {
            if {$::view_top} {
                lappend clock_trees $group
            }
        }
        rising_edge {
        }
        default {
            view_error "timing type $type at [dict get $group pin] is not handled"
        }
    }
}

# ============================================================================
# Clock to output and output transitions, without derates
# ============================================================================
# A top derates the block's delay arcs itself.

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

set loads {}
set clocked {}
foreach group $view_groups {
    if {[dict get $group type] ne "rising_edge"} {
        continue
    }
    if {![dict exists $clocks_by_port [dict get $group related]]} {
        view_error "no clock on [dict get $group related], to which [dict get $group pin] is related"
    }
    dict for {table fields} [dict get $group tables] {
        if {![llength [dict get $fields index]]} {
            view_error "$table at [dict get $group pin] has no load index"
        }
        lappend loads {*}[dict get $fields index]
    }
    lappend clocked $group
}
if {![llength $loads]} {
    view_error "no clocked output in $view_path"
}
# The top's writer gives some outputs loads of their own, so every load of
# any table is set in turn, and each table is timed at its own.
set loads [lsort -real -unique $loads]

proc view_has_load {index load} {
    foreach point $index {
        if {$point == $load} {
            return 1
        }
    }
    return 0
}

set early_values {}
set load_number 0
foreach load $loads {
    set_load $load [all_outputs]
    view_read_parasitics 0
    foreach group $clocked {
        set name  [dict get $group pin]
        set port  [get_ports $name]
        set clock [dict get $clocks_by_port [dict get $group related]]
        dict for {table fields} [dict get $group tables] {
            if {![view_has_load [dict get $fields index] $load]} {
                continue
            }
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
# Clock trees and input pin capacitance at the top
# ============================================================================
# The top's writer ends each clock tree at the partitions' clock pins and
# takes their views' pin capacitance, so both are measured again, without
# derates, with the
# partitions' registers and wires linked in. A tree arc is the earliest or
# latest clock edge at any register, at each input slew of its table; an
# input pin's capacitance is the larger total that OpenSTA gives the port's
# net, pins and wire, the partitions' segments of it included.

if {$::view_top} {
    foreach group [expr {[info exists clock_trees] ? $clock_trees : {}}] {
        set name  [dict get $group pin]
        if {![dict exists $clocks_by_port $name]} {
            view_error "no clock on $name, whose clock tree arc the view gives"
        }
        set clock [dict get $clocks_by_port $name]
        set side  [expr {[dict get $group type] eq "max_clock_tree_path" ? "max" : "min"}]
        dict for {table fields} [dict get $group tables] {
            set edge  [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set slews [dict get $fields index]
            set figures {}
            foreach slew [expr {[llength $slews] ? $slews : 0}] {
                set_input_transition $slew [get_ports $name]
                set shift [sta::time_sta_ui [$clock time $edge]]
                set worst ""
                foreach register [all_registers -clock $clock -clock_pins] {
                    set arrival [get_property $register arrival_${side}_$edge]
                    if {$arrival eq "" || abs($arrival) > 1e6} {
                        continue
                    }
                    set latency [expr {$arrival - $shift}]
                    if {$worst eq "" || ($side eq "max" ? $latency > $worst : $latency < $worst)} {
                        set worst $latency
                    }
                }
                if {$worst eq ""} {
                    view_error "no register on $name for its [dict get $group type] arc"
                }
                lappend figures $worst
            }
            set_input_transition 0 [get_ports $name]
            dict set new_values [dict get $fields values_line] $figures
        }
    }
    foreach {name line} $pin_capacitances {
        if {$name ni $input_names} {
            continue
        }
        sta::redirect_string_begin
        report_net -digits 6 $name
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
            view_error "no total capacitance in report_net of $name"
        }
        set figure [expr {$high eq "" ? $low : max($low, $high)}]
        dict set new_capacitances $line $figure
    }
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
        lappend output "${indent}comment : \"$::view_comment\";"
        continue
    }
    set skip ""
    foreach candidate $dropped {
        if {[dict get $candidate start] == $i} {
            set skip $candidate
        }
    }
    if {$skip ne ""} {
        set i [dict get $skip end]
        continue
    }
    if {[dict exists $new_types $i]} {
        regexp {^(\s*)} $line -> indent
        lappend output "${indent}timing_type : [dict get $new_types $i];"
        continue
    }
    if {[dict exists $new_capacitances $i]} {
        regexp {^(\s*)} $line -> indent
        lappend output "${indent}capacitance : [format %.4f [dict get $new_capacitances $i]];"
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
set summary "[dict size $new_values] tables of [llength $view_groups] arcs measured, [llength $clocked] early arcs added"
if {$::view_top} {
    append summary ", [llength $retyped] reset arcs made recovery or removal arcs, [llength $dropped] untimed hold or removal arcs dropped,\
        [dict size $new_capacitances] input capacitances measured"
}
puts "view_tables: $summary, $view_path"
