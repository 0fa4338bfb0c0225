# ============================================================================
# clock_layers.tcl : clock trunk wires on the trunk layers only
# ============================================================================

# openroad -exit checks/clock_layers.tcl, with CHECK_DB (routed database)
# and CHECK_REPORT (report file) in the environment.

set pin_access_um 1.0

set database $::env(CHECK_DB)
set report   $::env(CHECK_REPORT)

source build/tech/manifest.tcl
source $clock_rules

# The flow routes clock nets with the clock rule's spacing at single width
# (flow/common/route.tcl), since the kit allows only rectangles.
set clock_rule CLOCK_1W2S
suppress_message STA 1212

# the clock network needs the timing views
foreach library [concat $liberty(SS) $macro_liberty] {
    read_liberty $library
}
if {![file exists $database]} {
    puts "clock_layers: FAIL, $database is missing"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($pin_access_um * $units)}]

set bottom_level [[$tech findLayer $clock_trunk_bottom_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# A tree cell is a buffer, inverter or clock gate whose output is
# connected. Clocks are traced from the port clk without an SDC.
proc is_tree_cell {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        return 0
    }
    if {![$cell is_buffer] && ![$cell is_inverter] && ![string match ICG* [$cell name]]} {
        return 0
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    puts "clock_layers: FAIL, no clock port clk"
    exit 1
}

# A trunk net drives at least one tree cell. A leaf net drives only
# register and macro clock pins, and takes the default rule.
set trunk_nets {}
set leaf_nets  {}
set pending    [list [$clock_port getNet]]
set seen       {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set drives_tree 1
            # a clock gate passes the clock on its CLK pin only
            set cell_name [[$inst getMaster] getName]
            if {![string match ICG* $cell_name] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending {*}[output_nets $inst]
            }
        }
    }
    if {$drives_tree} {
        lappend trunk_nets $net
    } else {
        lappend leaf_nets $net
    }
}

if {[llength $trunk_nets] == 0} {
    puts "clock_layers: FAIL, no trunk net found below clk"
    exit 1
}

# ----------------------------------------------------------------------------
# Wires of each trunk net
# ----------------------------------------------------------------------------

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Pin access is a trunk shape below the bottom layer whose box lies within
# pin_access_um of a pin or port of the same net.
proc near_pin {shape boxes reach} {
    lassign $shape x0 y0 x1 y1
    foreach box $boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
            return 1
        }
    }
    return 0
}

set channel [open $report w]
puts $channel [format "%-14s %s" database $database]
puts $channel [format "%-14s %s and above" trunk_layers $clock_trunk_bottom_layer]
puts $channel [format "%-14s %.2f um of a pin of the net" pin_access $pin_access_um]
puts $channel [format "%-14s %d" trunk_nets [llength $trunk_nets]]
puts $channel [format "%-14s %d" leaf_nets [llength $leaf_nets]]
puts $channel ""

# trunk nets without the clock rule, leaf nets with any rule
set ruleless {}
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $clock_rule} {
        lappend ruleless [$net getName]
    }
}
set ruled_leaves {}
foreach net $leaf_nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled_leaves [$net getName]
    }
}
puts $channel [format "%-14s %d of %d trunk nets without %s" rule_missing [llength $ruleless] \
    [llength $trunk_nets] $clock_rule]
foreach name [lsort $ruleless] {
    puts $channel [format "%-14s %s" "" $name]
}
puts $channel [format "%-14s %d of %d leaf nets with a non-default rule" leaf_ruled [llength $ruled_leaves] \
    [llength $leaf_nets]]
foreach name [lsort $ruled_leaves] {
    puts $channel [format "%-14s %s" "" $name]
}

