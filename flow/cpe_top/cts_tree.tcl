# ============================================================================
# cts_tree.tcl : top clock tree balanced against the slices
# ============================================================================

source flow/cpe_top/cts_procs.tcl

# ----------------------------------------------------------------------------
# Slice insertion from its views
# ----------------------------------------------------------------------------

set slice_insertion {}
foreach corner {slow fast} {
    set library [dict get $slice_views $corner]
    dict set slice_insertion $corner min [slice_clock_tree_path $library min_clock_tree_path]
    dict set slice_insertion $corner max [slice_clock_tree_path $library max_clock_tree_path]
}
set slice_mean_slow [expr {([dict get $slice_insertion slow min] + [dict get $slice_insertion slow max]) / 2}]

# A placed slice has no tree, and its views then carry the delay of one
# unbuffered net to every register, which no top tree can balance.
if {[dict get $slice_insertion slow max] > 909} {
    error "cts: the slice's views give [dict get $slice_insertion slow max] ps of insertion, so the slice has no tree"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Global placement pulls a port's buffer toward its logic, up to 190 um
# from the pin, and repair_design leaves the net between buffer and port
# alone (quote_valid had 392 ps of slew). Each buffer goes back beside its
# pin, and the repair after the tree buffers the inner net instead.
set port_buffer_reach 10.0
set moved_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isFixed]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $port_buffer_reach * [$block getDbUnitsPerMicron]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved_buffers
    }
}
puts "cts: $moved_buffers port buffers back beside their pins"

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

# The trunk is built by hand: from the port up the logic column to the
# corner, then west and east along the middle of the spine to a tap at
# each slice's clk pin. The top's registers hang on a tree of the tree
# builder's below the corner.
set db        [ord::get_db]
set um        [$block getDbUnitsPerMicron]
set trunk     {}
set trunk_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set tap_buffer   [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_step   130.0

# Routing rule of trunk nets, as route.tcl makes it: the clock rule's
# spacing at each layer's own width
set wide_rule [$block findNonDefaultRule $clock_rule]
if {$wide_rule eq "NULL"} {
    error "cts: no rule $clock_rule in the block"
}
set trunk_rule_name   CLOCK_1W2S
set trunk_rule_widths   {}
set trunk_rule_spacings {}
foreach layer [[$db getTech] getLayers] {
    set layer_rule [$wide_rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        continue
    }
    lappend trunk_rule_widths   [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
    lappend trunk_rule_spacings [$layer getName] [ord::dbu_to_microns [$layer_rule getSpacing]]
}
if {[$block findNonDefaultRule $trunk_rule_name] eq "NULL"} {
    create_ndr -name $trunk_rule_name -width $trunk_rule_widths -spacing $trunk_rule_spacings
}
set rule [$block findNonDefaultRule $trunk_rule_name]

# ----------------------------------------------------------------------------
# Clock entry and column
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]

# Corner: the middle of the logic column, halfway up the spine, found
# from the lower slices on either side of the die's middle
set die       [$block getDieArea]
set middle_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y   [expr {([$die yMin] + [$die yMax]) / 2}]
set column_x0 [$die xMin]
set column_x1 [$die xMax]
set spine_y0  [$die yMin]
set slices    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpe_slice"} {
        continue
    }
    lappend slices $inst
    set box [$inst getBBox]
    if {[$box yMin] >= $notch_y} {
        continue
    }
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    if {[$box xMax] <= $middle_x} {
        set column_x0 [expr {max($column_x0, [$box xMax])}]
    } elseif {[$box xMin] < $column_x1} {
        set column_x1 [$box xMin]
    }
}
set corner_x [expr {($column_x0 + $column_x1) / 2}]
set corner_y [expr {($spine_y0 + $notch_y) / 2}]

set sinks_of_port {}
foreach iterm [$port_net getITerms] {
    lappend sinks_of_port $iterm
}

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set entry_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set entry_y  [expr {[$port_box yMax] + 2.0 * $um}]
set segments [expr {int(ceil(($corner_y - $entry_y) / ($trunk_step * $um)))}]

