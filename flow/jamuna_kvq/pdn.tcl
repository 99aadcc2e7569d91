# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid, M8 and M9 mesh onto partition straps
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Top grid
# =============================================================================
# Rails and M5 straps serve the top's own rows in the spine, the channels and
# the egress strip. M6 straps cross everything and land on the partitions' M5
# straps. The die reserves the first 3.2 um of every 9.6 um on M7, so each M7
# strap pair starts 5.6 um into every other period, clear of the reservation.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 19.2 -offset 5.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut spacing on V6 and V8 breaks the deck's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================
define_pdn_grid -name partitions -macro -cells {kvq_lane kvq_packer}
add_pdn_connect -grid partitions -layers {M5 M6}
