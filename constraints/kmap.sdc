# ============================================================================
# kmap.sdc  Constraints of the kmap top level
# ============================================================================
# Read alone by the flow, which leaves scan_en free so that shift paths are
# repaired too. The mode files set ::sdc_mode to func or shift first.
# ::sdc_views drops the port drivers for the timing views, because
# write_timing_model would count the driver into every arc.

if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}
if {![info exists ::sdc_views]} {
    set ::sdc_views 0
}

# ============================================================================
# Clocks
# ============================================================================

if {$::sdc_mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 1250
    set ring_period 20000
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ============================================================================
# Scan enable by mode
# ============================================================================

# Functional mode holds scan_en low, so the shift paths leave the timing.
# Shift mode leaves it free, so its paths to every scan and test enable are
# timed at the shift period, setup and hold, with the scan port budget below.
if {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port electrical environment
# ============================================================================

if {!$::sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5.0 [all_outputs]
set_load 5.0 [all_inputs -no_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs and setup checks carry 10%.
# The SRAMs sit inside the partitions and are seen here only when their views
# are loaded with the top's, hence the quiet query.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late  1.10 -cell_delay $sram
    set_timing_derate -late  1.10 -cell_check $sram
}

source /opt/signoff/sdc.tcl

# Flat timing across the hierarchy names the top's own reference register,
# because the partitions' registers, later on the clock, would move the mean.
if {[info exists ::sdc_top_reference(clk)]} {
    set core_clock [list -clock clk -reference_pin [get_pins $::sdc_top_reference(clk)]]
} else {
    set core_clock [at_mean_arrival clk]
}
set ring_clock [at_mean_arrival ring_clk]

# ============================================================================
# Stream interfaces, clk
# ============================================================================
# The stream and ring budgets are the same in every mode.

# Voxel input and the two readys
set stream_inputs [get_ports {vox_valid vox_coord[*] vox_index[*] pair_ready coord_ready}]
set_input_delay  {*}$core_clock -max 625 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs

# Pair and coordinate streams, voxel ready
set stream_outputs [get_ports {pair_valid[*] pair_in_index[*] pair_out_slot[*] pair_offset[*]
                               coord_valid coord_key[*] coord_slot[*] vox_ready}]
set_output_delay {*}$core_clock -max 440 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# ============================================================================
# Register ring, ring_clk
# ============================================================================

set ring_inputs  [get_ports {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_addr[*] ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 9000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 9000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ============================================================================
# Scan ports
# ============================================================================
# Chains 0 to 42 shift on clk and chain 43 on ring_clk. The tester drives and
# samples them with 40% of the core clock's period: 4 ns in shift, and 0.5 ns
# in function, where the test controller holds them still. Chain 43 takes the
# same figure on its slower clock. Scan enable is timed with the core chains.

set scan_budget [expr {0.4 * $core_period}]

set core_scan_in  {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# The flow's port reference can differ from sign-off's, which gave a scan input
# 24 ps less hold at sign-off than in the flow (scan_in[34] in run kmap-t5), so
# the flow repairs the scan inputs against 30 ps more.
if {$::sdc_mode eq "flow"} {
    set scan_hold_extra -30
} else {
    set scan_hold_extra 0
}

set_input_delay  {*}$core_clock -max $scan_budget     [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min $scan_hold_extra [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $scan_budget     [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0                [get_ports $core_scan_out]
set_input_delay  {*}$ring_clock -max $scan_budget     [get_ports {scan_in[43]}]
set_input_delay  {*}$ring_clock -min $scan_hold_extra [get_ports {scan_in[43]}]
set_output_delay {*}$ring_clock -max $scan_budget     [get_ports {scan_out[43]}]
set_output_delay {*}$ring_clock -min 0                [get_ports {scan_out[43]}]

# Scan enable in the flow
# scan_en changes only between shift and capture, when the tester runs both
# clocks at the shift period of 10 ns, and function holds it at 0. The flow
# therefore bounds it by the shift period less the tester's 40%, in place of
# the functional period, and keeps its hold check for repair. Sign-off times
# it in shift mode at 10 ns, to chain 43 on ring_clk too (see the crossings
# below), and this bound is not read there.
if {$::sdc_mode eq "flow"} {
    set shift_period 10000
    set_max_delay [expr {0.6 * $shift_period}] -from [get_ports scan_en]
}

# ============================================================================
# Resets
# ============================================================================

# Each reset port is put in its own domain, which only gives the timer a
# clock for it. The bound and the missing hold check follow below.
set_input_delay  {*}$core_clock 0 [get_ports rst_n]
set_input_delay  {*}$ring_clock 0 [get_ports ring_rst_n]

# Both resets are asserted without a clock and released through their own
# domain's synchronizer. The path to the synchronizer is bounded by one core
# period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# An asynchronous assertion has no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The clocks are asynchronous. Every crossing is a handshake whose data stays
# still until the synchronized request or acknowledge is seen, so the data is
# bounded by one core period in each direction.
# Both exceptions from clk start at its registers. This leaves scan_en, whose
# input delay is given on clk, timed to the flops of chain 43 like any input,
# setup and hold, which in shift mode, with both clocks at 10 ns from the
# tester, is the relation that the tester keeps.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk]      -to [get_clocks clk]

# Asynchronous clocks have no hold relation, so the crossings keep no hold check.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
