# ============================================================================
# eco_round_11.tcl : top ECO, eleventh round
# ============================================================================

# Signal wires kept off M2 to M5 in the strip between the die's bottom
# edge and the slices of the bottom row, 1.26 um below each slice's
# obstructions. Two pclk scan hops cross slice 2 there on one M2 track,
# 138 um at 4.4 kohm and 19 fF (net12659), and read up to 193.9 ps at SS
# after the tenth round even from a BUFx12f, since no row under the slice
# takes a buffer; on M6 the same run has about a quarter of the
# resistance. Their drivers become BUFx16f, which also reroutes them.
set eco_edit       1
set eco_keep_wires 1
set eco_stronger_driver BUFx16f_ASAP7_75t_L
set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
foreach slice [$block getInsts] {
    set box [$slice getBBox]
    if {[[$slice getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
        set micron [$block getDbUnitsPerMicron]
        # inside the slice's obstructions along x (0.54 um from its edges),
        # clear of the ports between the slices: the first trial, out to
        # the slice's edges, left three spacing markers between
        # apb_pwdata[10] and the blockage at slice 3's edge
        lappend eco_route_blockages {M2 M3 M4 M5} \
            [list [expr {[$box xMin] / double($micron) + 0.54}] 0.0 \
                  [expr {[$box xMax] / double($micron) - 0.54}] [expr {$core_bottom + 0.5}]]
    }
}
