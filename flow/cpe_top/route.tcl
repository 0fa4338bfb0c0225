# ============================================================================
# route.tcl : top routing settings
# ============================================================================

# Signals route to M7, and M8 and M9 carry the supply only. The clock
# trunk keeps M5 to M7 with the clock rule; leaf nets reach their pins
# from the signal layers.
set signal_layers M2-M7
set trunk_layers  {M5 M6}

# The top's global route and its repair take the clock rule with double
# spacing on every layer, and its detailed router takes double spacing on
# M5 to M7 only, where the trunk runs, in a session of its own
# (route_detail.tcl).

# Routing resources held back from global routing, per layer
set layer_adjustments {
    M2 0.30
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.25
    M7 0.25
}

# one site each side while legalizing, as at placement
set place_padding 1

# Timing repair at global route, margins in ps
set setup_margin 0
set hold_margin  8

# Hold margin of the ECO on the routed database, whose parasitics are
# extracted
set eco_hold_margin 5

# Slew and load margins of repair_design, in percent of the limits, as
# on the slice, where 15% and 10% met every limit on global-route
# estimates and left pins over the slew limit once extracted (run 19)
set slew_margin 30
set cap_margin  20

# no hold repair, as at the clock tree stage (run 16)
set hold_repair 0

# Setup repair took out 218 and then 158 of the buffers that repair_design
# had put in, and left 376 pins over the slew limit after the tree (run
# 18), so it keeps every buffer.
set setup_repair_options {-skip_buffer_removal}

# the slowest delay cells stay out of hold repair, as at the clock tree
set hold_barred_cells {HB3xp67* HB4xp67*}
