# ============================================================================
# post_cts.tcl  Partitions on the tree, constraints again, timing repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] trunk.tcl]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(KMAP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps padded until the zones' mean register arrivals agree at SS within 4 ps
kmap_trunk_balance clk slow $::kmap_trunk_pad 3 4.0

# Partitions
set bank_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *kmap_bank_slow.lib]
kmap_top_bank_clocks_join clk slow $bank_view clk
detailed_placement
read_sdc $::env(KMAP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(KMAP_SETUP_MARGIN_CTS) -repair_tns 100 -verbose

# Hold repair with the hold buffers only
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
    if {[get_name $cell] ni $::env(KMAP_HOLD_BUFFERS)} {
        lappend other_buffers $cell
    }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $other_buffers

detailed_placement
global_connect
estimate_parasitics -placement
kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
kmap_report_stage cts slow 20

# Tree figures
foreach corner $::env(CORNERS) {
    utl::info FLW 956 [format "clock: mean register arrival of clk at %s %.1f ps, of ring_clk %.1f ps" \
        $corner [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach bank [lsort [get_cells -filter "ref_name == kmap_bank" *]] {
    set pin [get_pins [get_full_name $bank]/clk]
    utl::info FLW 957 [format "clock: %s/clk arrival %.1f ps" [get_full_name $bank] [get_property $pin arrival_max_rise]]
}
