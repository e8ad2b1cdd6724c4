# ============================================================================
# post_cts.tcl  Partitions on the tree, constraints again, timing repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] scan_hops.tcl]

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

# Nets that the clock gates' move stretched
# The clock gates now sit at their registers (pre_cts.tcl), away from the
# logic that drives their enables. The placement's repair runs again, ahead
# of timing repair, and its buffers are legalized with the rest in place.
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(KMAP_SETUP_MARGIN_CTS) -repair_tns 100 -verbose

# Early clock to output of the partitions, as hold margin
# The writer's clock-to-output tables came from the partition's late path, and
# the early path was up to 21 ps (8.6%) shorter at FF and 43 ps at SS (make
# check-liberty on run s6). The views now carry measured early arcs
# (flow/common/view_tables.tcl), which agree with the partition's flat timing
# (make check-liberty on run s11); on run t13 the top's worst hold through
# them read 1.9 ps worse than flat timing. The flow still takes the
# partitions' delays 10% early for its hold repair, now as margin on top of
# the early arcs: run t13 signed off with hold of +3.0 ps at FF, which leaves
# no room to drop it untried. The derate stays in the SDC that later stages
# and the ECO read; sign-off does not carry it.
set_timing_derate -early -cell_delay 0.90 [get_cells -filter "ref_name == kmap_bank"]

# Hold repair with the hold buffers only
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
    if {[get_name $cell] ni $::env(KMAP_HOLD_BUFFERS)} {
        lappend other_buffers $cell
    }
}
set_dont_use $other_buffers
# Runs t8a and t8b stalled here after about 2,300 buffers, the total negative
# slack flat at -1.9 ns and the worst on a scan hop into another clock gate,
# and added buffers without effect until stopped at 10,000. The repair stops
# at 4,000 rounds, and the hops that it leaves are padded below.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 4000 -verbose
unset_dont_use $other_buffers

# Scan hops into another clock gate
# Such a hop's capture clock runs through the gate zone's tap and the clock
# gate, and came out up to 80 ps after its launch at FF after routing: run
# kmap-t7 lost 23.9 ps of hold on these hops between here and sign-off, while
# a hold margin of 30 ps on every endpoint stalled the repair (run kmap-t8a).
# Each such hop short of its own margin gets one of the kit's hold buffers
# (HB1 to HB4, 11 to 33 ps at FF), which the platform keeps out of repair.
set hold_cells {{HB1xp67_ASAP7_75t_R 11} {HB2xp67_ASAP7_75t_R 18} {HB3xp67_ASAP7_75t_R 25} {HB4xp67_ASAP7_75t_R 33}}
kmap_pad_scan_hops $::env(HOLD_SLACK_MARGIN) $::env(KMAP_SCAN_HOP_MARGIN) $::env(KMAP_SCAN_HOP_SETUP_GUARD) $hold_cells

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
