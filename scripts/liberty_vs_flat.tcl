# ============================================================================
# liberty_vs_flat.tcl  Liberty view of a block against its routed timing
# ============================================================================
# Environment: NETLIST (the block's final netlist, or at a top the final
# netlists of its partitions and then its own), SPEF (parasitics of the
# design's own nets), LIBS (kit and SRAM libraries of the corner), VIEW (the
# design's Liberty view of that corner), SDC, DESIGN, CORNER, and at a top
# BLOCK and BLOCK_SPEF (the partition and its parasitics, read under each
# instance).
# Run as: sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl

proc give_up {text} {
    puts "liberty_vs_flat: FAIL, $text"
    exit 1
}

proc first_of {items} {
    set more [expr {[llength $items] - 1}]
    return [expr {$more ? "[lindex $items 0] and $more more" : [lindex $items 0]}]
}

foreach name {NETLIST SPEF LIBS VIEW SDC DESIGN CORNER} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set block      [expr {[info exists ::env(BLOCK)] ? [string trim $::env(BLOCK)] : ""}]
set block_spef ""
if {$block ne ""} {
    if {![info exists ::env(BLOCK_SPEF)] || [string trim $::env(BLOCK_SPEF)] eq ""} {
        give_up "BLOCK_SPEF is not set for $block"
    }
    set block_spef $::env(BLOCK_SPEF)
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $block_spef $::env(VIEW) $::env(SDC) $::env(LIBS)] {
    if {![file isfile $path]} {
        give_up "no file at $path"
    }
}
set design $::env(DESIGN)
set label  "$::env(CORNER) corner"

# ============================================================================
# Liberty view
# ============================================================================
# The view is read as text, because OpenSTA does not give its table values
# to Tcl. The writer puts one statement on a line.

set handle [open $::env(VIEW)]
set text   [read $handle]
close $handle
regsub -all {\\[ \t]*\r?\n} $text " " text

set library    ""
set cell       ""
set templates  {}
set arcs       {}
set time_unit  ""
set cap_unit   ""
set stack      {}
set pin        ""
set pin_caps   {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
        lappend stack $group
        switch -- $group {
            library           { set library $argument }
            cell              { set cell $argument }
            lu_table_template { set template $argument; dict set templates $template {} }
            pin               { set pin $argument }
            timing            { set timing [dict create pin $pin related "" type combinational sense "" tables {}] }
            default           { set table [dict create template $argument] }
        }
        continue
    }
    if {$line eq "\}"} {
        set group [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$group eq "timing"} {
            lappend arcs $timing
        } elseif {[lindex $stack end] eq "timing"} {
            dict set timing tables $group $table
        }
        continue
    }
    set context [lindex $stack end]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;?$} $line -> name value]} {
        set value [string trim $value]
        switch -- $context {
            library           { if {$name eq "time_unit"} { set time_unit $value } }
            lu_table_template { dict set templates $template $name $value }
            pin               { if {$name eq "capacitance"} { dict set pin_caps $pin $value } }
            timing {
                switch -- $name {
                    related_pin  { dict set timing related $value }
                    timing_type  { dict set timing type $value }
                    timing_sense { dict set timing sense $value }
                }
            }
        }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $value] {
            lmap number [split [string trim $row {"}] ,] {string trim $number}
        }]
        switch -- $context {
            library           { if {$name eq "capacitive_load_unit"} { set cap_unit $value } }
            lu_table_template { dict set templates $template $name [lindex $rows 0] }
            timing            {}
            default {
                if {$name eq "values"} {
                    dict set table values $rows
                } else {
                    dict set table $name [lindex $rows 0]
                }
            }
        }
    }
}
if {$cell ne $design} {
    give_up "the view holds cell '$cell', not $design"
}
if {![llength $arcs]} {
    give_up "no timing arcs in $::env(VIEW)"
}

# Units of the view in seconds and farads
if {![regexp -nocase {^([0-9.]+)\s*(ps|ns)$} $time_unit -> number unit]} {
    give_up "unknown time unit '$time_unit' in the view"
}
set time_scale [expr {$number * ([string tolower $unit] eq "ps" ? 1e-12 : 1e-9)}]
if {![regexp -nocase {^([0-9.]+)\s*,\s*(ff|pf)$} $cap_unit -> number unit]} {
    give_up "unknown capacitance unit '$cap_unit' in the view"
}
set cap_scale [expr {$number * ([string tolower $unit] eq "ff" ? 1e-15 : 1e-12)}]

