# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# CHECK_LEVEL=cpe_slice [CHECK_DB=file.odb] openroad -no_init -no_splash -exit tests/check_floorplan.tcl

set level    $::env(CHECK_LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/4_place.odb"}]

set failures 0

proc verdict {item ok detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        puts [format "FAIL  %-22s %s" $item $detail]
        incr ::failures
    }
}

proc finish {} {
    puts ""
    puts [expr {$::failures == 0 ? "check_floorplan: $::level passes" : "check_floorplan: $::level has $::failures failing items"}]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

if {![file exists $database]} {
    verdict database 0 "$database is missing"
    finish
}
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set um    [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [expr {$value / $::um}]
}

set die    [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core   [$block getCoreArea]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slice_utilization        53.0
set slice_aspect             1.3
set channel_limit            12.0
set spine_minimum            40.0
set chain_limit              700
set halo                     1.0
set placed_utilization_limit 65.0

# routing layers from the sign-off limits
set limits_file signoff/$level.limits.toml
if {![file exists $limits_file]} {
    verdict routing_limits 0 "$limits_file is missing"
    finish
}
set channel [open $limits_file]
set limits  [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer]} {
    verdict routing_limits 0 "no top_layer or top_supply_layer in $limits_file"
    finish
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set macros      {}
set cells       {}
set cell_area   0.0
set macro_area  0.0
set plain_flops {}
set scan_flops  {}
set clock_gates 0
set unplaced    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $name]} {
        lappend plain_flops [$inst getName]
    } elseif {[string match SDF* $name]} {
        lappend scan_flops $inst
    } elseif {[string match ICG* $name]} {
        incr clock_gates
    }
}

verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[string match *2_floorplan* $database]} {
    set low  [expr {$slice_utilization - 1.0}]
    set high [expr {$slice_utilization + 1.0}]
} else {
    set low  $slice_utilization
    set high $placed_utilization_limit
}
if {$level eq "cpe_slice"} {
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of the core, allowed %.0f to %.0f%%" $utilization $low $high]
} else {
    verdict utilization [expr {$utilization <= $placed_utilization_limit}] \
        [format "%.1f%% of the core, at most %.0f%%" $utilization $placed_utilization_limit]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell and no row within the halo of a macro
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0  [expr {[$box xMin] - $halo * $um + 1}]
    set y0  [expr {[$box yMin] - $halo * $um + 1}]
    set x1  [expr {[$box xMax] + $halo * $um - 1}]
    set y1  [expr {[$box yMax] + $halo * $um - 1}]
    foreach inst $cells {
        if {![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        set cell [$row getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$row getName]
        }
    }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or rows within $halo um of a macro [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set bad_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set limit  [expr {$supply ? $top_supply_layer : $top_layer}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_number $layer] > [layer_number $limit]} {
                lappend bad_layers "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {![$wire isVia] && [string match M* [$layer getName]] &&
                    [layer_number [$layer getName]] > [layer_number $top_supply_layer]} {
                    lappend bad_layers "[$net getName] strap on [$layer getName]"
                    break
                }
            }
        }
    }
}

