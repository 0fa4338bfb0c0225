# ============================================================================
# eco_round_3.tcl : top ECO, third round
# ============================================================================

# Repair again on the parasitics extracted after the flavour round: the
# first round's hold buffers and wire buffers were sized on wire load
# models, and run 25's sign-off found 125 pins over the slew limit at SS
# behind them (wire9431, a BUFx2, at 228 ps into wire9430; HB2xp67 hold
# buffers at up to 175 ps), and 13 hold misses at FF on scan hops. The
# round keeps the wires of every unchanged net, and its router also takes
# up the 20 markers that the first round left in the clock corner.
set eco_keep_wires 1
