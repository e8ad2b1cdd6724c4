# ============================================================================
# kmap_shift.sdc  Scan shift mode of the kmap top level
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] kmap.sdc]
