# ============================================================================
# eco_round_2.tcl : top ECO, second round
# ============================================================================

# Flavour swaps only, so that nothing moves and no wire is routed again.
# The first round's hold buffers are timed on wire load models while it
# repairs (EST-0027), and on run 24's routed top four HB2xp67 in series on
# the quote paths took 395 ps at SS once extracted, 63.6 ps more than the
# path had (flat timing, run 25).
set eco_flavour 1
