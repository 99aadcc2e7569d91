# -----------------------------------------------------------------------------
# eco.mk  ECO settings of every level
# -----------------------------------------------------------------------------

# Margins in ps, as in the tree step. The repairs run on OpenRCX parasitics,
# which differ a little from the sign-off extraction.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# Slew and capacitance are repaired to this share below the limits, in
# percent, since the routed slews of the first pass exceeded them by up to
# 56% on nets that the placement repairs had met.
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 20
# Nets of cells within this reach (um) of a changed cell in its row are
# rerouted too.
export ECO_ACCESS_REACH = 0.216

# Inputs are driven from this cell, as in the sign-off modes' constraints.
export ECO_PORT_DRIVER  = BUFx4_ASAP7_75t_L

# The reroute after the repairs keeps the untouched wires (incremental) or
# routes every net again from the guides (full), in the rounds listed in
# ECO_FULL_ROUNDS. Of the incremental reroutes on the three levels, one
# finished (the packer's, runs/eco_trial.rst, section 4) and nine stopped on
# DRT-1231 (a pin without access point), at pins of cells that no repair
# had changed and at a new pin in each attempt, even with the failing pins'
# nets rerouted too (section 6).
# Every round therefore routes in full, at the cost of moving each net's
# timing a little (up to 19 ps on the lane), which the next round repairs.
# The stage's attempts after DRT-1231 serve a level that lists a round as
# incremental.
export ECO_FULL_ROUNDS = 1 2 3

# A round after the first runs only where the last reroute left a hold miss
# or a setup miss deeper than this floor, in ps. A smaller setup miss is left
# to the threshold swap (flow/vt.mk), which changes no wire: it brought the
# lane from -8.6 to +5.2 ps in run vt_swap (runs/vt_swap.rst), where a round
# routes the whole level again (148 minutes for the lane's route stage at
# nine threads in run release_run4).
export ECO_SETUP_FLOOR = -10

# A reroute must end with no router marker: the nets that its markers name
# are routed again, every other wire kept, up to this many times, and then
# the stage stops (flow/scripts/eco_drc_repair.tcl).
export ECO_DRC_ATTEMPTS = 3
