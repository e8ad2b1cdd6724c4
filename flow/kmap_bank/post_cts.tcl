# ============================================================================
# post_cts.tcl  SRAMs on the tree, constraints again, timing repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

kmap_macro_clocks_join clk $::env(KMAP_CLOCK_ROOT_BUFFER)

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(KMAP_SDC)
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
