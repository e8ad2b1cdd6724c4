# ============================================================================
# views.tcl  Abstract LEF and a Liberty view of one corner
# ============================================================================
# Only the corner named by KMAP_VIEW_CORNER is loaded, because a session with
# several corners gives every view the slow clock to output, which hides hold
# misses at the top. The SDC is read without port drivers, which
# write_timing_model would otherwise count into every arc.

set view_dir [file dirname [file normalize [info script]]]
set corner  $::env(KMAP_VIEW_CORNER)
set stage   $::env(KMAP_VIEW_STAGE)
set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $results/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Constraints
# They go ahead of the parasitics: port loads set after a SPEF is read were
# timed wrongly, and a view written so gave clock to output 12 to 17 ps late
# at SS (make check-liberty on run s6).
set ::sdc_views        1
set ::clock_tree_built [expr {$stage ni {3_place 3_3_place_gp}}]
read_sdc $::env(KMAP_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so a routed stage has one SPEF.
set spef [lindex [glob -nocomplain $results/$stage.$corner.spef $results/$stage.spef] 0]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Views
# The top's writer view takes a name of its own (KMAP_VIEW_FILE), because its
# tables are measured into the view afterwards (flow/kmap/view_tables.tcl).
set view_file [expr {[info exists ::env(KMAP_VIEW_FILE)] ? $::env(KMAP_VIEW_FILE) : "${design}_$corner.lib"}]
write_timing_model -library_name ${design}_$corner $results/$view_file
if {[info exists ::env(KMAP_VIEW_TABLES)] && $::env(KMAP_VIEW_TABLES) eq "1"} {
    if {$spef eq ""} {
        error "views: KMAP_VIEW_TABLES needs the routed block's SPEF"
    }
    source [file join $view_dir view_tables.tcl]
}
if {$corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
