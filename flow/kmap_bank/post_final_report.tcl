# ============================================================================
# post_final_report.tcl  Final figures from the extraction by corner
# ============================================================================
# The stock report reads the SPEF once for all corners, which leaves the fast
# corner's hold a few ps off sign-off, so it is read again for each corner.

source $::env(KMAP_COMMON)/procs.tcl

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Slack by corner
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        set path [find_timing_paths -path_delay $delay -corner $corner]
        utl::info FLW 981 [format "final: worst %s slack at corner %s %.1f ps, endpoint %s" \
            $delay $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# Stage figures and insertion delay
kmap_report_stage final slow 20
report_clock_latency -digits 1