# The rule's spacing on each routing layer. On the trunk layers, from the
# trunk's bottom layer up to the highest layer that the rule names, it
# must be at least twice the layer's own; below, it is reported as it
# stands (0 takes the layer's own).
set narrow_layers {}
set rule_object [$block findNonDefaultRule $clock_rule]
if {$rule_object eq "NULL"} {
    lappend narrow_layers "no rule $clock_rule in the database"
} else {
    set top_ruled 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$rule_object getLayerRule $layer] ne "NULL"
            && [[$rule_object getLayerRule $layer] getSpacing] > 0} {
            set top_ruled [expr {max($top_ruled, [$layer getRoutingLevel])}]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_ruled} {
            continue
        }
        set layer_rule [$rule_object getLayerRule $layer]
        set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
        puts $channel [format "%-14s %s spacing %.3f um, the layer's own %.3f um" rule_layer [$layer getName] \
                           [expr {double($spacing) / $units}] [expr {double([$layer getSpacing]) / $units}]]
        if {[$layer getRoutingLevel] >= $bottom_level && $spacing < 2 * [$layer getSpacing]} {
            lappend narrow_layers [$layer getName]
        }
    }
    if {$top_ruled < $bottom_level} {
        lappend narrow_layers "no trunk layer in $clock_rule"
    }
}
puts $channel [format "%-14s %s" rule_narrow [expr {[llength $narrow_layers] ? $narrow_layers : "none"}]]
puts $channel ""

puts $channel [format "%-60s %8s %8s %8s %8s  %s" net wires vias access below layers_um]

set failed_nets 0
set unrouted    0
set checked     0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        puts $channel [format "%-60s unrouted" [$net getName]]
        continue
    }
    set boxes   [pin_boxes $net]
    set wires   0
    set vias    0
    set access  0
    set below   0
    set lengths {}
    set worst   ""

    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set shape    [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                incr vias
                set via [$box getTechVia]
                set level [[$via getBottomLayer] getRoutingLevel]
                set name  [$via getName]
            } else {
                incr wires
                set layer [$box getTechLayer]
                set level [$layer getRoutingLevel]
                set name  [$layer getName]
                set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($::units)}]
                dict set lengths $name [expr {[dict exists $lengths $name] ? [dict get $lengths $name] + $length : $length}]
            }
            if {$level < $bottom_level} {
                if {[near_pin $extent $boxes $reach]} {
                    incr access
                } else {
                    incr below
                    if {$worst eq ""} {
                        set worst [format "%s at (%.3f, %.3f)" $name \
                            [expr {[lindex $extent 0] / double($units)}] [expr {[lindex $extent 1] / double($units)}]]
                    }
                }
            }
        }
    }
    incr checked

    set layer_text {}
    foreach name [lsort [dict keys $lengths]] {
        lappend layer_text [format "%s %.1f" $name [dict get $lengths $name]]
    }
    puts $channel [format "%-60s %8d %8d %8d %8d  %s" [$net getName] $wires $vias $access $below [join $layer_text ", "]]
    if {$below > 0} {
        incr failed_nets
        puts $channel [format "%-60s first below: %s" "" $worst]
    }
}

puts $channel ""
set verdict [expr {$failed_nets == 0 && $unrouted == 0 && $checked > 0 && [llength $ruleless] == 0
                   && [llength $ruled_leaves] == 0 && [llength $narrow_layers] == 0 ? "PASS" : "FAIL"}]
puts $channel [format "%-14s %d of %d trunk nets with wires below %s, %d unrouted, %d trunk nets without %s, %d leaf nets with a rule, rule narrow on {%s}" \
    $verdict $failed_nets [llength $trunk_nets] $clock_trunk_bottom_layer $unrouted [llength $ruleless] $clock_rule \
    [llength $ruled_leaves] [join $narrow_layers {, }]]
close $channel

puts "clock_layers: $verdict, $failed_nets of [llength $trunk_nets] trunk nets below $clock_trunk_bottom_layer, $unrouted unrouted, [llength $ruleless] trunk nets without $clock_rule, [llength $ruled_leaves] leaf nets with a rule, rule narrow on {[join $narrow_layers {, }]} ($report)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
