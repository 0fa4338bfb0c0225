# ============================================================================
# pdn_upper.tcl : top M8 and M9 straps and their bumps
# ============================================================================

# Sourced into the grid that upper_grid names, by the pdn stage and by the
# ECO round that rebuilds these two layers on the routed top.

set bump_pitch 50.0
set pad_size   16.0

# Each slice draws 94.89 mW at its own sign-off. With one 1.6 um strap of
# each net every 12.5 um, the slices' nodes dropped 3.40% on VDD and 3.55%
# on VSS (run 26), most of it laterally in M8 and M9 between bumps. The
# deck allows 2.0 um at most on either layer, so the straps are 1.9 um
# wide at 6.0 um, which left 1.56% and 1.21% on run 26's layout.
#              grid               layer     width        spacing        pitch          offset
add_pdn_stripe -grid $upper_grid -layer M8 -width 1.900 -spacing 1.100 -pitch 6.000 -offset 2.000
add_pdn_stripe -grid $upper_grid -layer M9 -width 1.900 -spacing 1.100 -pitch 6.000 -offset 2.000

add_pdn_connect -grid $upper_grid -layers {M7 M8}
add_pdn_connect -grid $upper_grid -layers {M8 M9} -cut_pitch 0.114