# ============================================================================
# Libraries, netlist and the view as OpenSTA reads it
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[catch {read_liberty $::env(VIEW)} message]} {
    give_up "$::env(VIEW) is not read: $message"
}
set view_cell [get_lib_cells -quiet $library/$cell]
if {![llength $view_cell]} {
    give_up "OpenSTA finds no cell $library/$cell in the view"
}
set arc_sets [llength [$view_cell timing_arc_sets]]
if {$arc_sets != [llength $arcs]} {
    give_up "[llength $arcs] timing groups read from the view's text, but OpenSTA reads $arc_sets"
}

foreach netlist $::env(NETLIST) {
    if {[catch {read_verilog $netlist} message]} {
        give_up "$netlist is not read: $message"
    }
}
if {[catch {link_design $design} message]} {
    give_up "$design does not link: $message"
}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $instance liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $instance]]} {
        give_up "[get_full_name $instance] has no library cell"
    }
}
set instances {}
if {$block ne ""} {
    set instances [get_cells -hierarchical -filter "ref_name == $block" *]
    if {![llength $instances]} {
        give_up "no instance of $block in $design"
    }
}

# ============================================================================
# Constraints as views.tcl reads them
# ============================================================================
# Port drivers are dropped whatever the SDC does. A Liberty arc starts at the
# pin, and a driver kept here would hide a driver that the writer counted in.

set ::sdc_views        1
set ::clock_tree_built 1
set dropped_drivers    0
rename set_driving_cell sdc_set_driving_cell
rename set_drive        sdc_set_drive
proc set_driving_cell {args} { incr ::dropped_drivers }
proc set_drive {args} { incr ::dropped_drivers }
set status [catch {read_sdc $::env(SDC)} message]
rename set_driving_cell {}
rename set_drive        {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_drive        set_drive
if {$status} {
    give_up "$::env(SDC) is not read: $message"
}
if {$dropped_drivers} {
    puts "liberty_vs_flat: $dropped_drivers port driver commands of the SDC left out"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set input_ports [lmap port [all_inputs] {get_full_name $port}]

# ============================================================================
# Figures to compare
# ============================================================================
# A top timed with OCV derates the block's delay arcs itself but takes its
# setup and hold constraints as they stand, as OpenSTA 3.1.0 does. Delays are
# therefore compared without derates, and constraints with those of the SDC. A view has one clock to output table, which
# the top uses for setup and for hold, so it is held to the late path and to
# the early path.
#
# A figure is taken at the middle index of every axis of its table, and a
# delay also at the first index, where an error in the table's intercept
# shows most. An axis that a table lacks is timed at zero slew or load, which
# is what views.tcl leaves on the ports.

proc find_port {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        give_up "the view's pin $name is no port of $::design"
    }
    return $port
}

proc clock_of {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return $clock
            }
        }
    }
    give_up "no clock is defined on $name, to which the view relates its arcs"
}

