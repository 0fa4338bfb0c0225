# ============================================================================
# placed_views.tcl : netlist and estimated SPEF of a placed level
# ============================================================================

# FLOW_LEVEL=cpe_slice openroad -no_init -no_splash -exit checks/placed_views.tcl

source flow/common/setup.tcl

set build_dir build/$::env(FLOW_LEVEL)

read_db $build_dir/4_place.odb

# The wire estimate is the flow's own, the kit's RC at placement.
# flat_timing.tcl reads these files with FLAT_STAGE=4_place.
write_verilog $build_dir/4_place.v
estimate_parasitics -placement -spef_file $build_dir/4_place.spef

# one file a corner, named as the final stage's
foreach corner {slow fast} {
    file rename -force $build_dir/4_place_$corner.spef $build_dir/4_place.$corner.spef
}
