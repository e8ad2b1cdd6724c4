# ============================================================================
# pre_resize.tcl  Fanout limit for placement's repair
# ============================================================================
# In run t10 every pin over the slew limit after routing, 64 of them up to
# 354 ps against 320 ps, sat on one net: a BUFx10 from placement's repair
# (place10286) driving 74 loads and 21.9 fF of wire, whose far pins the wire's
# resistance slowed beyond what the estimates at placement had shown. The
# partition met the same fault on a net of 59 loads and cured it with a fanout
# limit of 32 (design review DR-37); the top takes the same limit, so such a
# net is split and each part carries about half the wire and the pins.
# The limit lives in the flow alone: the written SDC carries it to the later
# repairs, and the sign-off and the views read the constraints without it.

set_max_fanout $::env(KMAP_MAX_FANOUT) [current_design]
utl::info FLW 940 "resize: fanout limit $::env(KMAP_MAX_FANOUT) for placement's repair"
