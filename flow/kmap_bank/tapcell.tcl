# ============================================================================
# tapcell.tcl  Rows around the SRAMs, taps and end caps
# ============================================================================
# Short rows in the SRAM channels are kept, with an end cap at both ends, so
# every cell there has a tap within the channel width.

tapcell \
    -distance         25 \
    -tapcell_master   $::env(TAP_CELL_NAME) \
    -endcap_master    $::env(TAP_CELL_NAME) \
    -halo_width_x     $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y     $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width    2
