# ============================================================================
# eco_round_9.tcl : top ECO, ninth round
# ============================================================================

# Repair on the eighth round's extracted parasitics. The quote port's
# registers get 12 ps more hold uncertainty than the SDC's 8 ps in its
# hold repair: flat timing measures the port budgets from the mean clock
# arrival over every register of the flat design, 9.1 ps earlier at FF
# than the top's own registers' mean (10.4 ps in shift mode), and failed
# hold from quote_ready into u_quote_merge.u_port.out_valid_reg by 5.7 ps
# (7.1 ps in shift mode) and into its ready_reg by 1.1 ps (2.4 ps), where
# the top's sign-off passed them by 3.4 ps and more (run 27).
set eco_keep_wires 1
set eco_hold_uncertainty [list {u_quote_merge.u_port.out_valid_reg/CLK u_quote_merge.u_port.ready_reg/CLK u_quote_merge.u_port.skid_valid_reg/CLK} 20]
