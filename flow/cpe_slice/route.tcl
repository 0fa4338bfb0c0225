# ============================================================================
# route.tcl : pricing slice routing settings
# ============================================================================

# Signals route to M6. Trunks of the clock stay on M5 and M6, and leaf
# nets reach their pins from the signal layers.
set signal_layers M2-M6
set trunk_layers  {M5 M6}

# Routing resources held back from global routing, per layer
set layer_adjustments {
    M2 0.30
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.25
}

# one site each side while legalizing, as at placement
set place_padding 1

# Timing repair at global route, margins in ps. Run 15 read hold +6.0 ps
# at global route and -14.8 ps once extracted (one endpoint at FF), so
# the hold margin covers that gap.
set setup_margin 0
set hold_margin  15

# Hold margin of the ECO on the routed database, whose parasitics are
# extracted
set eco_hold_margin 5

# Slew and load margins of repair_design, in percent of the limits. Run
# 15 met every limit on global-route estimates with margins of 15% and
# 10%, and broke the slew limit at 132 pins once extracted (worst 117 ps,
# 30% over the limit, at a driver's own output, run 19).
set slew_margin 30
set cap_margin  20

# the slowest delay cells stay out of hold repair, as at the clock tree
set hold_barred_cells {HB3xp67* HB4xp67*}

# The router's 17th pass, its second on stubborn tiles, grew to 25.7 GB
# and was killed for want of memory with 11 markers left (run 18), while
# the top's stages ran beside it; alone, run 15 peaked at 11 GB. The
# passes stop after the 25th.
set detail_route_passes 25

