# ============================================================================
# post_resize.tcl  Long-net repeaters and SLVT cap after placement repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

# Long nets
# Nets from the spine to the north strip routed up to 274 um on M6 and M7, and
# their slew reached 525 ps at SS against 320 ps after extraction (run kmap-t5),
# where the estimates at placement and global route kept them inside the limit.
# Repeaters at most 150 um apart took that to 280 pins over at SS (run kmap-t7,
# worst 542.9 ps), on 83 nets: 81 of them spanned 100 to 150 um, and 50 were
# driven by a BUFx3 that placement had sized for the estimate. Of the nets under
# 100 um, one was over. Repeaters at most 80 um apart keep every net in the
# span that met the limit, with 20 um for detours at routing. The slew margin
# is the flow's (config.mk): 20% left 95 pins over at SS in run t9.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -verbose

kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
