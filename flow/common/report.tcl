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
# Each line gives the slack, the cells between start and end point (and how
# many of them are buffers or inverters), and the two points, so the RTL unit
# behind a path can be read off.
proc kmap_report_depth {corner count} {
    utl::info FLW 923 "report: $count worst endpoints at $corner: slack ps, cells, buffers, from, to"
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1] {
        set start  [get_property $path startpoint]
        set first  [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
        set cells  0
        set buffers 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] eq $first} {
                continue
            }
            incr cells
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                incr buffers
            }
        }
        puts [format "  %7.1f %3d %3d  %-48s %s" [get_property $path slack] $cells $buffers \
            [get_full_name $start] [get_full_name [get_property $path endpoint]]]
    }
}