# {settings figure} at each point, settings {{slew PORT} value {load PORT} value}
proc table_points {arc kind table delay} {
    set pin      [dict get $arc pin]
    set related  [dict get $arc related]
    set template [dict get $table template]
    set clock_tree [string match *_clock_tree_path [dict get $arc type]]

    set base {}
    if {$clock_tree} {
        dict set base "slew $pin" 0.0
    } elseif {$delay} {
        dict set base "slew $related" 0.0
        dict set base "load $pin" 0.0
    } else {
        dict set base "slew $related" 0.0
        dict set base "slew $pin" 0.0
    }

    set axes {}
    foreach axis {1 2 3} {
        if {$template eq "scalar" || ![dict exists $::templates $template variable_$axis]} {
            break
        }
        set variable [dict get $::templates $template variable_$axis]
        if {[dict exists $table index_$axis]} {
            set index [dict get $table index_$axis]
        } else {
            set index [dict get $::templates $template index_$axis]
        }
        switch -- $variable {
            total_output_net_capacitance { set key "load $pin" }
            input_net_transition         { set key [expr {$clock_tree ? "slew $pin" : "slew $related"}] }
            related_pin_transition       { set key "slew $related" }
            constrained_pin_transition   { set key "slew $pin" }
            default                      { give_up "table variable $variable of $pin is not known" }
        }
        lappend axes [list $key $index]
    }
    if {[llength $axes] > 2} {
        give_up "$kind of $pin has [llength $axes] axes"
    }

    set positions middle
    if {$delay && [llength $axes]} {
        lappend positions first
    }
    set values [dict get $table values]
    set points {}
    foreach position $positions {
        set settings $base
        set place {}
        foreach axis $axes {
            lassign $axis key index
            set i [expr {$position eq "first" ? 0 : ([llength $index] - 1) / 2}]
            lappend place $i
            set value [lindex $index $i]
            if {[string match load* $key]} {
                dict set settings $key [sta::capacitance_sta_ui [expr {$value * $::cap_scale}]]
            } else {
                dict set settings $key [sta::time_sta_ui [expr {$value * $::time_scale}]]
            }
        }
        # Rows of values follow index_1 and run along index_2
        switch [llength $place] {
            0 { set figure [lindex $values 0 0] }
            1 {
                set figure [expr {[llength $values] == 1 ? [lindex $values 0 [lindex $place 0]] : [lindex $values [lindex $place 0] 0]}]
            }
            2 { set figure [lindex $values {*}$place] }
        }
        if {![string is double -strict $figure]} {
            give_up "no value at index {$place} of $kind of $pin"
        }
        lappend points [list $settings [sta::time_sta_ui [expr {$figure * $::time_scale}]]]
    }
    return $points
}

set comparisons {}
foreach arc $arcs {
    set pin  [dict get $arc pin]
    set type [dict get $arc type]
    find_port $pin
    if {[dict get $arc related] ne ""} {
        find_port [dict get $arc related]
    }
    dict for {kind table} [dict get $arc tables] {
        set delay [expr {[string match cell_* $kind] || [string match *_transition $kind]}]
        switch -glob -- $type {
            setup_* - hold_* - recovery_* - removal_* {
                set uses check
            }
            rising_edge - falling_edge - combinational* {
                set uses [expr {[string match *_transition $kind] ? "slew early_slew" : "late early"}]
            }
            max_clock_tree_path { set uses late }
            min_clock_tree_path { set uses early }
            default { give_up "timing type $type of $pin is not compared" }
        }
        foreach point [table_points $arc $kind $table $delay] {
            lassign $point settings figure
            foreach use $uses {
                lappend comparisons [dict merge $arc [dict create kind $kind use $use \
                    derated [expr {$use eq "check"}] settings $settings view $figure]]
            }
        }
    }
}
if {![llength $comparisons]} {
    give_up "no table in the view's arcs"
}

# Parallel arcs between the same pins, such as a late and an early clock to
# output arc under complementary conditions, are read by a top as one: the
# largest figure counts late and in checks, the smallest early.
set merged {}
foreach comparison $comparisons {
    set key [list [dict get $comparison pin] [dict get $comparison related] [dict get $comparison type] \
        [dict get $comparison kind] [dict get $comparison use] [dict get $comparison settings]]
    if {[dict exists $merged $key]} {
        set held [dict get $merged $key]
        set view [dict get $comparison view]
        set kept [dict get $held view]
        if {[dict get $comparison use] in {early early_slew} ? $view < $kept : $view > $kept} {
            dict set held view $view
        }
        dict set merged $key $held
    } else {
        dict set merged $key $comparison
    }
}
set comparisons [dict values $merged]

# Passes of one slew or load per port. Derates are removed once, so the
# derated comparisons take the first passes, with the SDC's port loads.
set passes {}
set first_nominal 0
foreach derated {1 0} {
    foreach comparison $comparisons {
        if {[dict get $comparison derated] != $derated} {
            continue
        }
        set settings [dict get $comparison settings]
        set placed 0
        for {set p $first_nominal} {$p < [llength $passes] && !$placed} {incr p} {
            set pass [lindex $passes $p]
            set fits 1
            dict for {key value} $settings {
                if {[dict exists $pass settings $key] && [dict get $pass settings $key] != $value} {
                    set fits 0
                }
            }
            if {$fits} {
                dict set pass settings [dict merge [dict get $pass settings] $settings]
                dict lappend pass work $comparison
                lset passes $p $pass
                set placed 1
            }
        }
        if {!$placed} {
            lappend passes [dict create settings $settings work [list $comparison]]
        }
    }
    set first_nominal [llength $passes]
}

