# ============================================================================
# eco_round_1.tcl : top ECO, first round
# ============================================================================

# Repair on the route's extracted parasitics: hold (which the route stage
# leaves out at the top), setup and slew, and every signal net routed
# again.

# Sixteen router passes, so that the round ends within a session of six
# hours. On the clean build of run 36 they took 4 h 14 min, 6.5 to 28.8
# minutes each; after the eleventh all markers but one lay in one 20 um
# tile at the notch's inner corner, and 121 were left after the
# sixteenth. The markers left stand in the round's report, and the
# third round, which keeps every other wire, is to route them.
set eco_route_passes 16