set corner_net $port_net
for {set index 0} {$index <= $segments} {incr index} {
    set name [expr {$index == 0 ? "clock_entry" : ($index == $segments ? "clock_corner" : "clock_column_$index")}]
    set x    [expr {$entry_x + ($corner_x - $entry_x) * double($index) / $segments}]
    set y    [expr {$entry_y + ($corner_y - $entry_y) * double($index) / $segments}]
    set corner_net [add_clock_buffer $name $trunk_buffer $x $y $corner_net]
}

# ----------------------------------------------------------------------------
# Spine to the slices
# ----------------------------------------------------------------------------

# Each branch stops at every clk pin's x and at least every trunk_step um
# between; the buffer at a pin's x feeds a tap beside the pin.
set slice_root [add_clock_buffer clock_slice_root $trunk_buffer [expr {$corner_x + 4 * $um}] $corner_y $corner_net]
set slice_taps {}
foreach side {west east} {
    set pins {}
    foreach inst $slices {
        set iterm [$inst findITerm clk]
        set box   [$iterm getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($side eq "west") == ($x < $corner_x)} {
            lappend pins [list [expr {abs($x - $corner_x)}] $x [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $inst]
        }
    }
    set net      $slice_root
    set reached  0.0
    set step_num 0
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin distance x y iterm inst
        set direction [expr {$side eq "west" ? -1 : 1}]
        if {$distance > $reached + 1} {
            set steps [expr {int(ceil(($distance - $reached) / ($trunk_step * $um)))}]
            for {set step 1} {$step <= $steps} {incr step} {
                incr step_num
                set along [expr {$reached + ($distance - $reached) * double($step) / $steps}]
                set net [add_clock_buffer clock_spine_${side}_$step_num $trunk_buffer \
                    [expr {$corner_x + $direction * $along}] $corner_y $net]
            }
            set reached $distance
        }
        set tap_y [expr {$y < $corner_y ? $y + 3.0 * $um : $y - 3.0 * $um}]
        set slice_name [string map {\\ {}} [$inst getName]]
        regexp {\[(\d+)\]} $slice_name -> index
        set tap_net [add_clock_buffer clock_slice_tap_$index $tap_buffer $x $tap_y $net]
        move_pin $iterm $tap_net
        dict set slice_taps $index [list [lindex $::trunk end] $iterm]
    }
}

# The top root feeds the register root and one root per group of port
# registers, so that the slices' balance delays all of them alike.
set top_net [add_clock_buffer clock_top_root $trunk_buffer [expr {$corner_x - 4 * $um}] $corner_y $corner_net]
set register_net [add_clock_buffer clock_register_root $trunk_buffer [expr {$corner_x - 8 * $um}] $corner_y $top_net]
foreach iterm $sinks_of_port {
    if {[$iterm getNet] eq $port_net && [[$iterm getInst] getName] ne "clock_entry"} {
        move_pin $iterm $register_net
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean latency of the top's registers, and the
# registers on port paths must stay near that mean. They hang on roots of
# their own, one per side of the die that their ports leave by, and each
# root is delayed to the mean below.
proc port_side {bterm} {
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set die  [$::block getDieArea]
    set edge [expr {2 * $::um}]
    if {[$box xMin] <= [$die xMin] + $edge} {
        return west
    }
    if {[$box yMin] <= [$die yMin] + $edge} {
        return south
    }
    if {[$box xMax] >= [$die xMax] - $edge} {
        return east
    }
    return notch
}

# the net above a register's clock pin, through one clock gate
proc clock_root_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] [list $iterm $pin]
}

# scan_en is held in functional operation; the clocks are no data
set port_groups {}
set grouped     {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk scan_en}} {
        continue
    }
    set side [port_side [sta::sta_to_db_port $port]]
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs timing]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs timing]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $grouped $inst_name] || ![dict exists $register_clock_pin $inst_name]} {
            continue
        }
        dict set grouped $inst_name $side
        dict lappend port_groups $side [dict get $register_clock_pin $inst_name]
    }
}

