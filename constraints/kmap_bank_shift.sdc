# ============================================================================
# kmap_bank_shift.sdc  Scan shift mode of the hash bank
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] kmap_bank.sdc]
