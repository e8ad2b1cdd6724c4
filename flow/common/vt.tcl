# ============================================================================
# vt.tcl  SLVT share of the instances, measured and capped
# ============================================================================

# Logic instances and the SLVT ones among them
# Macros and physical-only cells (taps, fill, decap) are not counted.
proc kmap_vt_cells {suffix} {
    set all  {}
    set fast {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        lappend all $inst
        if {[string match *_$suffix [$master getName]]} {
            lappend fast $inst
        }
    }
    return [list $all $fast]
}

# Swap the SLVT cells with the most setup slack to LVT until the share is
# within the cap. Repair may pick SLVT at any stage, so every stage that
# repairs ends with this.
proc kmap_slvt_cap {cap_pct suffix} {
    lassign [kmap_vt_cells $suffix] all fast
    set limit  [expr {int(floor([llength $all] * $cap_pct / 100.0))}]
    set excess [expr {[llength $fast] - $limit}]
    if {$excess > 0} {
        set ranked {}
        foreach inst $fast {
            set name  [$inst getName]
            set slack 1e9
            foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            lappend ranked [list $name [[$inst getMaster] getName] $slack]
        }
        foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 [expr {$excess - 1}]] {
            lassign $entry name master slack
            set twin [regsub "_${suffix}\$" $master _L]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        }
        lassign [kmap_vt_cells $suffix] all fast
    }
    set share [expr {100.0 * [llength $fast] / max(1, [llength $all])}]
    utl::info FLW 911 [format "vt: %d of %d instances are SLVT (%.1f%%, cap %d%%)" \
        [llength $fast] [llength $all] $share $cap_pct]
    if {$share > $cap_pct} {
        utl::error FLW 912 "vt: SLVT share above the cap"
    }
}