# A gated register takes its clock gate along. The pclk registers keep
# the pclk tree.
set port_roots      {}
set port_clock_pins {}
dict for {side registers} $port_groups {
    set movable {}
    foreach register $registers {
        if {[clock_root_net [lindex $register 0]] eq [$register_net getName]} {
            lappend movable $register
        }
    }
    if {[llength $movable] == 0} {
        continue
    }
    set group_net [add_clock_buffer clock_port_${side}_root $trunk_buffer \
        [expr {$corner_x - 12 * $um}] $corner_y $top_net]
    dict set port_roots $side [$block findInst clock_port_${side}_root]
    set gates 0
    foreach register $movable {
        lassign $register iterm clock_pin
        set net [$iterm getNet]
        if {$net eq $register_net} {
            move_pin $iterm $group_net
        } else {
            set gate_clock [[[$net getFirstOutput] getInst] findITerm CLK]
            if {[$gate_clock getNet] eq $register_net} {
                move_pin $gate_clock $group_net
                incr gates
            }
        }
        dict lappend port_clock_pins $side $clock_pin
    }
    puts [format "cts: %d clk registers on the %s side's port paths, %d clock gates with them" \
        [llength $movable] $side $gates]
}

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------

# From the register root alone, the tree builder's tree spans the whole
# spine, and at global route its nets came out longer than estimated: one
# net between two of its levels took 101 ps for 33 on a detour, and the
# registers at the spine's ends came 110 ps after the top's mean (run 22,
# on the database of run 21's rebuild of the top). Registers and clock
# gates over region_span um from the corner along the spine or the column
# therefore hang on a root of their own at the middle of their stretch,
# fed by a chain of trunk buffers from the top root, one chain for each
# arm, and the tree builder builds short trees below those roots. Each
# region root is then balanced like the port roots.
set region_span 200.0
set region_offset [expr {6.0 * $um}]
set region_sinks {}
foreach iterm [$register_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [$iterm getBBox]
    set dx  [expr {([$box xMin] + [$box xMax]) / 2 - $corner_x}]
    set dy  [expr {([$box yMin] + [$box yMax]) / 2 - $corner_y}]
    if {abs($dy) <= abs($dx)} {
        set arm      [expr {$dx < 0 ? "west" : "east"}]
        set distance [expr {abs($dx)}]
    } else {
        set arm      [expr {$dy < 0 ? "south" : "north"}]
        set distance [expr {abs($dy)}]
    }
    set index [expr {int($distance / ($region_span * $um))}]
    if {$index > 0} {
        dict lappend region_sinks $arm [list $index $distance $iterm]
    }
}

set region_roots {}
dict for {arm entries} $region_sinks {
    set sign [expr {$arm in {west south} ? -1 : 1}]
    set regions {}
    foreach entry $entries {
        lassign $entry index distance iterm
        dict lappend regions $index [list $distance $iterm]
    }
    set net     $top_net
    set reached 0.0
    set step_num 0
    foreach index [lsort -integer [dict keys $regions]] {
        set members [dict get $regions $index]
        set middle  [expr {[tcl::mathop::+ {*}[lsearch -all -inline -index 0 -subindices $members *]] / double([llength $members])}]
        if {$middle > $reached + 1} {
            set steps [expr {int(ceil(($middle - $reached) / ($trunk_step * $um)))}]
            for {set step 1} {$step <= $steps} {incr step} {
                set along [expr {$reached + ($middle - $reached) * double($step) / $steps}]
                if {$arm in {west east}} {
                    set at [list [expr {$corner_x + $sign * $along}] [expr {$corner_y - $region_offset}]]
                } else {
                    set at [list [expr {$corner_x - $region_offset}] [expr {$corner_y + $sign * $along}]]
                }
                set net [add_clock_buffer clock_region_${arm}_chain_[incr step_num] $trunk_buffer {*}$at $net]
            }
            set reached $middle
        }
        set region ${arm}_$index
        if {$arm in {west east}} {
            set at [list [expr {$corner_x + $sign * $middle}] [expr {$corner_y + $region_offset}]]
        } else {
            set at [list [expr {$corner_x + $region_offset}] [expr {$corner_y + $sign * $middle}]]
        }
        set region_net [add_clock_buffer clock_region_${region}_root $trunk_buffer {*}$at $net]
        dict set region_roots $region [$block findInst clock_region_${region}_root]
        foreach member $members {
            move_pin [lindex $member 1] $region_net
        }
        puts [format "cts: region %s, %d clock pins, root %.1f um from the corner" \
            $region [llength $members] [expr {$middle / double($um)}]]
    }
}

