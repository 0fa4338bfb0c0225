# ============================================================================
# pdn.tcl : top grid from M1 to M9 and bump sources
# ============================================================================

# M8 and M9 cover the whole L and are fed at bumps; M7 joins them to the
# slices' M6 pins and to the top's own M5 and M6 straps. The drop budget
# at the top is 1.75% of the supply.

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

#              grid      layer     width        spacing        pitch               offset
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700          -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.700          -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.400          -offset 1.000

# The kit's default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

set upper_grid top
source flow/cpe_top/pdn_upper.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# M7 straps over each slice cross all of its M6 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cpe_slice -halo {0 0 0 0}

add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.400 -offset 1.000

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
