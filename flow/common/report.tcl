# ============================================================================
# report.tcl  Stage figures: slack, area, SLVT share, worst paths
# ============================================================================

proc kmap_report_stage {stage corner paths} {
    utl::info FLW 921 "report: $stage at corner $corner"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_design_area
    lassign [kmap_vt_cells $::env(KMAP_SLVT_SUFFIX)] all fast
    utl::info FLW 922 [format "report: %d logic instances, %.1f%% SLVT" \
        [llength $all] [expr {100.0 * [llength $fast] / max(1, [llength $all])}]]
    report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
        -corner $corner -format end
    report_checks -path_delay max -group_path_count 3 -corner $corner \
        -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -corner [lindex $::env(CORNERS) end] -digits 1
}

# Worst endpoints with their logic depth
# Each line gives the slack, the number of cells between the two registers
# and the start and end points, so the RTL unit behind a path can be read off.
proc kmap_report_depth {corner count} {
    utl::info FLW 923 "report: $count worst endpoints at $corner, slack ps / levels / from / to"
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1] {
        set levels 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
                incr levels
            }
        }
        puts [format "  %7.1f %3d  %-50s %s" [get_property $path slack] $levels \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
