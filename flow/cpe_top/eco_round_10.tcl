# ============================================================================
# eco_round_10.tcl : top ECO, tenth round
# ============================================================================

# Edits as in the eighth round, for pins that the ninth round's repair
# leaves over the slew limit once routed (its new buffers are timed on
# wire load models while it repairs, EST-0027). Buffers weaker than a
# BUFx12f that drive a data net over the limit become BUFx12f first: the
# nets that cross a slice run on M7 over it with no row beneath for a
# midpoint buffer (run 28, eighth round: net12507 across slice 2). And
# u_book_stage.received, captured at 603 ps at SS against the book ports'
# reference of 752 ps and 7.8 ps short of setup from book_data[10] after
# the eighth round, is clocked one BUFx4f stage later; the paths that it
# launches had 317 ps and more to spare.
set eco_edit       1
set eco_keep_wires 1
set eco_clock_midpoints 1
set eco_midpoint_buffer BUFx4f_ASAP7_75t_L
set eco_stronger_driver BUFx12f_ASAP7_75t_L
set eco_clock_delays    [list {u_book_stage.received*_reg} BUFx4f_ASAP7_75t_L]
