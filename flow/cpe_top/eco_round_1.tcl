# ============================================================================
# eco_round_1.tcl : top ECO, first round
# ============================================================================

# Repair on the route's extracted parasitics: hold (which the route stage
# leaves out at the top), setup and slew, and every signal net routed
# again.
