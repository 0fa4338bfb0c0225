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
set eco_keep_wires_rounds {3 5 6 7 8 9 10 11 12}

# The fourth round rebuilds M8 and M9 (flow/cpe_top/eco_grid.tcl): with
# the signed-off slices' own power, run 26's top dropped 3.55% against
# 1.75%.
set eco_grid_rounds {4}

# The fifth round edits without repair, and the sixth repairs on its
# extracted parasitics. Leaves whose far registers miss the clock slew
# limit get a copy beside them (run 26: 137.1 ps at the three registers
# of u_spine.gen_slot[5].u_final 110 um from their leaf buffer), and data
# nets over their limit a buffer halfway. The branch book registers that
# run 27 clocked earlier through copies three levels up are now one per
# slice beside it.
set eco_edit_rounds {5 7 8 10 11 12}
if {$round == 5} {
    set eco_clock_copies [list slew 0]
    set eco_midpoint_buffer BUFx4f_ASAP7_75t_L
}

# The seventh round only puts back the four drivers that the fifth round
# of run 27 had moved onto their midpoint buffers' outputs, which the gate
# simulation of sign-off found. Built again, the fifth round leaves
# drivers alone and the seventh changes nothing.

# The eighth round edits for slew. Run 27's sign-off read 28 pins over
# the limit at SS: repair_design had buffered long nets by its Steiner
# estimate (BUFx2 driving 140 um along the bottom row, 231.7 ps at
# wire12510/A), and eleven clock buffers' inputs on long tree nets read
# up to 114.6 ps. Data nets over the limit get a buffer halfway, and clock
# nets a copy of their driver halfway to their far buffers.
if {$round in {8 10}} {
    set eco_clock_midpoints 1
    set eco_midpoint_buffer BUFx4f_ASAP7_75t_L
}

# The ninth round repairs on the eighth's extracted parasitics, with
# setup read at the slow corner's derates alone (eco_setup_role_rounds):
# under both corners' derates the flow read run 27's routed top at
# -36.8 ps where sign-off read -2.8 ps, and its setup repair stopped on
# paths that sign-off passes. Every repair round reads them so.
set eco_setup_role_rounds {1 3 6 9}

# Its hold repair reads the fast corner's derates alone, as sign-off
# times hold at FF (eco_hold_role_rounds). The quote port's registers get
# 12 ps more hold uncertainty than the SDC's 8 ps in that repair: flat
# timing measures the port budgets from the mean clock arrival over every
# register of the flat design, 9.1 ps earlier at FF than the top's own
# registers' mean (10.4 ps in shift mode), and failed hold from
# quote_ready into u_quote_merge.u_port.out_valid_reg by 5.7 ps (7.1 ps
# in shift mode) and into its ready_reg by 1.1 ps (2.4 ps), where the
# top's sign-off passed them by 3.4 ps and more (run 27). Every repair
# round repairs hold so.
set eco_hold_role_rounds {1 3 6 9}
if {$round == 9} {
    set eco_hold_uncertainty [list {u_quote_merge.u_port.out_valid_reg/CLK u_quote_merge.u_port.ready_reg/CLK u_quote_merge.u_port.skid_valid_reg/CLK} 20]
}

# The tenth round edits as the eighth, for pins that the ninth round's
# repair leaves over the slew limit once routed (its new buffers are timed
# on wire load models while it repairs, EST-0027). Buffers weaker than a
# BUFx12f that drive a data net over the limit become BUFx12f first: the
# nets that cross a slice run on M7 over it with no row beneath for a
# midpoint buffer (run 28, eighth round: net12507 across slice 2). And
# u_book_stage.received, captured at 603 ps at SS against the book ports'
# reference of 752 ps and 7.8 ps short of setup from book_data[10] after
# the eighth round, is clocked one BUFx4f stage later; the paths that it
# launches had 317 ps and more to spare.
if {$round == 10} {
    set eco_stronger_driver BUFx12f_ASAP7_75t_L
    set eco_clock_delays [list {u_book_stage.received*_reg} BUFx4f_ASAP7_75t_L]
}

# The eleventh round keeps signal wires off M2 to M5 in the strip between
# the die's bottom edge and the slices of the bottom row, 1.26 um below
# each slice's obstructions. Two pclk scan hops cross slice 2 there on
# one M2 track, 138 um at 4.4 kohm and 19 fF (net12659), and read up to
# 193.9 ps at SS after the tenth round even from a BUFx12f, since no row
# under the slice takes a buffer; on M6 the same run has about a quarter
# of the resistance. Their drivers become BUFx16f, which also reroutes
# them.
if {$round == 11} {
    set eco_stronger_driver BUFx16f_ASAP7_75t_L
    set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
    foreach slice [$block getInsts] {
        set box [$slice getBBox]
        if {[[$slice getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
            set micron [$block getDbUnitsPerMicron]
            # inside the slice's obstructions along x (0.54 um from its
            # edges), clear of the ports between the slices: the first
            # trial, out to the slice's edges, left three spacing markers
            # between apb_pwdata[10] and the blockage at slice 3's edge
            lappend eco_route_blockages {M2 M3 M4 M5} \
                [list [expr {[$box xMin] / double($micron) + 0.54}] 0.0 \
                      [expr {[$box xMax] / double($micron) - 0.54}] [expr {$core_bottom + 0.5}]]
        }
    }
}

# The twelfth round puts a delay cell at the quote port's out_valid
# register input. Flat timing counts quote_ready's hold budget from the
# mean clock arrival over the flat design, 72 ps ahead of that register's
# clock at FF, and failed hold in shift mode by 1.3 ps there after the
# eleventh round (the top's sign-off passes it by 5.9 ps). The register's
# setup at SS has 55.3 ps to spare. Its neighbour ready_reg is left
# alone, with 33.7 ps of setup at SS.
if {$round == 12} {
    set eco_data_delays [list {u_quote_merge.u_port.out_valid_reg/D} HB1xp67_ASAP7_75t_R]
}
