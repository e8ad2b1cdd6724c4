# ============================================================================
# kmap_func.sdc  Functional mode of the kmap top level
# ============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] kmap.sdc]
