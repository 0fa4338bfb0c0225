# ============================================================================
# route.tcl : global and detailed routing stage for every level
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage_report.tcl
source flow/common/repair.tcl

set level      $::env(FLOW_LEVEL)
set build_dir  build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

set stage_start [clock seconds]

# The tree stands, so the SDC's port budgets count from its mean arrival
set ::clock_tree_built 1
read_db $build_dir/5_cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Level settings: layers, adjustments, margins
set slew_margin 0
set hold_repair 1
set hold_repair_options {}
set setup_repair_options {}
set cap_margin  0
set clock_route_rule     CLOCK_1W2S
set detail_route_passes   {}
source flow/$level/route.tcl

# ----------------------------------------------------------------------------
# Clock net rule for routing
# ----------------------------------------------------------------------------

# The kit allows only rectangles on every routing layer, so a clock wire
# of double width breaks that rule wherever it joins a pin or a via of
# single width. On the slice 8,081 such markers stayed on M2 through two
# passes of detailed routing (run 11). Trunk nets are routed with the
# clock rule's double spacing at each layer's own width.
set tech [[ord::get_db] getTech]
set wide_rule [$block findNonDefaultRule $clock_rule]
if {$wide_rule eq "NULL"} {
    error "route: the clock tree stage left no rule $clock_rule"
}
set route_rule_widths   {}
set route_rule_spacings {}
foreach layer [$tech getLayers] {
    set layer_rule [$wide_rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        continue
    }
    lappend route_rule_widths   [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
    lappend route_rule_spacings [$layer getName] [ord::dbu_to_microns [$layer_rule getSpacing]]
}
if {[$block findNonDefaultRule $clock_route_rule] eq "NULL"} {
    create_ndr -name $clock_route_rule -width $route_rule_widths -spacing $route_rule_spacings
}
set route_rule [$block findNonDefaultRule $clock_route_rule]

# Leaf nets keep the default rule. The rule goes on before pin access,
# where the detailed router reads the design: set after it, the router
# routed without it and a later session read its wires as breaking the
# rule's spacing (6,003 markers by 30% of a pass on the slice, run 26).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set trunks [repair::trunk_nets $block]
foreach net $trunks {
    $net setNonDefaultRule $route_rule
}
puts "route: [llength $trunks] trunk nets with $clock_route_rule"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The global router takes every clock net on the signal layers, and the
# trunk nets' guides are lifted to the trunk layers before detailed
# routing (below). Held to the trunk layers with the rule, the slice's
# global route stopped with GRT-0229 (vertical edge usage 2,711 against
# 2,600, run 10) and the top's overflowed by 284 tracks at the delay
# chains beside the corner (run 18).
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router stops on overflow that its last iterations leave (GRT-0116).
# The congested result is then written out for study.
proc checked_route {step args} {
    if {[catch {global_route {*}$args} message]} {
        write_db $::build_dir/6_global_route_congested.odb
        error "route: global route $step failed: $message"
    }
}

pin_access
checked_route first \
    -congestion_iterations  100 \
    -congestion_report_file $report_dir/6_congestion.rpt \
    -verbose
set overflow 0

estimate_parasitics -global_routing
stage_report::figures global_route $report_dir/6_global_route.rpt

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_padding -right $place_padding

global_route -start_incremental
repair::electrical -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}$setup_repair_options
set_dont_use $hold_barred_cells
if {$hold_repair} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}
detailed_placement
checked_route "after repair" -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt

set_placement_padding -global -left 0 -right 0
check_placement -verbose

# trunk guides on the trunk layers
set trunks [repair::trunk_nets $block]
set lifted [repair::lift_trunk_guides $block $trunks $trunk_layers]
puts "route: $lifted guides of [llength $trunks] trunk nets moved up to $trunk_layers"

# ASAP7 states no antenna rules, so this finds nothing there
repair_antennas -iterations 5 -ratio_margin 20

estimate_parasitics -global_routing
set global_done [clock seconds]
stage_report::figures global_repair $report_dir/6_global_repair.rpt \
    [list global_s [expr {$global_done - $stage_start}] \
          overflow $overflow]

write_db $build_dir/6_global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Here, or in a session of its own where the level has a file
# flow/LEVEL/route_detail.tcl (route_detail.tcl)
if {$::env(FLOW_ROUTE_APART)} {
    puts "route: detailed routing in a session of its own"
} else {
    source flow/common/route_detail.tcl
}
