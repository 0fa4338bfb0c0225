# ============================================================================
# eco_round_6.tcl : top ECO, sixth round
# ============================================================================

# Repair on the fifth round's extracted parasitics, keeping the wires of
# every unchanged net.
set eco_keep_wires 1
