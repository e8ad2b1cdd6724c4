# ============================================================================
# pre_resize.tcl  Fanout limit for placement's repair
# ============================================================================
# The scan enable of u_retry.slot_start and the probe registers ended on one
# BUFx10 from placement's repair, driving 59 loads and 85.6 fF (net4079, run
# s6). Its own output slew was 17.6 ps at FF, yet its far pins reached 328.0 ps
# against 320 ps after extraction, from the wire's resistance, which the
# estimates at placement and global route kept under the repair's target of
# 256 ps. Twenty per cent of slew margin in place of ten took the worst pin
# only from 342.1 to 328.0 ps (runs s5 and s6). A fanout limit of 32 splits such
# a net in two, so that each half carries about half the wire and half the pins.
# The limit lives in the flow alone: the written SDC carries it to the later
# repairs, and the sign-off and the views read the constraints without it.

set_max_fanout $::env(KMAP_MAX_FANOUT) [current_design]
utl::info FLW 940 "resize: fanout limit $::env(KMAP_MAX_FANOUT) for placement's repair"
