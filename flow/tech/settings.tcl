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

# Setup and hold margins (ps)
#                   place    cts    grt
set setup_margin {
    kmap_bank       50       30     15
    kmap            50       30     15
}
set hold_margin {
    kmap_bank       10
    kmap            10
}
