# ============================================================================
# damage_odb.tcl  Bad copy of a database for the own checks
# ============================================================================
# Environment: ODB (source), EDIT (a script from tests/cases/checks), OUT.

read_db $::env(ODB)
source $::env(EDIT)
write_db $::env(OUT)
