# ============================================================================
# route.tcl : top routing settings
# ============================================================================

# Signals route to M7, and M8 and M9 carry the supply only. The clock
# trunk keeps M5 to M7 with the clock rule; leaf nets reach their pins
# from the signal layers.
set signal_layers M2-M7
set trunk_layers  {M5 M6}

# The top's clock rule doubles spacing on M5 to M7, where the trunk runs,
# and keeps the default spacing below, where trunk nets only reach their
# pins. With the double spacing on every layer the detailed router read
# 25,991, 8,802, 7,826, 4,188, 3,529 and 3,208 markers after its first
# six passes, most of them on M2 to M4 in the curve store beside the
# corner, where the top's cells crowd the spine; with it on M5 to M7 only,
# 23,670, 5,514, 4,591, 810 and 0 after its fifteenth (run 31). The
# route stage finds this rule in the database and puts it on the trunk
# nets. The rule must stand before pin access, since the detailed router
# keeps the rule that it read there: narrowed only as the router started,
# it routed as with the full rule (run 31). With this rule, repair at
# global route runs far slower in the global router's incremental
# updates: the clean build's repair had not ended after 50 minutes, where
# it takes about 9 with the full rule (run 31).
set top_rule_layers {M5 M6 M7}
if {[$block findNonDefaultRule $clock_route_rule] ne "NULL"} {
    error "route: $clock_route_rule is already in the database"
}
set top_rule_source [$block findNonDefaultRule $clock_rule]
if {$top_rule_source eq "NULL"} {
    error "route: the clock tree stage left no rule $clock_rule"
}
set top_rule_widths   {}
set top_rule_spacings {}
foreach name $top_rule_layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set layer_rule [$top_rule_source getLayerRule $layer]
    if {$layer eq "NULL" || $layer_rule eq "NULL"} {
        error "route: $clock_rule has no rule on $name"
    }
    lappend top_rule_widths   $name [ord::dbu_to_microns [$layer getWidth]]
    lappend top_rule_spacings $name [ord::dbu_to_microns [$layer_rule getSpacing]]
}
create_ndr -name $clock_route_rule -width $top_rule_widths -spacing $top_rule_spacings

# Routing resources held back from global routing, per layer
set layer_adjustments {
    M2 0.30
    M3 0.25
    M4 0.25
    M5 0.25
    M6 0.25
    M7 0.25
}

# one site each side while legalizing, as at placement
set place_padding 1

# Timing repair at global route, margins in ps
set setup_margin 0
set hold_margin  8

# Hold margin of the ECO on the routed database, whose parasitics are
# extracted
set eco_hold_margin 5

# Slew and load margins of repair_design, in percent of the limits, as
# on the slice (run 15)
set slew_margin 15
set cap_margin  10

# no hold repair, as at the clock tree stage (run 16)
set hold_repair 0

# Setup repair took out 218 and then 158 of the buffers that repair_design
# had put in, and left 376 pins over the slew limit after the tree (run
# 18), so it keeps every buffer.
set setup_repair_options {-skip_buffer_removal}

# the slowest delay cells stay out of hold repair, as at the clock tree
set hold_barred_cells {HB3xp67* HB4xp67*}
