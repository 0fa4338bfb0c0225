# ============================================================================
# eco_extract.tcl : parasitics of a routed database for the ECO
# ============================================================================

source flow/common/setup.tcl

set level      $::env(FLOW_LEVEL)
set build_dir  build/$level
set round      $::env(FLOW_ECO_ROUND)

# Extraction rewrites every wire of the session's database as one ordered
# path, so it runs in a session of its own and the ECO reads its file.
set ::clock_tree_built 1
if {$round == 1} {
    read_db $build_dir/6_route.odb
} else {
    read_db $build_dir/6_eco_[expr {$round - 1}].odb
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_input_$round.spef
