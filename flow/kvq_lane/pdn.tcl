# -----------------------------------------------------------------------------
# pdn.tcl  Lane power grid, rails and M5 straps
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================
# The M5 straps are the partition's supply pins. The top lands its M6 straps
# on them.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# =============================================================================
# SRAM grid
# =============================================================================
# The SRAM supply pins are M4 bars across the macro, reached from the straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
