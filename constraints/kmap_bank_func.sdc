# ============================================================================
# kmap_bank_func.sdc  Functional mode of the hash bank
# ============================================================================

set ::sdc_mode func
source [file join [file dirname [info script]] kmap_bank.sdc]