# Branches of each root before the tree: its own registers, and the
# registers behind each clock gate on it
set root_of_net [dict create [$register_net getName] register]
dict for {region root} $region_roots {
    dict set root_of_net [[[$root findITerm Y] getNet] getName] $region
}
dict for {side root} $port_roots {
    dict set root_of_net [[[$root findITerm Y] getNet] getName] $side
}
set direct_pins {}
set gate_pins   {}
set gate_root   {}
dict for {inst_name register} $register_clock_pin {
    lassign $register iterm clock_pin
    set net [$iterm getNet]
    if {[dict exists $root_of_net [$net getName]]} {
        dict lappend direct_pins [dict get $root_of_net [$net getName]] $clock_pin
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate     [$driver getInst]
    set gate_net [[$gate findITerm CLK] getNet]
    if {[dict exists $root_of_net [$gate_net getName]]} {
        dict set gate_root [$gate getName] [dict get $root_of_net [$gate_net getName]]
        dict lappend gate_pins [$gate getName] $clock_pin
    }
}

global_connect
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}
puts [format "cts: %d trunk buffers, corner at (%.1f, %.1f) um" [llength $trunk] \
    [expr {$corner_x / double($um)}] [expr {$corner_y / double($um)}]]

# ----------------------------------------------------------------------------
# Tree below the register and port roots
# ----------------------------------------------------------------------------

