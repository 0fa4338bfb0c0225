# ============================================================================
# eco_round_4.tcl : top ECO, fourth round
# ============================================================================

# Rebuild M8 and M9 by flow/cpe_top/eco_grid.tcl, and repair nothing:
# with the signed-off slices' own power, run 26's top dropped 3.55%
# against 1.75%. The next round extracts with the new grid in place.
set eco_grid 1