# ============================================================================
# Figures from the netlist
# ============================================================================

proc delay_from_start {end} {
    set start [get_property [lindex [get_property $end points] 0] arrival]
    return [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
}

# Worst setup or hold requirement at the pin over every register of the
# arc's clock that it reaches. A setup or hold end under a path delay bound
# of the SDC is the register's own check; a recovery end under one is the
# SDC's bound from the port, read against the clock's next edge.
proc check_figure {comparison} {
    set type [dict get $comparison type]
    lassign [split $type _] role clock_edge
    set late [expr {$role in {setup recovery}}]
    set roles [expr {$late ? {setup recovery} : {hold removal}}]
    set clock [clock_of [dict get $comparison related]]
    set data_edge  [expr {[dict get $comparison kind] eq "rise_constraint" ? "rise" : "fall"}]
    set clock_mark [expr {$clock_edge eq "rising" ? "^" : "v"}]
    set ends [find_timing_paths -${data_edge}_from [get_ports [dict get $comparison pin]] -to $clock \
        -path_delay [expr {$late ? "max" : "min"}] -group_path_count 50 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {!([$end is_check] || [$end is_path_delay]) || [$end check_role] ni $roles
                || [[$end target_clk_edge] transition] ne $clock_mark
                || [get_name [[$end target_clk_edge] clock]] ne [get_name $clock]} {
            continue
        }
        set data [delay_from_start $end]
        if {[$end is_path_delay] && [$end check_role] in {recovery removal}} {
            if {!$late} {
                continue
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

proc delay_figure {comparison} {
    set kind [dict get $comparison kind]
    set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
    set port [get_ports [dict get $comparison pin]]
    if {[string match *_transition $kind]} {
        set side [expr {[dict get $comparison use] eq "early_slew" ? "min" : "max"}]
        return [get_property $port slew_${side}_$edge]
    }
    set delay [expr {[dict get $comparison use] eq "late" ? "max" : "min"}]
    set type  [dict get $comparison type]
    # An input delay on the clock launches paths too, so the first path
    # from a register is taken.
    if {$type in {rising_edge falling_edge}} {
        set clock [clock_of [dict get $comparison related]]
        set from  [expr {$type eq "rising_edge" ? "rise" : "fall"}]
        foreach end [find_timing_paths -${from}_from $clock -${edge}_to $port -path_delay $delay \
                -group_path_count 20 -endpoint_path_count 20] {
            if {[get_full_name [get_property $end startpoint]] ni $::input_ports} {
                return [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$clock time $from]]}]
            }
        }
        return ""
    }
    switch -- [dict get $comparison sense] {
        positive_unate { set from -${edge}_from }
        negative_unate { set from [expr {$edge eq "rise" ? "-fall_from" : "-rise_from"}] }
        default        { set from -from }
    }
    set end [find_timing_paths $from [get_ports [dict get $comparison related]] -${edge}_to $port \
        -path_delay $delay -unconstrained]
    if {![llength $end]} {
        return ""
    }
    return [delay_from_start $end]
}

# Earliest or latest clock edge at the registers
proc clock_tree_figure {comparison} {
    set clock [clock_of [dict get $comparison pin]]
    set edge  [expr {[dict get $comparison kind] eq "cell_rise" ? "rise" : "fall"}]
    set side  [expr {[dict get $comparison use] eq "late" ? "max" : "min"}]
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
    return $worst
}

# Drivers without a load (clock tree load cells, unused SRAM outputs) carry
# no wire, so only a loaded net without parasitics is a miss.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missed  {}
    set section none
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            set net [expr {$pin eq "NULL" ? [sta::find_net $name] : [get_nets -quiet -of_objects $pin]}]
            set loads 0
            if {$net ni {"" NULL}} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
            if {$section eq "partial" || ($pin eq "NULL" && $net eq "NULL") || $loads} {
                lappend missed $name
            }
        }
    }
    if {[llength $missed]} {
        give_up "no parasitics in $::env(SPEF) for the loaded net of [first_of $missed] ($::label)"
    }
}

