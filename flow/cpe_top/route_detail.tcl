# ============================================================================
# route_detail.tcl : the top's clock rule for the detailed router
# ============================================================================

# The detailed router keeps the clock rule's double spacing on M5 to M7,
# where the trunk runs, and the layers' own spacing below them, where
# trunk nets only reach their pins. The global route and its repair took
# double spacing on every layer, so that each trunk net holds two tracks
# wherever it runs.
#
# With double spacing on every layer the detailed router read 25,991,
# 8,802, 7,826, 4,188, 3,529 and 3,208 markers after its first six passes,
# most of them on M2 to M4 in the curve store beside the corner, where the
# top's cells crowd the spine; with it on M5 to M7 only, 23,670, 5,514,
# 4,591, 810 and 0 after its fifteenth (run 31). Narrowed in the same
# session as the global route, the rule was not read by the router, which
# keeps the rule that it read at pin access (run 31). With the narrow rule
# from the start, repair at global route ran far slower in the global
# router's incremental updates: over 50 minutes, where it takes about 9
# with the full rule (run 31).
#
# The rule is narrowed in the database, so that the ECO and the checks
# read it as the router held it.
set top_rule_bottom M5
set top_rule [$block findNonDefaultRule $clock_route_rule]
if {$top_rule eq "NULL"} {
    error "route_detail: the route stage left no rule $clock_route_rule"
}
set bottom_level [[$tech findLayer $top_rule_bottom] getRoutingLevel]
set narrowed {}
foreach layer [$tech getLayers] {
    set layer_rule [$top_rule getLayerRule $layer]
    set level_of_layer [$layer getRoutingLevel]
    if {$layer_rule eq "NULL" || $level_of_layer < 1 || $level_of_layer >= $bottom_level} {
        continue
    }
    if {[$layer_rule getSpacing] > [$layer getSpacing]} {
        $layer_rule setSpacing [$layer getSpacing]
        lappend narrowed [$layer getName]
    }
}
puts "route_detail: $clock_route_rule keeps the layers' own spacing on {$narrowed}"
