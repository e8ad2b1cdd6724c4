# ============================================================================
# post_resize.tcl  Long-net repeaters and SLVT cap after placement repair
# ============================================================================

source $::env(KMAP_COMMON)/procs.tcl

# Long nets
# Nets from the spine to the north strip routed up to 274 um on M6 and M7, and
# their slew reached 525 ps at SS against 320 ps after extraction (run kmap-t5),
# where the estimates at placement and global route kept them inside the limit.
# Repeaters at most 150 um apart hold them to it.
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20 -verbose

kmap_slvt_cap $::env(KMAP_SLVT_CAP_PCT) $::env(KMAP_SLVT_SUFFIX)