# ============================================================================
# Passes
# ============================================================================
# A load set after read_spef is timed wrongly until the SPEF is read again,
# so a pass that moves a slew or a load reads it again. At a top every
# partition's parasitics are read again with the top's, since the top's alone
# would leave each net that crosses into a partition partly annotated.

proc read_parasitics {} {
    if {[catch {read_spef $::env(SPEF)} message]} {
        give_up "$::env(SPEF) is not read: $message"
    }
    foreach instance $::instances {
        if {[catch {read_spef -path [get_full_name $instance] $::block_spef} message]} {
            give_up "$::block_spef is not read for [get_full_name $instance]: $message"
        }
    }
}

set results {}
set applied {}
set derated 1
set reads   0
foreach pass $passes {
    set changed 0
    dict for {key value} [dict get $pass settings] {
        if {[dict exists $applied $key] && [dict get $applied $key] == $value} {
            continue
        }
        lassign $key what name
        if {$what eq "load"} {
            set_load $value [get_ports $name]
        } else {
            set_input_transition $value [get_ports $name]
        }
        dict set applied $key $value
        set changed 1
    }
    if {$changed || !$reads} {
        read_parasitics
        if {!$reads} {
            check_annotation
        }
        incr reads
    }

    foreach comparison [dict get $pass work] {
        if {$derated && ![dict get $comparison derated]} {
            unset_timing_derate
            set derated 0
        }
        switch -glob -- [dict get $comparison type] {
            *_clock_tree_path                           { set flat [clock_tree_figure $comparison] }
            rising_edge - falling_edge - combinational* { set flat [delay_figure $comparison] }
            default                                     { set flat [check_figure $comparison] }
        }
        lappend results [dict merge $comparison [dict create flat $flat]]
    }
}

# ============================================================================
# Input pin capacitance at a top
# ============================================================================
# A top's view gives each input the capacitance of its whole net, the
# partitions' segments included, which is the larger total that OpenSTA
# gives the net less the SDC's load on the port, which stands for the
# driver's side. A partition's view keeps the writer's figure, which is not
# compared here.

set cap_results {}
if {$block ne ""} {
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![dict exists $pin_caps $name]} {
            give_up "the view gives no capacitance for input $name"
        }
        sta::redirect_string_begin
        report_net -digits 6 $name
        set report [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
            give_up "report_net gives no total capacitance for $name"
        }
        set outside [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
        set flat [expr {($high eq "" ? $low : max($low, $high)) - $outside}]
        set view [sta::capacitance_sta_ui [expr {[dict get $pin_caps $name] * $cap_scale}]]
        lappend cap_results [list $name $view $flat]
    }
}

# ============================================================================
# Paths of the netlist that the view leaves out
# ============================================================================

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set covered {}
foreach arc $arcs {
    set type [dict get $arc type]
    switch -glob -- $type {
        setup_* - recovery_*       { dict set covered "[dict get $arc pin] setup" 1 }
        hold_* - removal_*         { dict set covered "[dict get $arc pin] hold" 1 }
        rising_edge - falling_edge { dict set covered "[dict get $arc pin] clocked" 1 }
        combinational*             { dict set covered "[dict get $arc related] [dict get $arc pin]" 1 }
    }
}