# Routing layer settings in the flow's scripts: set_routing_layers with
# literal layers, and the layer variables that the route stage passes to
# it (signal_layers, a range, and trunk_layers, a list). The level must
# set its signal layers, or the check has nothing to judge.
set signal_settings 0
foreach script [glob -nocomplain flow/common/*.tcl flow/$level/*.tcl] {
    set channel [open $script]
    set text    [read $channel]
    close $channel
    set uppers {}
    foreach {match upper} [regexp -all -inline {set_routing_layers[^\n]*?-(?:signal|clock)\s+M\d-(M\d)} $text] {
        lappend uppers $upper
    }
    foreach {match upper} [regexp -all -inline -line {^\s*set\s+signal_layers\s+M\d-(M\d)\s*$} $text] {
        lappend uppers $upper
        incr signal_settings
    }
    foreach {match layers} [regexp -all -inline -line {^\s*set\s+trunk_layers\s+\{([^\}]*)\}} $text] {
        lappend uppers {*}$layers
    }
    foreach upper $uppers {
        if {[layer_number $upper] > [layer_number $top_layer]} {
            lappend bad_layers "$script routes to $upper"
        }
    }
}
if {$signal_settings == 0} {
    lappend bad_layers "no 'set signal_layers' in flow/$level"
}
verdict routing_layers [expr {[llength $bad_layers] == 0}] \
    "signals to $top_layer, supplies to $top_supply_layer [lrange $bad_layers 0 2]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

verdict scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"
verdict clock_gates [expr {$clock_gates > 0}] "$clock_gates clock gates"

# A chain counts as stitched once an SI pin is driven by anything but a tie
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set open_inputs 0
set stitched    0
foreach flop $scan_flops {
    foreach pin {SI SE} {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL"} {
            incr open_inputs
            continue
        }
        set driver [driver_of $net]
        if {$pin eq "SI" && ($driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
            incr stitched
        }
    }
}
verdict scan_inputs [expr {$open_inputs == 0}] "$open_inputs SI or SE pins unconnected"

# Chains are traced back from scan_out[i] through buffers, inverters and
# lockup latches, because a flop's output net also feeds its logic.
proc chain_length {end_net} {
    set length 0
    set net    $end_net
    set seen   {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                incr length
                set next [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A D}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return $length
}

if {$stitched == 0} {
    verdict scan_chains 1 "not stitched yet, every SI and SE tied"
} else {
    set longest 0
    set on_chains 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            set length [chain_length [$bterm getNet]]
            set longest [expr {max($longest, $length)}]
            incr on_chains $length
        }
    }
    verdict scan_chains [expr {$longest <= $chain_limit && $on_chains == [llength $scan_flops]}] \
        "longest $longest flops (limit $chain_limit), $on_chains of [llength $scan_flops] on chains"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Signal pins by the die edge they touch
proc pin_edges {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $edges
}

proc touches {box edge} {
    lassign $box x0 y0 x1 y1
    switch $edge {
        north { return [expr {abs($y1 - $::die_y1) < 0.001}] }
        south { return [expr {$y0 < 0.001}] }
        west  { return [expr {$x0 < 0.001}] }
        east  { return [expr {abs($x1 - $::die_x1) < 0.001}] }
    }
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

proc flow_setting {level name} {
    set channel [open flow/$level/floorplan.tcl]
    set text    [read $channel]
    close $channel
    if {[regexp -line "^set $name\\s+(\\S+)" $text -> value]} {
        return $value
    }
    return ""
}

if {$level eq "cpe_slice"} {

    # outline and settings
    set aspect [expr {$die_y1 / $die_x1}]
    verdict outline [expr {abs($aspect - $slice_aspect) <= 0.02}] \
        [format "%.2f x %.2f um, height over width %.3f" $die_x1 $die_y1 $aspect]
    set utilization_setting [flow_setting cpe_slice utilization]
    set aspect_setting      [flow_setting cpe_slice aspect_ratio]
    verdict settings [expr {$utilization_setting eq "0.53" && $aspect_setting eq "1.3"}] \
        "utilization $utilization_setting, aspect ratio $aspect_setting"

    # every signal pin on the north edge, supplies on M6
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach box [pin_edges $bterm] {
            if {![touches $box north]} {
                lappend misplaced [$bterm getName]
            }
        }
    }
    verdict pin_sides [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] pins off the north edge [lrange $misplaced 0 2]"

    set supply_pins {}
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            lappend supply_pins "$net has no pin"
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    lappend supply_pins "$net on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    verdict supply_pins [expr {[llength $supply_pins] == 0}] "VDD and VSS on M6 [lrange $supply_pins 0 2]"

    # macro orientation and order
    # Lane 0's book SRAMs are placed west and mirrored so that their pins
    # face east, and lane 1's are placed east unturned. The price banks lie
    # between them near the pin edge, with their pins toward the engine.
    set wrong {}
    set book_top 0.0
    set bank_bottom $die_y1
    foreach macro $macros {
        set box    [$macro getBBox]
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set west   [expr {$centre < $die_x1 / 2}]
        set orient [$macro getOrient]
        set master [[$macro getMaster] getName]
        if {$master eq "fakeram_256x64"} {
            set book_top [expr {max($book_top, [microns [$box yMax]])}]
            set lane [expr {[string match *lane0* [$macro getName]] ? 0 : 1}]
            set expected [expr {$lane == 0 ? "MY" : "R0"}]
            if {$orient ne $expected || $west != ($lane == 0)} {
                lappend wrong "[$macro getName] $orient"
            }
        } else {
            set bank_bottom [expr {min($bank_bottom, [microns [$box yMin]])}]
            set expected [expr {$west ? "MY" : "R0"}]
            if {$orient ne $expected} {
                lappend wrong "[$macro getName] $orient"
            }
        }
    }
    verdict macro_orientation [expr {[llength $wrong] == 0 && [llength $macros] == 12}] \
        "[llength $macros] macros [lrange $wrong 0 2]"
    verdict macro_order [expr {$bank_bottom >= $book_top}] \
        [format "price banks from %.1f um, book SRAMs up to %.1f um" $bank_bottom $book_top]
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$level eq "cpe_top"} {
    set side    $die_y1
    set half    [expr {$side / 2}]
    verdict outline [expr {abs($die_x1 - 2 * $side) < 0.01}] \
        [format "%.2f x %.2f um" $die_x1 $die_y1]

    # notch closed and empty
    set closed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[microns [$box xMin]] <= $side + 0.001 && [microns [$box yMin]] <= $half + 0.001 &&
            [microns [$box xMax]] >= $die_x1 - 0.001 && [microns [$box yMax]] >= $side - 0.001} {
            lappend closed [[$box getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {$layer ni $closed} {
            lappend open_layers $layer
        }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $side + 0.001 && [microns [$box yMin]] <= $half + 0.001 &&
            [microns [$box xMax]] >= $die_x1 - 0.001 && [microns [$box yMax]] >= $side - 0.001} {
            set blocked 1
        }
    }
    set inside {}
    foreach inst [concat $cells $macros] {
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $side && [microns [$box yMax]] > $half} {
            lappend inside [$inst getName]
        }
    }
    verdict notch [expr {[llength $open_layers] == 0 && $blocked && [llength $inside] == 0}] \
        "open layers {$open_layers}, placement blockage $blocked, [llength $inside] instances inside"

    # slice orientation
    # Slices below the spine are unturned and those above it are mirrored
    # (MX), so that every slice has its pins toward the spine.
    set wrong {}
    set rows {}
    set slice_height 0.0
    foreach macro $macros {
        set box [$macro getBBox]
        set y0  [microns [$box yMin]]
        set slice_height [microns [$box getDY]]
        set expected [expr {$y0 < $half ? "R0" : "MX"}]
        if {[$macro getOrient] ne $expected} {
            lappend wrong "[$macro getName] [$macro getOrient]"
        }
        dict lappend rows [format %.1f $y0] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
    verdict slice_orientation [expr {[llength $wrong] == 0 && [llength $macros] >= 6}] \
        "[llength $macros] slices [lrange $wrong 0 2]"
    verdict outline_height [expr {$side >= 2 * $slice_height + $spine_minimum}] \
        [format "side %.1f um, two slices and the spine %.1f um" $side [expr {2 * $slice_height + $spine_minimum}]]

    # plain channels in a row
    # The logic column between two slices is not a channel.
    set widest 0.0
    dict for {y spans} $rows {
        set spans [lsort -real -index 0 $spans]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
            if {!([lindex $spans [expr {$i - 1}] 1] < $side && [lindex $spans $i 0] > $side - 0.001)} {
                set widest [expr {max($widest, $gap)}]
            }
        }
    }
    verdict channels [expr {$widest <= $channel_limit}] [format "widest %.2f um" $widest]

    # port sides
    # The column lies between the lower slices beside the corner, and the
    # spine lies between the lower slices and the notch.
    set column_x0 0.0
    set column_x1 $die_x1
    set spine_y0  $half
    foreach macro $macros {
        set box [$macro getBBox]
        if {[microns [$box yMin]] >= $half} {
            continue
        }
        set spine_y0 [expr {min($spine_y0, [microns [$box yMax]])}]
        if {[microns [$box xMax]] <= $side} {
            set column_x0 [expr {max($column_x0, [microns [$box xMax]])}]
        } else {
            set column_x1 [expr {min($column_x1, [microns [$box xMin]])}]
        }
    }
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach box [pin_edges $bterm] {
            lassign $box x0 y0 x1 y1
            if {[string match quote_* $name]} {
                set ok [expr {[touches $box west] && $y0 >= $spine_y0 - 0.001 && $y1 <= $half + 0.001}]
            } elseif {[regexp {^(book_|apb_|clk$)} $name]} {
                set ok [expr {[touches $box south] && $x0 >= $column_x0 - 0.001 && $x1 <= $column_x1 + 0.001}]
            } elseif {[string match curve_* $name]} {
                set on_west  [expr {abs($x1 - $side) < 0.001 && $y0 >= $half - 0.001}]
                set on_south [expr {abs($y1 - $half) < 0.001 && $x0 >= $side - 0.001}]
                set ok [expr {$on_west || $on_south}]
            } else {
                set ok 1
            }
            if {!$ok} {
                lappend misplaced $name
            }
        }
    }
    verdict pin_sides [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] ports off their edge [lrange $misplaced 0 2]"
}

finish
