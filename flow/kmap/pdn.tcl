# ============================================================================
# pdn.tcl  Top supply grid from cell rails to bump mesh
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump plan
# Bump sites stand 60 um apart in both directions from (10.7, 39.2), VDD in
# the even columns and VSS in the odd ones, so that every partition's centre
# line lies about 30 um from a column of each rail. Each column owns a band of
# M9 60 um wide, and both meshes keep a 2.5 um track pitch, so every site is
# the centre of an M9 strap and of an M8 track.
set block        [ord::get_db_block]
set tech         [ord::get_db_tech]
set dbu          [$block getDbUnitsPerMicron]
set die_width    [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height   [ord::dbu_to_microns [[$block getDieArea] yMax]]
set bump_origin  39.2
set bump_origin_x 10.7
set bump_pitch   60.0
set track_pitch  2.5
set mesh_width   1.5
set band_tracks  [expr {int($bump_pitch / $track_pitch)}]
set first_track  [expr {-int($bump_origin / $track_pitch)}]
set first_track_x [expr {-int($bump_origin_x / $track_pitch)}]

# Core grid
# The rails reach M7 through via stacks, so the spine keeps M4 to M6 free of
# straps for its east-west buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over the partitions and the spine
# The analysis draws each partition's current from the middle of its M6 pins,
# so the straps run in VDD and VSS pairs, twenty to a column, with one pair
# over the centre line of every column. Twenty took the estimated VDD drop
# 0.5 mV under ten.
set bank_master [[ord::get_db] findMaster kmap_bank]
set bank        [lindex [lsort -dictionary [get_cells -filter "ref_name == kmap_bank" *]] 0]
set bank_west   [ord::dbu_to_microns [[[$block findInst [get_full_name $bank]] getBBox] xMin]]
set bank_centre [expr {$bank_west + [ord::dbu_to_microns [$bank_master getWidth]] / 2}]
set m7_pitch    [expr {$::env(KMAP_COLUMN_PITCH) / 20}]
set m7_first    [expr {$bank_centre - 0.336}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch \
    -offset [expr {$m7_first - $m7_pitch * int($m7_first / $m7_pitch)}]

# M9 bands
# A strap belongs to the band of the nearest bump column, so the rails swap
# every 60 um and the pattern repeats every two columns.
set m9_nets {}
for {set n 0} {$n < 2 * $band_tracks} {incr n} {
    set band [expr {int(floor(($first_track_x + $n + $band_tracks / 2 - 1) / double($band_tracks)))}]
    lappend m9_nets [expr {$band % 2 == 0 ? "VDD" : "VSS"}]
}
add_pdn_stripe -grid top -layer M9 -nets $m9_nets -width $mesh_width \
    -spacing [expr {$track_pitch - $mesh_width}] -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$bump_origin_x + $first_track_x * $track_pitch}]

# Vias
# Default V6 and V8 arrays break the deck's cut spacing, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
# Stacks from the rails to M7 keep two cut columns and put their M4 and M6
# pads on a track. Full-width stacks blocked 15 M3 tracks at every strap, where
# the cells below lost pin access, and most of the spine's M4 and M6 tracks
# near the rails (run kmap-t5: 32 M3 shorts and 9 spacing markers beside them).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2 -ongrid {M4 M6}

# M8 mesh and bump landings
# pdngen draws no strap that stops part way, so M8 is drawn here and joined
# by an existing-shape grid. Over the partitions VDD takes three tracks in
# five, and in the spine VSS takes two in three, since the spine's east end
# lies 118 um from the last VSS column. These shares gave the lowest
# estimated drop of both rails together. Around each bump the nearest tracks
# are given to the bump's rail over the width of a bump, so that the M8 under
# it is its own.
set spine_south    [ord::dbu_to_microns [$bank_master getHeight]]
set spine_north    [expr {$spine_south + $::env(KMAP_SPINE_HEIGHT)}]
set landing_tracks 4
set landing_half   12.5
set m8_layer [$tech findLayer M8]
set m8_wires [dict create \
    VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
    VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set gap [expr {$track_pitch - $mesh_width}]
for {set track $first_track} {$bump_origin + $track * $track_pitch + $mesh_width / 2 <= $die_height} {incr track} {
    set y      [expr {$bump_origin + $track * $track_pitch}]
    set bottom [expr {round(($y - $mesh_width / 2) * $dbu)}]
    set top    [expr {round(($y + $mesh_width / 2) * $dbu)}]
    if {$y > $spine_south && $y < $spine_north} {
        set net [expr {$track % 3 == 0 ? "VDD" : "VSS"}]
    } else {
        set net [expr {$track % 5 == 1 || $track % 5 == 3 ? "VSS" : "VDD"}]
    }
    set row    [expr {$track % $band_tracks}]
    set pieces {}
    set west   0.0
    if {$row <= $landing_tracks || $row >= $band_tracks - $landing_tracks} {
        for {set column 0} {$bump_origin_x + $column * $bump_pitch < $die_width} {incr column} {
            set rail [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
            if {$rail eq $net} { continue }
            set centre [expr {$bump_origin_x + $column * $bump_pitch}]
            lappend pieces $net $west [expr {$centre - $landing_half - $gap}]
            lappend pieces $rail [expr {max(0.0, $centre - $landing_half)}] [expr {min($die_width, $centre + $landing_half)}]
            set west [expr {$centre + $landing_half + $gap}]
        }
    }
    lappend pieces $net $west $die_width
    foreach {piece_net piece_west piece_east} $pieces {
        if {$piece_east <= $piece_west} { continue }
        odb::dbSBox_create [dict get $m8_wires $piece_net] $m8_layer \
            [expr {round($piece_west * $dbu)}] $bottom [expr {round($piece_east * $dbu)}] $top STRIPE
    }
}
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
define_pdn_grid -name bank -macro -cells kmap_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
