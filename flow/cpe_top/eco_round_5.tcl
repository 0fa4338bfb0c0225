# ============================================================================
# eco_round_5.tcl : top ECO, fifth round
# ============================================================================

# Edits without repair, which the sixth round times on extracted
# parasitics. Leaves whose far registers miss the clock slew limit get a
# copy beside them (run 26: 137.1 ps at the three registers of
# u_spine.gen_slot[5].u_final 110 um from their leaf buffer), and data
# nets over their limit a buffer halfway. The branch book registers that
# run 27 clocked earlier through copies three levels up are now one per
# slice beside it.
set eco_edit       1
set eco_keep_wires 1
set eco_clock_copies    [list slew 0]
set eco_midpoint_buffer BUFx4f_ASAP7_75t_L
