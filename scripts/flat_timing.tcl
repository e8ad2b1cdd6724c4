# ============================================================================
# flat_timing.tcl  Flat timing of the top with every bank
# ============================================================================
# Environment: TOP_OUT and BANK_OUT (sign-off folders of both levels),
# SDC (the top's functional constraints), CORNER (slow or fast), LIBS.
# Run as: sta -no_init -exit scripts/flat_timing.tcl

proc give_up {text} {
    puts "flat_timing: FAIL, $text"
    exit 1
}

foreach name {TOP_OUT BANK_OUT SDC CORNER LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corner  $::env(CORNER)
set pattern [dict get {slow {*[Ss][Ss]*} fast {*[Ff][Ff]*}} $corner]

# Inputs of both levels
set inputs {}
foreach level {TOP_OUT BANK_OUT} {
    set netlist $::env($level)/layout/final.v
    set spef    [lindex [lsort [glob -nocomplain $::env($level)/parasitics/$pattern.spef]] 0]
    if {![file exists $netlist] || $spef eq ""} {
        give_up "no final netlist or $corner parasitics under $::env($level) (run the level's sign-off first)"
    }
    dict set inputs $level [list $netlist $spef]
}

# Libraries and netlists
foreach lib $::env(LIBS) {
    if {![file exists $lib]} {
        give_up "missing library $lib"
    }
    read_liberty $lib
}
read_verilog [lindex [dict get $inputs BANK_OUT] 0]
read_verilog [lindex [dict get $inputs TOP_OUT] 0]
link_design kmap

# Parasitics, each bank under its own path
read_spef [lindex [dict get $inputs TOP_OUT] 1]
set banks [get_cells -filter "ref_name == kmap_bank" *]
foreach bank $banks {
    read_spef -path [get_full_name $bank] [lindex [dict get $inputs BANK_OUT] 1]
}

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack and skew between the levels
# ============================================================================

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set sums {top {0.0 0} bank {0.0 0}}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set level [expr {[string match u_bank* [get_full_name $pin]] ? "bank" : "top"}]
    lassign [dict get $sums $level] total count
    dict set sums $level [list [expr {$total + [get_property $pin arrival_max_rise]}] [expr {$count + 1}]]
}
foreach level {top bank} {
    lassign [dict get $sums $level] total count
    set mean($level) [expr {$count ? $total / $count : 0.0}]
    puts [format "%-6s %7d registers, mean clock arrival %8.1f" $level $count $mean($level)]
}
puts [format "corner %s: setup %.1f, hold %.1f, bank minus top arrival %.1f (ps)" \
    $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [expr {$mean(bank) - $mean(top)}]]

if {$setup < 0 || $hold < 0} {
    puts "flat_timing: FAIL, negative slack across the hierarchy at the $corner corner"
    exit 1
}
puts "flat_timing: PASS, $corner corner"
