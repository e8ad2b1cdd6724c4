# ============================================================================
# kmap_bank.sdc  Constraints of the hash bank partition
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
# Core clock
# ============================================================================

if {$::sdc_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period 1250
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Scan enable by mode
# ============================================================================

# Functional mode holds scan_en low, so the shift paths leave the timing.
# Shift mode leaves it free, so its paths to every scan and test enable are
# timed at the shift period, setup and hold, with the port budget below.
if {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port electrical environment
# ============================================================================

set port_driver BUFx4_ASAP7_75t_R
set port_load   5.0

if {!$::sdc_views} {
    set_driving_cell -lib_cell $port_driver [all_inputs]
}
set_load $port_load [all_outputs]
set_load $port_load [all_inputs -no_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% and its setup
# checks 10% more. An early derate on its checks would relax hold, so none is set.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ============================================================================
# Port budgets against the top's spine registers
# ============================================================================
# Every port faces a register in the spine of the top, and the budgets count
# from the mean clock arrival at the port registers of both levels (ps at SS).
#
#   cycle                                        1250
#   setup uncertainty                             -30
#   left for the two levels                      1220
#
#   top side, farthest column (bank 0, 1)
#     spine register clock to output               55
#     about 250 um of repeated M5/M6 route        150
#     5% derate, crossbar fan-out, flat skew       60
#     reserve for the crossbar and return risk    435
#   external delay given to the top               700   (56% of the cycle)
#
#   bank side, left inside the partition          520
#     port buffer and route to the first row      120
#     one level of capture logic                   80
#     register setup and 5% derate                 60
#     reserve                                     260
#
# Outputs use the same split: 700 ps outside for the route back to the spine
# and the capture register, 520 ps inside for clock to output, the result
# select and the port buffer. Scaled with the period, the budgets hold in
# shift mode too. Min delays of 0 leave hold at the ports to the partition,
# whose clock tree is balanced to the top's at the port registers.

set outside_share 0.56
set port_budget   [expr {$outside_share * $clock_period}]
set data_inputs   [all_inputs -no_clocks]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
