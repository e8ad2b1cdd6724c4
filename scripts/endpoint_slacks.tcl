# ============================================================================
# endpoint_slacks.tcl  Setup slack of every endpoint at one stage
# ============================================================================
# Environment: ODB, SDC, LIBS, LAYER_RC, OUT, and STAGE (place, cts, grt,
# or signoff with SPEF).
# Run as: openroad -no_init -exit scripts/endpoint_slacks.tcl

proc give_up {text} {
    puts "endpoint_slacks: FAIL, $text"
    exit 1
}

foreach name {ODB SDC LIBS LAYER_RC OUT STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set stage $::env(STAGE)
if {$stage ni {place cts grt signoff}} {
    give_up "unknown stage $stage"
}
set inputs [concat $::env(ODB) $::env(SDC) $::env(LAYER_RC) $::env(LIBS)]
if {$stage eq "signoff"} {
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
        give_up "SPEF is not set for the sign-off stage"
    }
    lappend inputs $::env(SPEF)
}
foreach path $inputs {
    if {![file exists $path]} {
        give_up "missing input $path"
    }
}

read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Sign-off reads the extracted parasitics before the SDC, so the SDC's port
# reference (at_mean_arrival) is the register nearest the mean arrival on the
# routed wires. Read after the SDC, as this stage first did, the reference
# was picked on unloaded wires, and the top's worst endpoint, a scan input,
# read -0.7 ps where sign-off read +14.4 ps (runs t14 and t16).
proc read_signoff_parasitics {} {
    if {[catch {read_spef $::env(SPEF)} message]} {
        give_up "$::env(SPEF) is not read: $message"
    }
}
if {$stage eq "signoff"} {
    read_signoff_parasitics
}

# Constraints as the stage reads them
# Port delays count from the built tree only once the tree exists.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# Parasitics as the stage sees them
switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    grt {
        set_propagated_clock [all_clocks]
        if {![grt::have_routes]} {
            give_up "$::env(ODB) holds no global route"
        }
        estimate_parasitics -global_routing
    }
    signoff {
        # Again, since a load that the SDC sets after the parasitics is timed
        # wrongly until they are read again
        set_propagated_clock [all_clocks]
        read_signoff_parasitics
    }
}

# Annotation at sign-off
# Drivers without a load (clock tree load cells, unused SRAM outputs) carry no wire.
if {$stage eq "signoff"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set missed 0
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^Found (\d+) partially} $line -> partial]} {
            incr missed $partial
            break
        }
        if {[regexp {^ (\S+)$} $line -> name]} {
            # A top-level input port is found by the net of its name.
            set pin [sta::find_pin $name]
            set net [expr {$pin eq "NULL" ? [sta::find_net $name] : [get_nets -quiet -of_objects $pin]}]
            if {$net ni {"" NULL}} {
                incr missed [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
            }
        }
    }
    if {$missed} {
        give_up "$missed loaded drivers are not fully annotated by $::env(SPEF)"
    }
}

# Endpoint slacks in ns
set channel [open $::env(OUT) w]
puts $channel "endpoint\tslack_ns"
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e6} {
        puts $channel "[get_full_name $pin]\t[format %.4f [expr {$slack / 1000.0}]]"
        incr count
    }
}
close $channel
if {$count == 0} {
    give_up "no constrained endpoint at stage $stage"
}
puts "endpoint_slacks: PASS, $count endpoints at stage $stage written to $::env(OUT)"
