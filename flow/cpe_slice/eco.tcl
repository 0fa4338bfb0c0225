# ============================================================================
# eco.tcl : pricing slice ECO settings
# ============================================================================

# The ECO repairs on extracted parasitics, where run 21 left 39 pins over
# the slew limit at SS, worst 120 ps. The global route's margins of 30%
# and 20% are for estimates; here a 10% margin aims at 81 ps.
set eco_slew_margin 10
set eco_cap_margin  10

# The round routes every signal net again. Keeping the unchanged nets'
# wires, the router stopped in its first pass on a pin that no net of the
# repair touched (DRT-1231 at u_lane1.u_index.g_start[9].entry[0]_reg/SE,
# run 30), as the top's did in run 24. Routed anew with the clock rule
# read as it was routed, the route stage's router ended with no marker
# (run 30), where run 25's, reading wires routed without the rule, was
# stopped after 2 hours 44 minutes with 6,283 markers.

# Setup repair reads the slow corner's derates alone and hold repair the
# fast corner's, as sign-off times them. Under both corners' derates hold
# repair read the capture clock at FF 1.113 late, about 20 ps more
# pessimistic than sign-off (runs/26).
set eco_setup_role_rounds {1}
set eco_hold_role_rounds  {1}
