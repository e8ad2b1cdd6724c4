# ============================================================================
# flat_timing.tcl  Flat timing across the hierarchy, one mode and corner
# ============================================================================
# Environment: DESIGN (top module), NETLISTS (final netlists, blocks first),
# SPEF (parasitics of the top's own nets), BLOCK and BLOCK_SPEF (hardened
# block and its parasitics, read once per instance; optional), SDC, MODE,
# CORNER, LIBS, and REFERENCE_CLOCKS (clocks whose port reference is the
# top's own register; optional).
# Run as: sta -no_init -exit scripts/flat_timing.tcl

proc give_up {text} {
    puts "flat_timing: FAIL, $text"
    exit 1
}

proc need_file {path what} {
    if {$path eq "" || ![file exists $path]} {
        give_up "no $what at '$path'"
    }
}

foreach name {DESIGN NETLISTS SPEF SDC MODE CORNER LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set block      [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
set label      "$::env(MODE) mode, $::env(CORNER) corner"

# Inputs
foreach netlist $::env(NETLISTS) {
    need_file $netlist netlist
}
need_file $::env(SPEF) "parasitics of $::env(DESIGN)"
if {$block ne ""} {
    need_file $block_spef "parasitics of $block"
}
need_file $::env(SDC) constraints
foreach lib $::env(LIBS) {
    need_file $lib library
}

# Libraries and netlists
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    if {[catch {read_verilog $netlist} message]} {
        give_up "$netlist is not read: $message"
    }
}
if {[catch {link_design $::env(DESIGN)} message]} {
    give_up "$::env(DESIGN) does not link: $message"
}

# A module missing from the netlists is linked as an empty black box with a
# warning only. Physical cells without pins (taps) are black boxes too.
set black_boxes {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $cell]]} {
        lappend black_boxes [get_full_name $cell]
    }
}
if {[llength $black_boxes]} {
    give_up "[llength $black_boxes] instances have neither a netlist nor a library cell, [lindex $black_boxes 0] first"
}

# Block instances
set instances {}
if {$block ne ""} {
    set instances [get_cells -hierarchical -filter "ref_name == $block" *]
    if {![llength $instances]} {
        give_up "no instance of $block in $::env(DESIGN)"
    }
}
puts "flat_timing: $::env(DESIGN) linked, [llength $instances] instances of [expr {$block eq "" ? "no block" : $block}]"

# Constraints after the tree, ahead of the parasitics
# A load set after read_spef is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
    give_up "$::env(SDC) is not read: $message"
}
set_propagated_clock [all_clocks]

# Parasitics, each block instance under its own path
proc read_parasitics {instances block_spef} {
    if {[catch {read_spef $::env(SPEF)} message]} {
        give_up "$::env(SPEF) is not read: $message"
    }
    foreach instance $instances {
        if {[catch {read_spef -path [get_full_name $instance] $block_spef} message]} {
            give_up "$block_spef is not read for [get_full_name $instance]: $message"
        }
    }
}
read_parasitics $instances $block_spef

# Port reference of the top alone
# The SDC counts port budgets from the register at the mean clock arrival, and
# the flat view adds the blocks' registers, whose later clock moved that mean
# by 46 ps (run kmap-t5). Each clock in REFERENCE_CLOCKS is therefore referred
# to the top's own register nearest the mean of the top's registers, passed to
# the SDC as ::sdc_top_reference(CLOCK), and the constraints and parasitics are
# read again, since a load set after the parasitics is timed wrongly.
# Arrivals are read once timing has been updated.
set reference_clocks [expr {[info exists ::env(REFERENCE_CLOCKS)] ? $::env(REFERENCE_CLOCKS) : ""}]
if {[llength $reference_clocks]} {
    sta::worst_slack_cmd max
}
foreach clock $reference_clocks {
    set top_pins {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
        set name [get_full_name $pin]
        set inside 0
        foreach instance $instances {
            if {[string first "[get_full_name $instance]/" $name] == 0} {
                set inside 1
                break
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        set clocks  [get_property $pin clocks]
        if {$inside || $arrival eq "" || abs($arrival) > 1e6 || [lsearch -exact [get_name $clocks] $clock] < 0} {
            continue
        }
        lappend top_pins [list $name $arrival]
    }
    if {![llength $top_pins]} {
        give_up "no register of the top on clock $clock"
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $top_pins {lindex $entry 1}]] / [llength $top_pins]}]
    set best [lindex [lsort -real -index 1 [lmap entry $top_pins {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
    set ::sdc_top_reference($clock) [lindex $best 0]
    puts [format "reference of %s: %s, the top's mean arrival %.1f ps over %d registers" \
        $clock [lindex $best 0] $mean [llength $top_pins]]
}
if {[llength $reference_clocks]} {
    if {[catch {read_sdc $::env(SDC)} message]} {
        give_up "$::env(SDC) is not read again: $message"
    }
    set_propagated_clock [all_clocks]
    read_parasitics $instances $block_spef
}

# ============================================================================
# Annotation
# ============================================================================
# Drivers without a load (clock tree load cells, unused SRAM outputs) carry no
# wire, so only an unannotated driver whose net has a load is a miss.

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts [join [lsearch -all -inline -regexp [split $annotation \n] {^Found}] \n]

set missed  {}
set partial {}
set section none
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
        lappend partial $name
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        # A top-level input port is found by the net of its name. Names are looked
        # up by path, since a pattern search over the flat top takes minutes.
        set pin [sta::find_pin $name]
        set net [expr {$pin eq "NULL" ? [sta::find_net $name] : [get_nets -quiet -of_objects $pin]}]
        set loads 0
        if {$net ni {"" NULL}} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {($pin eq "NULL" && $net eq "NULL") || $loads} {
            lappend missed $name
        }
    }
}
if {[llength $missed] || [llength $partial]} {
    puts [join [lrange [concat $missed $partial] 0 9] \n]
    give_up "[llength $missed] loaded nets without parasitics and [llength $partial] partly annotated ($label)"
}

# ============================================================================
# Slack and clock arrival by level
# ============================================================================

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    give_up "no constrained path ($label)"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set sums {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set name [get_full_name $pin]
    set level top
    foreach instance $instances {
        if {[string first "[get_full_name $instance]/" $name] == 0} {
            set level [get_full_name $instance]
            break
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
        dict lappend sums $level $arrival
    }
}
dict for {level arrivals} $sums {
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-10s %7d register clock pins, mean arrival %7.1f ps" $level [llength $arrivals] $mean]
}
puts [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

if {$setup < 0 || $hold < 0} {
    give_up "negative slack across the hierarchy ($label)"
}
puts "flat_timing: PASS, $label"
