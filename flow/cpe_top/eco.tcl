# ============================================================================
# eco.tcl : top ECO settings
# ============================================================================

# The route stage leaves the top's hold repair out (its first pass had not
# ended in 30 minutes on run 16's tree). On the region tree of run 22 the
# same repair at global route cut 1,347 endpoints to a worst of -34.3 ps
# in 1,710 iterations (about 35 minutes, 1,916 buffers), so the ECO
# repairs hold on the extracted parasitics of the routed top.
set hold_repair 1
set hold_repair_options {-max_buffer_percent 30}

# repair_design on extracted parasitics, as on the slice
set eco_slew_margin 10
set eco_cap_margin  10

# Clock leaf nets of the curve store's gated knots broke the 60 ps clock
# slew limit at 96 pins (run 22). Their drivers are copied and the far
# half of the sinks moved over.
set eco_split_clock_nets 1
