# ============================================================================
# view_tables.tcl  The top's Liberty view of one corner, measured flat
# ============================================================================
# The writer's view of the top (views.tcl) times the partitions through their
# own views. This session links the partitions' routed netlists and reads
# their parasitics under each instance, as the flat timing check does, and
# measures the view's boundary tables on that with flow/common/view_tables.tcl.
# Environment: DESIGN, NETLISTS (final netlists, blocks first), SPEF (the
# top's own nets), BLOCK and BLOCK_SPEF (hardened block and its parasitics,
# read once per instance), SDC (the flow's constraints, which time the scan
# and the functional ports in one view), CORNER, LIBS, SOURCE (the writer's
# view of the corner) and OUT (the view to write).
# Run as: sta -no_init -exit flow/kmap/view_tables.tcl

proc view_error {text} {
    error "view_tables: $text"
}

# An error before the tables ends the session with a FAIL line
proc view_stop {text} {
    puts "view_tables: FAIL, $text"
    exit 1
}

foreach name {DESIGN NETLISTS SPEF BLOCK BLOCK_SPEF SDC CORNER LIBS SOURCE OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        view_stop "$name is not set"
    }
}
foreach path [concat $::env(NETLISTS) $::env(SPEF) $::env(BLOCK_SPEF) $::env(SDC) $::env(LIBS) $::env(SOURCE)] {
    if {![file isfile $path]} {
        view_stop "no file at $path"
    }
}
set design $::env(DESIGN)
set corner $::env(CORNER)
set spef   $::env(SPEF)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        view_stop "$netlist is not read: $message"
    }
}
if {[catch {link_design $design} message]} {
    view_stop "$design does not link: $message"
}

# A module left out of the netlists links as a black box with a warning only.
# Physical cells without pins (taps) are black boxes too.
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $cell]]} {
        view_stop "[get_full_name $cell] has neither a netlist nor a library cell"
    }
}
set instances [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)" *]
if {![llength $instances]} {
    view_stop "no instance of $::env(BLOCK) in $design"
}

# Constraints as views.tcl reads them, ahead of the parasitics
set ::sdc_views        1
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
    view_stop "$::env(SDC) is not read: $message"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Parasitics: the top's nets and each partition under its instance, all of
# them again whenever an output load moves. The top's nets alone would leave
# every net that crosses into a partition partly annotated.
proc view_read_parasitics {first} {
    read_spef $::spef
    foreach instance $::instances {
        read_spef -path [get_full_name $instance] $::env(BLOCK_SPEF)
    }
    if {$first} {
        view_annotation
    }
}

# Drivers without a load (clock tree load cells, unused SRAM outputs) carry
# no wire, and a loaded driver without parasitics is a miss.
proc view_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        view_error "report_parasitic_annotation is not understood"
    }
    if {$partial} {
        view_error "$partial drivers are partially annotated"
    }
    set section none
    set loaded 0
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ partially} $line]} {
            break
        }
        if {[regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            set net [expr {$pin eq "NULL" ? [sta::find_net $name] : [get_nets -quiet -of_objects $pin]}]
            if {$net ni {"" NULL}} {
                incr loaded [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
            }
        }
    }
    if {$loaded} {
        view_error "$loaded loaded drivers have no parasitics"
    }
    puts "view_tables: every loaded driver annotated, $unannotated drivers without a load left out"
}

set results  [file dirname $::env(OUT)]
set view_out [file normalize $::env(OUT)]
if {[file normalize "$results/${design}_$corner.lib"] ne $view_out} {
    view_stop "OUT must be ${design}_$corner.lib, as the view's own name"
}
set ::view_source  $::env(SOURCE)
set ::view_top     1
set ::view_comment "write_timing_model, boundary tables measured on the routed top with the partitions' netlists and parasitics by view_tables.tcl"
# An error anywhere leaves no view, so that no stale or half-measured view
# is handed on.
set tables [file join [file dirname [file normalize [info script]]] .. common view_tables.tcl]
# The shared script gives each input the total of its net; the SDC's load on
# the port stands for the driver's side, which the view's capacitance leaves
# out, so it is taken off here.
proc view_port_loads {} {
    set handle [open $::view_out]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set depth 0
    set taken 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set text [string trim [lindex $lines $i]]
        if {[regexp {^pin\("([^"]+)"\)\s*\{$} $text -> pin]} {
            set depth 0
        } elseif {[regexp {\{$} $text]} {
            incr depth
        } elseif {$text eq "\}" && $depth > 0} {
            incr depth -1
        } elseif {$pin ne "" && $depth == 0 && [regexp {^capacitance\s*:\s*([-0-9.eE+]+);$} $text -> figure]
                && $pin in $::input_names} {
            set port    [get_ports $pin]
            set outside [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
            regexp {^(\s*)} [lindex $lines $i] -> indent
            lset lines $i "${indent}capacitance : [format %.4f [expr {$figure - $outside}]];"
            incr taken
        }
    }
    set handle [open $::view_out w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    puts "view_tables: the SDC's port load taken off $taken input capacitances"
}

if {[catch {source $tables; view_annotation; view_port_loads} message]} {
    file delete -force $view_out
    regsub {^view_tables: } $message "" message
    puts "view_tables: FAIL, $message"
    exit 1
}
puts "view_tables: done, $view_out"
