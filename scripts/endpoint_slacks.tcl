# ============================================================================
# endpoint_slacks.tcl  Setup slack of every endpoint at one stage
# ============================================================================
# Environment: ODB, SDC, LIBS, LAYER_RC, OUT, and STAGE (place, cts, grt,
# or signoff with SPEF).
# Run as: openroad -no_init -exit scripts/endpoint_slacks.tcl

foreach name {ODB SDC LIBS LAYER_RC OUT STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "endpoint_slacks: FAIL, $name is not set"
        exit 1
    }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LAYER_RC)] {
    if {![file exists $path]} {
        puts "endpoint_slacks: FAIL, missing input $path"
        exit 1
    }
}

read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# Parasitics as the stage sees them
switch $::env(STAGE) {
    place   { estimate_parasitics -placement }
    cts     { estimate_parasitics -placement; set_propagated_clock [all_clocks] }
    grt     { estimate_parasitics -global_routing; set_propagated_clock [all_clocks] }
    signoff { read_spef $::env(SPEF); set_propagated_clock [all_clocks] }
    default {
        puts "endpoint_slacks: FAIL, unknown stage $::env(STAGE)"
        exit 1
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
puts "endpoint_slacks: $count endpoints written to $::env(OUT)"
