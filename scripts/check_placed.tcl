# ============================================================================
# check_placed.tcl  Constraints, macros and supplies of a placed block
# ============================================================================
# Environment: ODB, SDC and LIBS (lists of files).
# Run as: openroad -no_init -exit scripts/check_placed.tcl

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "check_placed: $text"
}

foreach name {ODB SDC LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_placed: FAIL, $name is not set"
        exit 1
    }
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(LIBS)] {
    if {![file exists $path]} {
        puts "check_placed: FAIL, missing input $path"
        exit 1
    }
}

# Design and libraries
read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Names that match nothing
# OpenSTA only warns on an unmatched name, so the warnings of read_sdc are caught and counted.
foreach sdc $::env(SDC) {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set printed [sta::redirect_string_end]
    puts -nonewline $printed
    if {$status} {
        fault "$sdc cannot be read: $message"
    }
    foreach line [split $printed \n] {
        if {[regexp -nocase {not found|no match|matches nothing} $line]} {
            fault "unmatched name in [file tail $sdc]: [string trim $line]"
        }
    }
}

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set printed [sta::redirect_string_end]
foreach line [split $printed \n] {
    if {[string trim $line] ne ""} {
        fault "check_setup: [string trim $line]"
    }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name at ($x, $y) is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set one [[lindex $macros $i] getBBox]
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Standard cells over a macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fault "cell [$inst getName] overlaps macro [$macro getName]"
            break
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fault "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        fault "supply net [$net getName] has no grid"
    }
}

# ============================================================================
# Verdict
# ============================================================================

set summary "[llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $faults]} {
    puts "check_placed: FAIL, [llength $faults] faults ($summary)"
    exit 1
}
puts "check_placed: PASS ($summary)"
