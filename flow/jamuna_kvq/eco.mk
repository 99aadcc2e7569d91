# -----------------------------------------------------------------------------
# eco.mk  ECO rounds of the top
# -----------------------------------------------------------------------------

# Two rounds. On the rebuilt top (runs/top_rebuild.rst, section 4) the first
# round's full reroute left hold at +0.6 ps, which the second round repaired
# (+4.1 ps). Setup did not converge over the rounds: the worst path, the K/V
# decode, went from -5.7 ps after round 1 to -6.7 ps after round 2's repairs
# and -11.6 ps after its full reroute. The setup that the rounds leave goes
# to the threshold swap (flow/vt.mk), which changes no wire.
ECO_ROUNDS_jamuna_kvq = 2

# The tree step clocks the registers that launch the lanes' in_ buses
# LAUNCH_CLOCK_DELAY (45 ps) later than the top's other registers
# (flow/jamuna_kvq/clock.mk), for the short crossings' hold. The ECO balances
# them to the top's target plus this offset instead, in ps, taking out the
# tree step's pads (flow/jamuna_kvq/eco_clock.tcl). With the partitions'
# views written with their derated constraints over the input transition,
# the lanes' inputs kept 33 ps of hold at FF with the offset (about 22 ps of
# it at FF), and the offset made flat timing's register skew 118.4 ps and
# latest register 625.1 ps at SS, against 100 and 595 ps. It also put the
# mean of the top's registers, from which the top's port budgets count, some
# 17 ps after the mean of all registers.
export ECO_LAUNCH_CLOCK_DELAY = 0

# Extra hold margin, in ps, at the slow corner on the paths from the top's
# inputs (flow/jamuna_kvq/eco_port_hold.tcl). The top's port budgets count
# from the register nearest the mean arrival of the registers that a run
# sees; in run top_outputs flat timing's reference register, a lane's,
# arrived 9.3 ps earlier at SS than the top's own, and reg_wdata[25] missed
# hold by 2.9 ps in flat timing with 5.9 ps in the ECO's.
export ECO_PORT_HOLD_EXTRA = 10

# The top's constraints hold every pin, its outputs too, to 200 ps
# (flow/sdc/jamuna_kvq.sdc); the ECO's port buffers take that limit
# (flow/eco.mk).
ECO_PORT_SLEW_LIMIT_jamuna_kvq = 200
