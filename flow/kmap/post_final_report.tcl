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
# Each path group gives its own worst path, so the list is sorted first.
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
        utl::info FLW 981 [format "final: worst %s slack at corner %s %.1f ps, endpoint %s" \
            $delay $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# Stage figures and clock tree
# The stage reads the SDC as the flow wrote it, without the helpers that the
# project's SDC sources, so the helper of the mean clock arrival is read here.
kmap_report_stage final slow 20
source /opt/signoff/sdc.tcl
foreach corner $::env(CORNERS) {
    utl::info FLW 982 [format "final: mean register arrival of clk at %s %.1f ps, of ring_clk %.1f ps" \
        $corner [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner]]
}
report_clock_skew -digits 1
foreach bank [lsort [get_cells -filter "ref_name == kmap_bank" *]] {
    utl::info FLW 983 [format "final: %s/clk arrival %.1f ps" [get_full_name $bank] \
        [get_property [get_pins [get_full_name $bank]/clk] arrival_max_rise]]
}
