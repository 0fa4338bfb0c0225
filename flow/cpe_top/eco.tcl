# ============================================================================
# eco.tcl : top ECO settings
# ============================================================================

# The route stage leaves the top's hold repair out (its first pass had not
# ended in 30 minutes on run 16's tree). On the region tree of run 22 the
# same repair at global route cut 1,347 endpoints to a worst of -34.3 ps
# in 1,710 iterations (about 35 minutes, 1,916 buffers), so the ECO
# repairs hold on the extracted parasitics of the routed top.
set hold_repair 1
# Hold buffers keep 30 ps of setup slack: the repair times the nets that
# it makes by wire load (EST-0027), and round 2's buffers on the curve
# store's stage1_onehot[26] trunk left its stage 2 at -86.6 ps once
# extracted (run 23).
set hold_repair_options {-max_buffer_percent 30 -setup_margin 30}

# repair_design on extracted parasitics, as on the slice
set eco_slew_margin 10
set eco_cap_margin  10

# Clock leaf nets of the curve store's gated knots broke the 60 ps clock
# slew limit at 96 pins (run 22). Their drivers are copied and the far
# half of the sinks moved over.
set eco_split_clock_nets 1

# Hold repair on shift paths too: the functional SDC holds scan_en and the
# clk chains' scan_in by case analysis, and sign-off's shift mode found 8
# hold misses at SS from scan_in[79] into the quote merge (run 23).
set eco_shift_hold 1

# The router's passes: the first round of run 24 held at 5 markers from
# its 20th pass to past its 46th, about 3 minutes a pass. Markers left
# after 25 passes stand in the round's report, and the next round routes
# every net again.
set eco_route_passes 25

# The second round swaps flavours only, so it routes nothing again. The
# first round's hold buffers are timed on wire load models while it
# repairs (EST-0027), and on run 24's routed top four HB2xp67 in series on
# the quote paths took 395 ps at SS once extracted, 63.6 ps more than the
# path had (flat timing, run 25).
set eco_flavour_rounds {2}

# The third round repairs again on the parasitics extracted after the
# flavour round: the first round's hold buffers and wire buffers were
# sized on wire load models, and run 25's sign-off found 125 pins over the
# slew limit at SS behind them (wire9431, a BUFx2, at 228 ps into
# wire9430; HB2xp67 hold buffers at up to 175 ps), and 13 hold misses at
# FF on scan hops. It keeps the wires of every unchanged net, and its
# router also takes up the 20 markers that the first round left in the
# clock corner.
set eco_keep_wires_rounds {3 5 6 7}

# The fourth round rebuilds M8 and M9 (flow/cpe_top/eco_grid.tcl): with
# the signed-off slices' own power, run 26's top dropped 3.55% against
# 1.75%.
set eco_grid_rounds {4}

# The fifth round edits without repair, and the sixth repairs on its
# extracted parasitics. The slice views' setup values now carry the
# derates, and the spine's book registers, clocked at about 725 ps at SS
# against 593 ps at the slices' registers, miss setup into slices 0, 1
# and 5 by up to 61.1 ps (run 27). Setup into those registers leaves
# 646 ps and hold from them into the slices at least 122 ps at FF, so
# each of their leaves gets a copy fed three levels up the register tree,
# about 105 ps earlier at SS. Leaves whose far registers miss the clock
# slew limit get a copy beside them (run 26: 137.1 ps at the three
# registers of u_spine.gen_slot[5].u_final 110 um from their leaf buffer),
# and data nets over their limit a buffer halfway.
set eco_edit_rounds {5 7}
if {$round == 5} {
    set eco_clock_copies [list slew 0 {u_spine.u_east_book.* u_spine.u_west_book.*} 3]
    set eco_midpoint_buffer BUFx4f_ASAP7_75t_L
}

# The seventh round only puts back the four drivers that the fifth round
# of run 27 had moved onto their midpoint buffers' outputs, which the gate
# simulation of sign-off found. Built again, the fifth round leaves
# drivers alone and the seventh changes nothing.
