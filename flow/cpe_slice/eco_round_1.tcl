# ============================================================================
# eco_round_1.tcl : pricing slice ECO, first round
# ============================================================================

# Repair on the route's extracted parasitics, and every signal net routed
# again. Keeping the unchanged nets' wires, the router stopped in its
# first pass on a pin that no net of the repair touched (DRT-1231 at
# u_lane1.u_index.g_start[9].entry[0]_reg/SE, run 30), as the top's did
# in run 24. Routed anew with the clock rule read as it was routed, the
# route stage's router ended with no marker (run 30), where run 25's,
# reading wires routed without the rule, was stopped after 2 hours 44
# minutes with 6,283 markers.
