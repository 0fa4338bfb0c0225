# ============================================================================
# clock_trunk_low.tcl : routed level with one clock trunk wire on M3
# ============================================================================

# CASE_DB=DB CASE_OUT=OUT openroad -exit tests/cases/clock_trunk_low.tcl
# checks/clock_layers.tcl must reject both faults.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# first trunk net below clk
set port_net [[$block findBTerm clk] getNet]
set trunk    ""
foreach iterm [$port_net getITerms] {
    foreach term [[$iterm getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set trunk [$term getNet]
        }
    }
}
if {$trunk eq "" || [$trunk getWire] eq "NULL"} {
    error "clock_trunk_low: no routed trunk net below clk"
}

# 10 um M3 wire in the middle of the box, far from the net's pins
set box    [[[lindex [$trunk getITerms] 0] getInst] getBBox]
set x      [expr {([$box xMin] + [$box xMax]) / 2}]
set y      [expr {([$box yMin] + [$box yMax]) / 2}]
set length [expr {10 * [$block getDbUnitsPerMicron]}]

set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $length}]
$encoder end

puts "clock_trunk_low: M3 wire added to [$trunk getName] at ($x, $y)"
puts "clock_trunk_low_net [$trunk getName]"

# rule on the first scan flop's clock net
set rules [$block getNonDefaultRules]
if {[llength $rules] == 0} {
    error "clock_trunk_low: no non-default rule in the block"
}
set leaf ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
    }
}
if {$leaf eq "" || $leaf eq "NULL"} {
    error "clock_trunk_low: no scan flop with a clock net"
}
$leaf setNonDefaultRule [lindex $rules 0]
puts "clock_trunk_low: rule [[lindex $rules 0] getName] put on leaf net [$leaf getName]"
puts "clock_trunk_low_leaf [$leaf getName]"

# the clock rule's spacing on M5 down to the layer's own
set clock_route_rule [$block findNonDefaultRule CLOCK_1W2S]
if {$clock_route_rule eq "NULL"} {
    error "clock_trunk_low: no rule CLOCK_1W2S in the block"
}
set m5 [$tech findLayer M5]
set m5_rule [$clock_route_rule getLayerRule $m5]
if {$m5_rule eq "NULL"} {
    error "clock_trunk_low: CLOCK_1W2S has no rule on M5"
}
$m5_rule setSpacing [$m5 getSpacing]
puts "clock_trunk_low: CLOCK_1W2S spacing on M5 set to the layer's own"
write_db $::env(CASE_OUT)
