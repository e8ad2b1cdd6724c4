# ============================================================================
# post_global_place.tcl  Port registers released for legalization
# ============================================================================

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 943 "port registers: $released released"
