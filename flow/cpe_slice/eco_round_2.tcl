# ============================================================================
# eco_round_2.tcl : pricing slice ECO, second round
# ============================================================================

# Flavour swaps only, on the first round's extracted parasitics, so that
# nothing moves and no wire is routed again. Sign-off of run 30's clean
# build read one setup miss at SS after the first round, -1.2 ps at
# u_lane1.u_stream.segment_right[20]_reg/D through L-flavour buffers and
# gates, and four pins over the 90 ps slew limit, up to 96.2 ps at
# hold13932/A, behind hold buffers that the first round had timed on
# wire load models (EST-0027).
set eco_flavour 1
