# ============================================================================
# eco_round_12.tcl : top ECO, twelfth round
# ============================================================================

# A delay cell at the quote port's out_valid register input. Flat timing
# counts quote_ready's hold budget from the mean clock arrival over the
# flat design, 72 ps ahead of that register's clock at FF, and failed
# hold in shift mode by 1.3 ps there after the eleventh round (the top's
# sign-off passes it by 5.9 ps). The register's setup at SS has 55.3 ps
# to spare. Its neighbour ready_reg is left alone, with 33.7 ps of setup
# at SS.
set eco_edit       1
set eco_keep_wires 1
set eco_data_delays [list {u_quote_merge.u_port.out_valid_reg/D} HB1xp67_ASAP7_75t_R]
