# -----------------------------------------------------------------------------
# supplies.tcl  Supply connections for cells added by repair
# -----------------------------------------------------------------------------

# Buffers from repair come without supply connections, which no later step
# adds before routing.
global_connect
