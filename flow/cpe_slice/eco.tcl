# ============================================================================
# eco.tcl : pricing slice ECO settings, shared by every round
# ============================================================================

# The ECO repairs on extracted parasitics, where run 21 left 39 pins over
# the slew limit at SS, worst 120 ps. The global route's margins of 30%
# and 20% are for estimates; here a 10% margin aims at 81 ps.
set eco_slew_margin 10
set eco_cap_margin  10

# Setup repair reads the slow corner's derates alone and hold repair the
# fast corner's, as sign-off times them. Under both corners' derates hold
# repair read the capture clock at FF 1.113 late, about 20 ps more
# pessimistic than sign-off (runs/26). Each round's own settings are in
# eco_round_N.tcl.
set eco_setup_role 1
set eco_hold_role  1
