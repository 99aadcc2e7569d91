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

# An output port whose slew exceeds the outputs' limit (ps) less
# ECO_SLEW_MARGIN, and whose driver stands at least ECO_PORT_BUFFER_REACH um
# from it, gets a buffer of ECO_PORT_BUFFER beside it, ECO_PORT_BUFFER_INSET
# um inside the core, since the repairs leave the port nets as they are
# (flow/scripts/eco_port_buffers.tcl); a nearer driver is left to the
# repairs, which may resize it. The partitions' constraints hold every output
# to 150 ps; a level's own ECO_PORT_SLEW_LIMIT_<level>, set for the top in
# flow/jamuna_kvq/eco.mk, overrides it from the Makefile. On the placed
# databases of run release_run5 (placement parasitics), the packer's
# st_credits[3] and [4] read 173 and 169 ps from drivers about 59 um away;
# the lane's out_data[111] and [127], whose BUFx24 drivers stand 19 to 21 um
# away, read 130 and 122 ps, and met the limit at sign-off in run
# release_run4 without a buffer. A BUFx12f beside the port gives 86 ps on
# the lane's 65 fF loads, where a BUFx6f gives 150 ps.
export ECO_PORT_SLEW_LIMIT   = 150
export ECO_PORT_BUFFER       = BUFx12f_ASAP7_75t_L
export ECO_PORT_BUFFER_INSET = 3
export ECO_PORT_BUFFER_REACH = 30
