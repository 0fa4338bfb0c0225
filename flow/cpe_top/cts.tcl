# ============================================================================
# cts.tcl : top clock tree settings
# ============================================================================

# The top builds its own tree: a trunk by hand from the port to the
# slices, and the tree builder below the corner for the top's registers.
set level_tree flow/cpe_top/cts_tree.tcl

# tree cells of the common stage, unused by the top's own tree
set root_buffer   BUFx24
set tree_buffers  {BUFx8 BUFx12f BUFx16f}
set cluster_size      10
set cluster_diameter  15
set buffer_distance   0

# margins in ps
set setup_margin 0
set hold_margin  10

# Hold repair on the top did not finish a first pass in 30 minutes with
# 2,275 endpoints after the scan re-order (run 16), most of them D pins
# between clock branches that the tree leaves over 100 ps apart. The top
# is built without it until its tree is balanced, and its hold misses
# stay listed.
set hold_repair 0

# Setup repair took out 218 and then 158 of the buffers that repair_design
# had put in, and left 376 pins over the slew limit after the tree (run
# 18), so it keeps every buffer.
set setup_repair_options {-skip_buffer_removal}

# as in the slice, the slowest delay cells stay out of hold repair
set hold_barred_cells {HB3xp67* HB4xp67*}

# one site each side while legalizing, as at placement
set place_padding 1

set clock_port_name clk

# The chains are stitched before the tree, which then splits neighbours
# between the roots and the gated nets, so they are ordered again by branch.
set scan_reorder 1

# The quote port's cells, held beside their pins through placement
# (flow/cpe_top/place.tcl), move freely again from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_quote_merge.u_port.*" [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
