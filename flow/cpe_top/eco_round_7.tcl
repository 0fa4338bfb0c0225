# ============================================================================
# eco_round_7.tcl : top ECO, seventh round
# ============================================================================

# Edits only: every edit round puts back drivers that a midpoint buffer
# had taken onto its output net. Run 27's fifth round had moved four, which
# the gate simulation of sign-off found. Built again, the fifth round
# leaves drivers alone and this round changes nothing.
set eco_edit       1
set eco_keep_wires 1
