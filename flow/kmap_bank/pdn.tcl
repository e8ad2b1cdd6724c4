# ============================================================================
# pdn.tcl  Power grid of the partition, fed at its M6 pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$}  -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$}  -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the partition's supply pins, where the top feeds it. M5
# straps stand 2.7 um apart, because the M1 and M2 rails between them gave
# most of the drop at 5.4 um (0.61% against 0.5%).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -pitch 2.70 -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 5.40 -offset 0.513 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins run across the macro on M4, so M5 straps cross them all.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -pitch 2.70 -offset 1.350 -spacing 0.072
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
