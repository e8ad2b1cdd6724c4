# ============================================================================
# procs.tcl  Shared flow procedures of both levels
# ============================================================================

set kmap_common_dir [file dirname [file normalize [info script]]]
foreach file {scan vt clock report} {
    source $kmap_common_dir/$file.tcl
}
