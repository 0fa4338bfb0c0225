# ============================================================================
# eco_round_8.tcl : top ECO, eighth round
# ============================================================================

# Edits for slew. Run 27's sign-off read 28 pins over the limit at SS:
# repair_design had buffered long nets by its Steiner estimate (BUFx2
# driving 140 um along the bottom row, 231.7 ps at wire12510/A), and
# eleven clock buffers' inputs on long tree nets read up to 114.6 ps.
# Data nets over the limit get a buffer halfway, and clock nets a copy of
# their driver halfway to their far buffers.
set eco_edit       1
set eco_keep_wires 1
set eco_clock_midpoints 1
set eco_midpoint_buffer BUFx4f_ASAP7_75t_L
