# ============================================================================
# pdn.tcl  Top supply grid from cell rails to bump mesh
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails reach M7 through via stacks, so the spine keeps M4 to M6 free of
# straps for its east-west buses.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over the partitions and the spine
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.43

# Bump mesh
# Bumps of each rail sit on a 40 um grid, VSS offset from VDD by 20 um in both
# directions, so every bump lands on a crossing of its own M8 and M9 straps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 19.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 19.2

# Vias
# Default V6 and V8 arrays break the deck's cut spacing, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
define_pdn_grid -name bank -macro -cells kmap_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