set missing {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach role {setup hold} delay {max min} {
        if {[dict exists $covered "$name $role"]} {
            continue
        }
        foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
            if {([$end is_check] || [$end is_path_delay]) && [$end check_role] in [list $role [expr {$role eq "setup" ? "recovery" : "removal"}]]} {
                lappend missing "$role at $name"
                break
            }
        }
    }
    foreach end [find_timing_paths -from $port -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
        set output [get_full_name [$end pin]]
        if {![dict exists $covered "$name $output"]} {
            lappend missing "$name to $output"
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $covered "$name clocked"]} {
        continue
    }
    foreach clock [all_clocks] {
        foreach end [find_timing_paths -from $clock -to $port -unconstrained -group_path_count 20 -endpoint_path_count 20] {
            if {[get_full_name [get_property $end startpoint]] ni $input_ports} {
                lappend missing "[get_name $clock] to $name"
                break
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================
# The bar is 5% of the netlist's figure or 1 ps, whichever is larger. Without
# the floor a figure near zero, such as a setup constraint of 3 ps, would be
# held to 0.15 ps, far finer than any margin of the top (its hold
# uncertainty is 8 ps). An input capacitance at a top is held to 5% or
# 0.1 fF.

set floor     [sta::time_sta_ui 1e-12]
set unmatched {}
set rows      {}
set groups    {}
foreach result $results {
    set pin  [dict get $result pin]
    set type [dict get $result type]
    set kind [dict get $result kind]
    set use  [dict get $result use]
    set flat [dict get $result flat]
    set view [dict get $result view]
    if {$flat eq ""} {
        lappend unmatched "$kind of $type at $pin ($use)"
        continue
    }
    set difference [expr {$view - $flat}]
    set bar        [expr {max(0.05 * abs($flat), $floor)}]
    set ratio      [expr {abs($difference) / $bar}]
    set settings   [dict get $result settings]
    set point      [expr {[dict exists $settings "load $pin"] ? "load [format %.2f [dict get $settings "load $pin"]]"
                          : "slew [format %.1f [dict get $settings "slew $pin"]]"}]
    switch -glob -- $type {
        setup_* - hold_* - recovery_* - removal_* { set group "[lindex [split $type _] 0] constraint" }
        rising_edge - falling_edge - combinational* {
            set path  [expr {[string match combinational* $type] ? "combinational" : "clock to output"}]
            set group [dict get [dict create slew "output transition, late" early_slew "output transition, early" \
                late "$path, late" early "$path, early"] $use]
        }
        default                    { set group "clock tree, $use" }
    }
    lappend rows [list $ratio $pin $type $kind $use $point $view $flat $difference $bar]
    dict lappend groups $group [list $ratio $difference $pin $kind]
}

set cap_floor [sta::capacitance_sta_ui 0.1e-15]
foreach entry $cap_results {
    lassign $entry pin view flat
    set difference [expr {$view - $flat}]
    set bar        [expr {max(0.05 * abs($flat), $cap_floor)}]
    set ratio      [expr {abs($difference) / $bar}]
    lappend rows [list $ratio $pin capacitance capacitance pin "net" $view $flat $difference $bar]
    dict lappend groups "input capacitance" [list $ratio $difference $pin capacitance]
}

puts ""
puts "Figures by group, $label"
puts [format "  %-26s %8s %6s %10s  %s" group figures over "largest" "at"]
dict for {group entries} $groups {
    set over 0
    foreach entry $entries {
        if {[lindex $entry 0] > 1.0} {
            incr over
        }
    }
    set largest [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {linsert $entry 0 [expr {abs([lindex $entry 1])}]}]] 0]
    lassign $largest size ratio difference pin kind
    puts [format "  %-26s %8d %6d %+10.2f  %s %s" $group [llength $entries] $over $difference $pin $kind]
}

set rows [lsort -real -decreasing -index 0 $rows]
puts ""
puts "Worst figures against the bar, $label (view minus netlist, ps and fF)"
puts [format "  %-22s %-20s %-16s %-6s %-12s %10s %10s %9s %7s" pin arc table use point view netlist difference bar]
foreach row [lrange $rows 0 19] {
    lassign $row ratio pin type kind use point view flat difference bar
    puts [format "  %-22s %-20s %-16s %-6s %-12s %10.2f %10.2f %+9.2f %7.2f" $pin $type $kind $use $point $view $flat $difference $bar]
}
puts ""

if {[llength $unmatched]} {
    give_up "no path of the netlist matches [first_of $unmatched] ($label)"
}
if {[llength $missing]} {
    give_up "the view has no arc for [first_of $missing] of the netlist ($label)"
}
if {![llength $rows]} {
    give_up "no figure compared ($label)"
}
set over 0
foreach row $rows {
    if {[lindex $row 0] > 1.0} {
        incr over
    }
}
lassign [lindex $rows 0] ratio pin type kind use point view flat difference bar
set unit  [expr {$kind eq "capacitance" ? "fF" : "ps"}]
set worst [format "worst %+.2f %s on %s of %s at %s (%s, view %.2f, netlist %.2f)" $difference $unit $kind $type $pin $use $view $flat]
set count "[llength $rows] figures of [llength $arcs] arcs"
if {$over} {
    give_up "$over of $count off by more than 5% or 1 ps, $worst ($label)"
}
puts "liberty_vs_flat: PASS, $count within 5% or 1 ps, $worst ($label)"
