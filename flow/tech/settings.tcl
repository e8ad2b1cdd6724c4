# ============================================================================
# settings.tcl  Technology choices that tighten the stock kit
# ============================================================================

# Dont-use cells, both levels
# The first two groups are the platform's own list and stay in force. DFFHQx4 and
# DFFLQx4 are barred because they have no scan twin, so every flop that synthesis
# picks can later be swapped to an SDFH cell.
set dont_use_common {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
}

# Dont-use cells, per level
# The partition has no asynchronous reset, so an asynchronous flop there is an RTL
# fault and synthesis must stop on it.
set dont_use_level {
    kmap_bank   {DFFASRHQNx1_ASAP7*}
    kmap        {}
}

# Threshold flavours
#                   suffix   role
set flavours {
    LVT             L        primary
    RVT             R        other
    SLVT            SL       capped
}
set slvt_cap_pct    32

# Clock tree cells
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root      BUFx12_ASAP7_75t_L

# Hold repair cells
set hold_buffers    {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}

# Routing layers
#                   bottom   top signal   clock bottom   supply top
set layers {
    kmap_bank       M2       M6           M4             M6
    kmap            M2       M7           M4             M9
}

# Wire estimates
# Occupancy is the share of neighbouring tracks, and of the layer above, that
# carry a wire after routing. The per-layer capacitance is the mean over that
# occupancy, so correlation against extraction moves only this number.
set track_occupancy 0.5
set clock_layer     M5

# Wire RC fitted to extraction (R ohm/um, C fF/um)
# One occupancy cannot fit every layer, since the sparse upper layers of each
# level see fewer neighbours than the model gives them. Each listed layer takes
# the per-um fit of its level's routed nets against their extracted parasitics
# (make check-rc): the partition as the mean of runs s3 and s5, whose M6 C
# alone differed by 9%, the top from run kmap-t7 (M7 from run kmap-t5, since
# run t7 routed too little on it to fit) with M5 from run kmap-t11, where the
# fit of run t7 was 14.1% over the extraction (0.1838 against 0.1611 fF/um on
# 6.5% of the wire; every other layer within 3.3%). Run t7 is the first top run whose
# global route keeps 15% of M4 and M6 in place of 25%, which moved wire
# between layers: against the fit of run t5, C of M3 came out 10.2% and of M5
# 13.8% over the estimate. Layers not listed keep the
# occupancy model, and so do the unrouted wires that placement and the clock
# tree estimate.
set layer_fit {
    kmap_bank {
        M2  31.26  0.1924
        M3  32.07  0.1757
        M4  18.46  0.2028
        M5  19.17  0.1623
        M6  11.91  0.1446
    }
    kmap {
        M2  30.67  0.1574
        M3  31.54  0.1595
        M4  18.22  0.2062
        M5  19.07  0.1611
        M6  12.11  0.2051
        M7  12.63  0.2030
    }
}

# Setup and hold margins (ps)
# Each stage's setup margin covers the 95th percentile of the slack that the
# 1,000 worst endpoints lose between that stage and sign-off (make
# check-margins), rounded up to 5 ps: partition run s5 lost 50.4, 46.7 and
# 3.6 ps, top run kmap-t7 179.0, 108.8 and 79.1 ps (run kmap-t5 had lost
# 141.0, 87.9 and 31.1 ps with the repair after global route in place, which
# run t7 skipped; no repair reads the top's global-route margin while that
# repair stays skipped, and the post-route ECO works to its own). At the top, placement
# loses mostly to the clock (105 ps at the 95th percentile: skew of
# high-fanout control registers and the derate on the tree below the trunk),
# which placement cannot see, and the clock tree and global route mostly to
# wire. The partition's hold margin is 16 ps, because hold inside a partition
# can come out 4 to 6 ps worse in flat timing than alone. The top's hold misses
# of run kmap-t7 were on scan hops into registers behind another clock gate,
# which lost 23.9 ps between the tree's repair and sign-off at FF, and those
# hops get a margin of their own at the tree (flow/kmap/post_cts.tcl). A hold
# margin of 30 ps on every endpoint did not converge: repair stalled at -35 ps
# after 10,000 buffers (run kmap-t8a, stopped). The top's clock-tree margin
# was 110 ps until run kmap-t13 lost 113.5 ps at the 95th percentile from the
# tree to sign-off (run kmap-t12: 98.4 ps). It is now 125 ps: 113.5 rounded up
# to 5 ps, and 10 ps more for the 15.1 ps by which the loss moved between runs
# t12 and t13, which differ only in the partition's timing views.
#                   place    cts    grt
set setup_margin {
    kmap_bank       55       50     15
    kmap            180      125    80
}
set hold_margin {
    kmap_bank       16
    kmap            10
}