set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# The builder stops at clock gates, so every gated net is a root of its
# own, and the gated branches are delayed to their root's below.
set tree_roots [list [$register_net getName] [[[$block findBTerm pclk] getNet] getName]]
dict for {side root} $port_roots {
    lappend tree_roots [[[$root findITerm Y] getNet] getName]
}
dict for {region root} $region_roots {
    lappend tree_roots [[[$root findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_roots [$gated getName]
        }
    }
}

# The builder leaves long wires to a few far sinks unbuffered (763 ps of
# slew at three quote port registers) unless it repairs its nets. The
# names carry escaped brackets, which a Tcl list would escape again.
clock_tree_synthesis \
    -clk_nets                [join $tree_roots " "] \
    -root_buf                [lindex $clock_buffers 0] \
    -buf_list                [lrange $clock_buffers 1 end] \
    -sink_clustering_enable \
    -apply_ndr               none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------------

# The tree is balanced on the wires that route.tcl will route: trunk
# nets with the routing rule, leaf nets with the default rule. The common
# stage puts the wide rule on every clock net after this script, and
# route.tcl takes it off again.
# Delay chains and private branches added below end on register pins, so
# the rule is laid again before each estimate.
proc rule_trunks {} {
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set trunk_nets [repair::trunk_nets $::block]
    foreach net $trunk_nets {
        $net setNonDefaultRule $::rule
    }
    return [llength $trunk_nets]
}

puts "cts: $trunk_rule_name on [rule_trunks] trunk nets, leaf nets without a rule"

# ----------------------------------------------------------------------------
# Balance against the slices' insertion
# ----------------------------------------------------------------------------

# Each slice's registers should see the edge when the top's do on
# average, at the slow corner: tap arrival plus the slice's mean tree
# equals the top's mean. One short buffer stage is the unit, measured
# across the taps. A late slice delays the top's tree; an early one
# gets stages ahead of its tap.
proc slice_offsets {} {
    global slice_taps slice_insertion
    sta::worst_slack_cmd max
    set inner    [expr {([dict get $slice_insertion slow min] + [dict get $slice_insertion slow max]) / 2}]
    set top_mean [top_register_mean slow]
    set offsets  {}
    set stage    0.0
    dict for {index tap} $slice_taps {
        lassign $tap tap_inst iterm
        set pin_name [get_full_name [get_pins -of_objects [get_cells [$tap_inst getName]] -filter "direction == input"]]
        set tap_in   [mean_arrival [get_pins $pin_name] slow]
        set at_pin   [mean_arrival [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/clk] slow]
        set stage    [expr {$stage + ($at_pin - $tap_in) / [dict size $slice_taps]}]
        dict set offsets $index [expr {$at_pin + $inner - $top_mean}]
    }
    return [list $offsets $stage $top_mean]
}

# ----------------------------------------------------------------------------
# Gated branches and port registers to the mean
# ----------------------------------------------------------------------------

# A stage's delay at both corners, from the chains added so far
set stage_slow 16.0
set stage_fast 10.0
set chains     {}

proc settle {} {
    global_connect
    detailed_placement
    foreach inst $::trunk {
        $inst setPlacementStatus FIRM
    }
    rule_trunks
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Each clock gate's registers are delayed to the mean of its root's own
# registers, or to the latest gate of a root that has none: two passes,
# the second with the stage delay that the first measured.
set gate_index 0
dict for {gate root} $gate_root {
    dict set gate_number $gate [incr gate_index]
}
for {set pass 1} {$pass <= 2} {incr pass} {
    settle
    measure_stages
    set gate_means {}
    dict for {gate pins} $gate_pins {
        dict set gate_means $gate [branch_means $pins]
    }
    set delayed 0
    dict for {gate root} $gate_root {
        if {[dict exists $direct_pins $root]} {
            lassign [branch_means [dict get $direct_pins $root]] target_slow target_fast
        } else {
            set target_slow -Inf
            set target_fast -Inf
            dict for {other other_root} $gate_root {
                if {$other_root eq $root} {
                    lassign [dict get $gate_means $other] other_slow other_fast
                    set target_slow [expr {max($target_slow, $other_slow)}]
                    set target_fast [expr {max($target_fast, $other_fast)}]
                }
            }
        }
        lassign [dict get $gate_means $gate] mean_slow mean_fast
        set stages [best_stages [expr {$target_slow - $mean_slow}] [expr {$target_fast - $mean_fast}]]
        if {$stages > 0} {
            set name clock_gate_delay_[dict get $gate_number $gate]_$pass
            add_delay $name $stages [$block findInst $gate] CLK
            lappend chains [list ${name}_1/A $gate/CLK $stages]
            incr delayed $stages
        }
    }
    puts [format "cts: pass %d, %d delay stages ahead of clock gates, stage %.1f ps slow and %.1f ps fast" \
        $pass $delayed $stage_slow $stage_fast]
}

# Every root is delayed to the latest one: the register root by the mean
# of the registers on no port path, each port root by its group's mean.
set root_pins $direct_pins
dict for {gate root} $gate_root {
    dict lappend root_pins $root {*}[dict get $gate_pins $gate]
}

proc root_instance {root} {
    if {[dict exists $::region_roots $root]} {
        return [[dict get $::region_roots $root] getName]
    }
    return [expr {$root eq "register" ? "clock_register_root" : "clock_port_${root}_root"}]
}

for {set pass 1} {$pass <= 3} {incr pass} {
    settle
    measure_stages
    set mean_slow [top_register_mean slow]
    set mean_fast [top_register_mean fast]
    set root_offsets {}
    dict for {root pins} $root_pins {
        lassign [branch_means $pins] root_slow root_fast
        dict set root_offsets $root [list [expr {$root_slow - $mean_slow}] [expr {$root_fast - $mean_fast}]]
    }
    set latest_slow [tcl::mathfunc::max {*}[lsearch -all -inline -index 0 -subindices [dict values $root_offsets] *]]
    set latest_fast [tcl::mathfunc::max {*}[lsearch -all -inline -index 1 -subindices [dict values $root_offsets] *]]
    set delayed 0
    dict for {root offset} $root_offsets {
        lassign $offset offset_slow offset_fast
        set stages [best_stages [expr {$latest_slow - $offset_slow}] [expr {$latest_fast - $offset_fast}]]
        puts [format "cts: pass %d, %s registers %+.1f ps slow and %+.1f ps fast from the mean, %d stages" \
            $pass $root $offset_slow $offset_fast $stages]
        if {$stages > 0} {
            set name clock_${root}_delay_$pass
            add_delay $name $stages [$block findInst [root_instance $root]]
            lappend chains [list ${name}_1/A [root_instance $root]/A $stages]
            incr delayed $stages
        }
    }
    if {$delayed == 0} {
        break
    }
}
settle

# ----------------------------------------------------------------------------
# Port registers one by one
# ----------------------------------------------------------------------------

# A port register far from the rest of its group, such as a scan chain's
# last flop, stays off the mean after the roots are balanced. A late one
# gets a branch of its own from the top root, buffered along the spine
# and then the column to it, which makes it early. An early one gets
# stages between its leaf net and its clock pin. A gated register keeps
# its gate's branch. Moving a late register
# one level up the tree instead loaded the upper nets, and the whole
# group came late.
set trim_limit 15.0
set trim_count 0
set branched   {}
set gated_pins {}
dict for {gate pins} $gate_pins {
    foreach pin $pins {
        dict set gated_pins [get_full_name $pin] 1
    }
}

proc pin_offsets {pin mean_slow mean_fast} {
    return [list [expr {[mean_arrival $pin slow] - $mean_slow}] [expr {[mean_arrival $pin fast] - $mean_fast}]]
}

# buffers every trunk_step um from the corner, along the spine's height
# first, to the register's clock pin
proc private_branch {name iterm} {
    global corner_x corner_y trunk_step um top_net tap_buffer
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set run_x [expr {abs($x - $corner_x)}]
    set run_y [expr {abs($y - $corner_y)}]
    set steps [expr {max(1, int(ceil(($run_x + $run_y) / ($trunk_step * $um))))}]
    set net   $top_net
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {($run_x + $run_y) * double($step) / $steps}]
        if {$along <= $run_x} {
            set at_x [expr {$corner_x + ($x > $corner_x ? $along : -$along)}]
            set at_y $corner_y
        } else {
            set at_x $x
            set at_y [expr {$corner_y + ($y > $corner_y ? 1 : -1) * ($along - $run_x)}]
        }
        set net [add_clock_buffer ${name}_$step $tap_buffer $at_x $at_y $net]
    }
    move_pin $iterm $net
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set mean_slow [top_register_mean slow]
    set mean_fast [top_register_mean fast]
    set early_count 0
    set late_count  0
    dict for {side pins} $port_clock_pins {
        foreach pin $pins {
            lassign [pin_offsets $pin $mean_slow $mean_fast] offset_slow offset_fast
            if {max(abs($offset_slow), abs($offset_fast)) <= $trim_limit} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set name  clock_trim_[incr trim_count]
            if {$offset_slow < 0} {
                set stages [best_stages [expr {-$offset_slow}] [expr {-$offset_fast}]]
                if {$stages > 0} {
                    add_delay $name $stages [$iterm getInst] [[$iterm getMTerm] getName]
                    incr early_count
                }
            } elseif {![dict exists $branched [get_full_name $pin]] && ![dict exists $gated_pins [get_full_name $pin]]} {
                private_branch $name $iterm
                dict set branched [get_full_name $pin] 1
                incr late_count
            }
        }
    }
    puts [format "cts: pass %d, %d early port registers delayed, %d late ones on branches of their own" \
        $pass $early_count $late_count]
    settle
    if {$early_count + $late_count == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Slices to the mean
# ----------------------------------------------------------------------------

# Three passes: the first takes the tap's stage as the unit, the later
# ones the stage that the top's delay buffers gave.
set top_stages 0
for {set pass 1} {$pass <= 3} {incr pass} {
    rule_trunks
    estimate_parasitics -placement
    lassign [slice_offsets] offsets tap_stage top_mean
    if {$pass == 1} {
        set stage_delay $tap_stage
    } elseif {$top_stages > 0} {
        set first [mean_arrival [get_pins clock_top_delay_1_1/A] slow]
        set last  [mean_arrival [get_pins clock_top_root/A] slow]
        set stage_delay [expr {($last - $first) / $top_stages}]
    }
    foreach index [lsort -integer [dict keys $offsets]] {
        puts [format "cts: pass %d, slice %s %+.1f ps from the top's mean of %.1f ps" \
            $pass $index [dict get $offsets $index] $top_mean]
    }

    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    set added  [expr {$latest > 0 ? int(round($latest / $stage_delay)) : 0}]
    if {$added > 0} {
        add_delay clock_top_delay_$pass $added [$block findInst clock_top_root]
        set top_stages [expr {$top_stages + $added}]
    }
    set slice_stages {}
    dict for {index offset} $offsets {
        set stages [expr {int(round(($added * $stage_delay - $offset) / $stage_delay))}]
        dict set slice_stages $index $stages
        if {$stages > 0} {
            add_delay clock_slice_delay_${index}_$pass $stages [lindex [dict get $slice_taps $index] 0]
        }
    }
    puts [format "cts: pass %d, stage %.1f ps, top tree %d stages later, slices %s" \
        $pass $stage_delay $added $slice_stages]

    global_connect
    detailed_placement
    foreach inst $trunk {
        $inst setPlacementStatus FIRM
    }
}
rule_trunks
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------

# Per corner: the spread and mean of the top's registers, the registers
# on port paths by side against that mean, and each slice's clk pin with
# the span of its registers behind it (pin arrival plus its own tree from
# the views). Clock gates are no registers here.
proc report_clock_tree_figures {file} {
    global slice_insertion port_clock_pins
    sta::worst_slack_cmd max

    set channel [open $file w]
    foreach scene {slow fast} {
        set inner_min [dict get $slice_insertion $scene min]
        set inner_max [dict get $slice_insertion $scene max]
        set top_mean  [top_register_mean $scene]
        set slices    {}
        set named     {}
        set pclk_list {}
        foreach pin [all_registers -clock_pins] {
            set ref_name [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $ref_name]} {
                continue
            }
            set early [clock_arrival $pin $scene min]
            set late  [clock_arrival $pin $scene max]
            if {$early eq ""} {
                set early [clock_arrival $pin $scene min pclk]
                set late  [clock_arrival $pin $scene max pclk]
                if {$early ne ""} {
                    lappend pclk_list [expr {($early + $late) / 2}]
                }
            } elseif {$ref_name eq "cpe_slice"} {
                lappend slices [list [get_full_name $pin] $early $late]
            } else {
                lappend named [list [get_full_name $pin] [expr {($early + $late) / 2}]]
            }
        }
        if {[llength $named] == 0} {
            error "cts: no clk register has an arrival at the $scene corner"
        }
        set named [lsort -real -index 1 $named]
        set means [lsearch -all -inline -index 1 -subindices $named *]

        # mean latency of each sink, midway between early and late with the derates
        puts $channel [format "%s corner, rising edge, ps" $scene]
        puts $channel [format "  %-44s %8s %8s %8s %8s" sinks earliest latest mean "to mean"]
        puts $channel [format "  %-44s %8.1f %8.1f %8.1f" "clk registers ([llength $means])" \
            [lindex $means 0] [lindex $means end] $top_mean]
        puts $channel [format "    earliest %s %.1f" {*}[lindex $named 0]]
        puts $channel [format "    latest   %s %.1f" {*}[lindex $named end]]
        dict for {side pins} $port_clock_pins {
            set group {}
            foreach pin $pins {
                lappend group [mean_arrival $pin $scene]
            }
            set low  [tcl::mathfunc::min {*}$group]
            set high [tcl::mathfunc::max {*}$group]
            set far  [expr {max($high - $top_mean, $top_mean - $low)}]
            puts $channel [format "  %-44s %8.1f %8.1f %8.1f %8.1f" "port registers, $side side ([llength $group])" \
                $low $high [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] $far]
        }
        if {[llength $pclk_list] > 0} {
            set pclk_list [lsort -real $pclk_list]
            puts $channel [format "  %-44s %8.1f %8.1f %8.1f" "pclk registers ([llength $pclk_list])" \
                [lindex $pclk_list 0] [lindex $pclk_list end] [mean_clock_arrival pclk $scene]]
        }
        foreach slice $slices {
            lassign $slice name early late
            set inside_min  [expr {$early + $inner_min}]
            set inside_max  [expr {$late + $inner_max}]
            set inside_mean [expr {($inside_min + $inside_max) / 2}]
            puts $channel [format "  %-44s %8.1f %8.1f" $name $early $late]
            puts $channel [format "  %-44s %8.1f %8.1f %8.1f %+8.1f" "  its registers" \
                $inside_min $inside_max $inside_mean [expr {$inside_mean - $top_mean}]]
        }
        puts $channel [format "  %-44s %.1f to %.1f" "slice tree from the views" $inner_min $inner_max]
        puts $channel ""
    }
    close $channel
    puts [read [open $file]]
}

report_clock_tree_figures $report_dir/5_cts_clock.rpt
report_check_types -max_slew -violators > $report_dir/5_cts_tree_slew.rpt
