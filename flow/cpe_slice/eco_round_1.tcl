# ============================================================================
# eco_round_1.tcl : pricing slice ECO, first round
# ============================================================================

# Repair on the route's extracted parasitics. The round keeps the wires
# of unchanged nets, and routes again the nets of pins with shapes on the
# signal layers across a gcell line (flow/common/eco.tcl), where the
# router had stopped on DRT-1231 at u_lane1.u_index.g_start[9].
# entry[0]_reg/SE (run 30). Routed so, the round took 3,893 nets to no
# marker in 86 minutes beside two other runs (run 33), where routing every
# net took 1 hour 56 minutes (run 30).
set eco_keep_wires 1
