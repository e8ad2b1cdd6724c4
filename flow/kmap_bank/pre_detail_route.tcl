# ============================================================================
# pre_detail_route.tcl  Decap at the drop hot spots before routing
# ============================================================================
# Decap cells placed after routing can break spacing to the wires, so they go
# in here. The kit gives them no capacitance: each DECAPxN is taken as N input
# loads of INVx1 (0.64 fF in the typical Liberty), an estimate.

set gate_cap    0.64
set decap_total 2000.0

set decap_cells {}
foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_L [expr {$size * $gate_cap}]
}

# Drop map, then decap
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_total -cells $decap_cells -net VDD
global_connect

# Count
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
utl::info FLW 971 "decap: $decaps cells for a target of $decap_total fF"
