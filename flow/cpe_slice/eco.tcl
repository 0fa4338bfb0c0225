# ============================================================================
# eco.tcl : pricing slice ECO settings
# ============================================================================

# The ECO repairs on extracted parasitics, where run 21 left 39 pins over
# the slew limit at SS, worst 120 ps. The global route's margins of 30%
# and 20% are for estimates; here a 10% margin aims at 81 ps.
set eco_slew_margin 10
set eco_cap_margin  10

# The round keeps the wires of every unchanged net. Routing every net
# again went 39,218, 14,790, 12,476 and 6,283 markers over four passes
# and was stopped after 2 hours 44 minutes (run 25).
set eco_keep_wires_rounds {1}

# Setup repair reads the slow corner's derates alone and hold repair the
# fast corner's, as sign-off times them. Under both corners' derates hold
# repair read the capture clock at FF 1.113 late, about 20 ps more
# pessimistic than sign-off (runs/26).
set eco_setup_role_rounds {1}
set eco_hold_role_rounds  {1}
