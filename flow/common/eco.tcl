# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage_report.tcl
source flow/common/repair.tcl
source flow/common/eco_repair.tcl

set level      $::env(FLOW_LEVEL)
set build_dir  build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

set stage_start [clock seconds]

# Each round starts from the last one's database, the first from the
# route, and writes its own; make copies the last round's to 6_eco.odb
set round  $::env(FLOW_ECO_ROUND)
set input  [expr {$round == 1 ? "6_route" : "6_eco_[expr {$round - 1}]"}]
set output 6_eco_$round

set ::clock_tree_built 1
read_db $build_dir/$input.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Layers and margins as the route stage set them
set clock_route_rule CLOCK_1W2S
set slew_margin 0
set hold_repair 1
set hold_repair_options {}
set setup_repair_options {}
set cap_margin  0
set eco_hold_margin 0
set eco_split_clock_nets 0
# the SDC's clock path limit
set eco_split_slew_limit 60
set eco_shift_hold 0
# The round's kind, which its own settings file sets
set eco_flavour    0
set eco_keep_wires 0
set eco_grid       0
set eco_edit       0
set eco_clock_copies {}
set eco_midpoint_buffer {}
set eco_clock_midpoints 0
set eco_clock_delays {}
set eco_stronger_driver {}
set eco_route_blockages {}
set eco_setup_role 0
set eco_hold_uncertainty {}
set eco_hold_role 0
set eco_clock_rule_off 0
set eco_data_delays {}
set detail_route_passes {}
source flow/$level/route.tcl
# The ECO's parasitics are extracted, so a level may repair with smaller
# margins here than at global route, in its own eco.tcl
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
# and each round has a settings file of its own, flow/LEVEL/eco_round_N.tcl,
# which make hashes into that round's stamp alone, so that a round added
# or changed leaves the earlier rounds' results standing
set round_settings flow/$level/eco_round_$round.tcl
if {[file exists $round_settings]} {
    source $round_settings
} elseif {$::env(FLOW_ECO_REPAIR)} {
    error "eco: $round_settings is missing"
}
if {![info exists eco_slew_margin]} {
    set eco_slew_margin $slew_margin
}
if {![info exists eco_cap_margin]} {
    set eco_cap_margin $cap_margin
}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The repair has no estimates for the nets that it changes and falls back
# to wire load models (EST-0027): estimates made ahead of the extracted
# parasitics stop it (EST-0104). The next round or the final extraction
# measures those nets.
set input_spef $build_dir/6_eco_input_$round.spef
foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
}

# The SDC was read with the database, before any parasitics, so its port
# budgets counted from the register nearest the mean of wireless clock
# arrivals. Read again on the extracted parasitics, they count from the
# register that sign-off takes. Run 22's first ECO of the top, without
# this, mended hold misses of the book_data ports that the wrong reference
# made, and broke their setup by 204 ps. The SDC's output loads come
# after the parasitics then, so these are read once more.
finish_setup
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
}
stage_report::figures eco_before $report_dir/6_eco_before_$round.rpt

# A level whose routed clock wires break the clock rule's spacing, as the
# router reads them, takes the rule off every clock net here, in the
# database too, so that the router keeps those wires as they are. Read
# with the rule on every clock net, run 21's routed slice showed the
# router 6,003 markers by 30% of a pass; with it on the leaf nets alone,
# 1,022; with it on none, none after the whole pass (run 26).
if {$eco_clock_rule_off} {
    set bare_clock_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr bare_clock_nets
        }
    }
    puts "eco: $bare_clock_nets clock nets without the clock rule"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# A grid round changes only supply wiring, by the level's eco_grid.tcl,
# and repairs nothing. The next round extracts and repairs with the new
# grid in place.
set grid_round $eco_grid
if {$grid_round} {
    source flow/$level/eco_grid.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins and each cell's place before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set pins_before  {}
set cells_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# With ECO_REPAIR=0 the stage only reports, and the routed database
# passes on as it is. A flavour round stays outside the global router's
# incremental mode, whose end removes the wires of every net that a
# changed cell touches: the first flavour round of run 25 left 633 nets
# without a wire that way.
set flavour_round [expr {$::env(FLOW_ECO_REPAIR) && $eco_flavour}]
set edit_round    [expr {$::env(FLOW_ECO_REPAIR) && $eco_edit}]
set repair_round  [expr {$::env(FLOW_ECO_REPAIR) && !$grid_round && !$edit_round}]

# Only new and changed cells move, so that the rest of the layout stays
# as the route stage placed and timed it. One site each side, as at the
# route stage, so that new cells leave their neighbours' pins reachable.
# Without it, and with only the touched nets' wires removed, the top's
# router stopped on the scan enable of
# u_curve_store.gen_knot[6].working_value[23]_reg, a pin without an
# access point (DRT-1231, run 24).
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
            && [dict get $::cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::place_padding -right $::place_padding
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
# Routing blockages that the round's settings list, as layer names and a
# box in um, are made before the global router reads the block, and
# removed once the round is routed, so that the database carries none
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set round_blockages {}
foreach {layers box} $eco_route_blockages {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco: no layer $layer_name"
        }
        lappend round_blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    puts "eco: routing blockage on $layers over $box um"
}
if {!$flavour_round && !$grid_round} {
    global_route -start_incremental
}
set swapped {}
set split   {}
if {$flavour_round} {
    # A round of flavour swaps only: the cells keep their footprints and
    # pins, so nothing moves and no wire is routed again. Setup misses at
    # the slow corner first, then hold misses at the fast corner, then
    # drivers over their slew limit.
    set_dont_use {HB*xp67_ASAP7*}
    set for_setup [eco_repair::swap_along_paths setup $eco_hold_margin]
    set for_hold  [eco_repair::swap_along_paths hold $setup_margin]
    set for_slew  [eco_repair::faster_flavours $eco_hold_margin 1]
    foreach {label list} [list setup $for_setup hold $for_hold slew $for_slew] {
        puts "eco: [expr {[llength $list] / 3}] cells swapped for $label"
        foreach {name from to} $list {
            puts "eco:   $name $from -> $to"
        }
    }
    set swapped [concat $for_setup $for_hold $for_slew]
} elseif {$repair_round} {
    # Delay cells serve hold repair only. Taken as repeaters, HB1xp67
    # chains left the top's worst slew at 345 ps (run 22).
    set_dont_use {HB*xp67_ASAP7*}
    set swapped [eco_repair::faster_flavours $eco_hold_margin]
    puts "eco: [expr {[llength $swapped] / 3}] drivers swapped to a faster flavour"
    foreach {name from to} $swapped {
        puts "eco:   $name $from -> $to"
    }
    # In a round with eco_setup_role set, setup repair reads the slow
    # corner's derates alone, as sign-off times setup at SS; hold repair
    # keeps both corners' (eco_repair::role_derates).
    set sdc_file constraints/$level.func.sdc
    proc setup_repair {} {
        if {$::eco_setup_role} {
            eco_repair::role_derates $::sdc_file slow
        }
        repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp {*}$::setup_repair_options
        if {$::eco_setup_role} {
            eco_repair::role_derates $::sdc_file {slow fast}
        }
    }
    repair::electrical -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    setup_repair
    if {$hold_repair} {
        unset_dont_use {HB*xp67_ASAP7*}
        set_dont_use $hold_barred_cells
        # Register clock pins that the round's settings give a larger
        # hold uncertainty for this repair alone (pin patterns, then the
        # uncertainty in ps, in place of the SDC's)
        # In a round with eco_hold_role set, hold repair reads the fast
        # corner's derates alone, as sign-off times hold at FF: under both
        # corners' it read the capture clock at FF 1.113 late for 1.05,
        # and left hold misses that its setup margin then barred (run 27,
        # round 6: 66 endpoints left, sign-off's worst +3.4 ps).
        if {$eco_hold_role} {
            eco_repair::role_derates $sdc_file fast
        }
        set held_pins {}
        foreach {patterns uncertainty} $eco_hold_uncertainty {
            set pins [get_pins $patterns]
            set_clock_uncertainty -hold $uncertainty $pins
            lappend held_pins {*}$pins
            puts "eco: hold uncertainty $uncertainty ps at [llength $pins] clock pins ($patterns)"
        }
        repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
        if {$eco_shift_hold} {
            # Shift paths: the functional SDC holds scan_en, and at the
            # top the clk chains' scan_in, by case analysis, so the flow
            # had repaired no hold from a scan input. Set free, they are
            # timed as in shift mode, where sign-off found 8 hold misses
            # at SS from scan_in[79] (run 23). Setup stays as the
            # functional SDC sets it, since this repair is for hold only.
            set held [get_ports -quiet {scan_en scan_in[*]}]
            unset_case_analysis $held
            repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
            set_case_analysis 0 $held
        }
        if {[llength $held_pins] > 0} {
            unset_clock_uncertainty -hold $held_pins
        }
        if {$eco_hold_role} {
            eco_repair::role_derates $sdc_file {slow fast}
        }
        set_dont_use {HB*xp67_ASAP7*}
        # Hold buffers take over drivers' loads, as at the tree stage: 250
        # slew pins of the top became 415 without this (run 22)
        repair::electrical -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        setup_repair
    }

    # The split comes after the repairs, which stop on the nets that it
    # makes outside the parasitics estimator (EST-0104).
    if {$eco_split_clock_nets} {
        set split [eco_repair::split_clock_nets $eco_split_slew_limit]
        puts "eco: [expr {[llength $split] / 2}] clock nets split"
        foreach {name moved} $split {
            puts "eco:   $name, $moved sinks moved to the copy"
        }
    }

    legalize_changed
} elseif {$edit_round} {
    # Edits in place of the repair, which the next round times on
    # extracted parasitics: leaf buffer copies for chosen registers, and
    # buffers halfway along data nets over their slew limit
    foreach {patterns levels} $eco_clock_copies {
        set pins [expr {$patterns eq "slew" ? [eco_repair::clock_pins_over 60]
                        : [eco_repair::matching_clock_pins $patterns]}]
        set copies [eco_repair::clock_copies $pins $levels]
        puts "eco: [expr {[llength $copies] / 3}] leaf copies for [llength $pins] clock pins ($patterns), $levels levels up"
        foreach {leaf source count} $copies {
            puts "eco:   $count sinks of $leaf to a copy fed from $source"
        }
    }
    foreach {patterns master} $eco_clock_delays {
        set stages [eco_repair::clock_delay_stages [eco_repair::matching_clock_pins $patterns] $master]
        puts "eco: [expr {[llength $stages] / 2}] clock delay stages of $master ($patterns)"
        foreach {name count} $stages {
            puts "eco:   $count sinks of $name"
        }
    }
    foreach {patterns master} $eco_data_delays {
        set delays [eco_repair::data_delay_cells [get_pins $patterns] $master]
        puts "eco: [expr {[llength $delays] / 2}] delay cells of $master ($patterns)"
        foreach {pin net} $delays {
            puts "eco:   $pin, from $net"
        }
    }
    set restored [eco_repair::restore_midpoint_drivers]
    puts "eco: [expr {[llength $restored] / 2}] drivers moved back to their midpoint buffer's input"
    foreach {name net} $restored {
        puts "eco:   $name onto $net"
    }
    if {$eco_clock_midpoints} {
        set clock_midpoints [eco_repair::clock_midpoint_buffers]
        puts "eco: [expr {[llength $clock_midpoints] / 2}] clock nets buffered halfway"
        foreach {name count} $clock_midpoints {
            puts "eco:   $name, $count sinks"
        }
    }
    if {$eco_stronger_driver ne ""} {
        set stronger [eco_repair::stronger_drivers $eco_stronger_driver 60]
        puts "eco: [expr {[llength $stronger] / 3}] drivers of data nets over the slew limit made stronger"
        foreach {name from to} $stronger {
            puts "eco:   $name $from -> $to"
        }
    }
    if {$eco_midpoint_buffer ne ""} {
        set midpoints [eco_repair::midpoint_buffers $eco_midpoint_buffer 60]
        puts "eco: [expr {[llength $midpoints] / 2}] data nets buffered halfway"
        foreach {name count} $midpoints {
            puts "eco:   $name, $count sinks"
        }
    }
    legalize_changed
} elseif {$grid_round} {
    puts "eco: grid round, no repair"
} else {
    puts "eco: repair left out (ECO_REPAIR=0)"
}

# A net with loads and no driver, or two, stops the round: the gate
# simulation is the only other check that sees it
set faults [eco_repair::driver_faults]
if {[llength $faults] > 0} {
    error "eco: [expr {[llength $faults] / 2}] nets without exactly one driver: [lrange $faults 0 19]"
}

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Every signal net is routed again, on the route stage's guides and on
# new ones for the changed nets, unless the repair only swapped cells for
# another flavour of the same cell, which keeps its footprint and pins, or
# the round keeps wires (below). Keeping the touched nets' wires out only,
# run 24's slice ECO stayed at 14,595, 14,221 and 14,187 markers after its
# first three passes, mostly metal spacing on M2 to M5: its clock nets
# carried the clock rule, whose spacing their routed wires break as the
# router reads them (run 26).
proc flavour_stem {state} {
    set master [lindex $state 3]
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
    return [lreplace $state 3 3 $stem]
}

set changed 0
set reshaped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set reshaped_cell 0
    if {![dict exists $cells_before $name]} {
        incr changed
        set reshaped_cell 1
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        incr changed
        if {[flavour_stem [dict get $cells_before $name]] ne [flavour_stem [cell_state $inst]]} {
            set reshaped_cell 1
        }
    }
    if {$reshaped_cell} {
        incr reshaped
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        incr changed
        incr reshaped
    }
}
puts "eco: $changed cells and nets changed by the repair, $reshaped of them beyond a flavour swap"

set eco_markers 0
set rerouted    0
if {!$flavour_round && !$grid_round} {
    global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion_$round.rpt

    # trunk nets that the repair made take the rule, and trunk guides go up
    set route_rule [$block findNonDefaultRule $clock_route_rule]
    set trunks [repair::trunk_nets $block]
    foreach net $trunks {
        if {!$eco_clock_rule_off && [$net getNonDefaultRule] eq "NULL"} {
            $net setNonDefaultRule $route_rule
        }
    }
    set lifted [repair::lift_trunk_guides $block $trunks $trunk_layers]
    puts "eco: $lifted guides of [llength $trunks] trunk nets moved up to $trunk_layers"
}

# A round that keeps wires removes only those of the changed nets: nets
# whose pins changed, nets on a new, resized or moved cell, and nets on a
# pin that a gcell line crosses (below). The global router's end of
# incremental mode has already removed the wires of the nets that it
# routed again. The detailed router then works incrementally
# (its first passes take up only unrouted nets, since the others carry
# their routing), where a database without wires has every net routed
# afresh. On the top's routed ECO database, the router kept every wire
# and took its 20 markers to 14 in four passes of about 5 minutes (a
# probe, run 26).
set keep_wires $eco_keep_wires
if {$reshaped > 0} {
    # the repaired database, before its wires are removed
    write_db $build_dir/6_eco_repaired_$round.odb
    set touched {}
    if {$keep_wires} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    dict set touched [$net getName] 1
                }
            }
        }
        foreach net [$block getNets] {
            set name [$net getName]
            if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
                dict set touched $name 1
            }
        }

        # The router reads a kept wire as joined to a pin wherever one of
        # its vias or wire ends lies on the pin's shapes, and stops when
        # none of the pin's access points lies in the same routing tile
        # (DRT-1231 on scan enables, runs 24, 30 and 32). A pin with shapes
        # on the signal layers, such as the M2 strip across an SDF flop,
        # can be joined away from its access points, and tile edges lie on
        # gcell lines, so the nets of such pins across a gcell line are
        # routed again too.
        set gcell_grid [$block getGCellGrid]
        if {$gcell_grid eq "NULL"} {
            error "eco: no gcell grid after global routing"
        }
        set grid_x [$gcell_grid getGridX]
        set grid_y [$gcell_grid getGridY]
        set bottom_level [$block getMinRoutingLayer]

        proc across_lines {lines low high} {
            set index [lsearch -integer -sorted -bisect $lines $high]
            return [expr {$index >= 0 && [lindex $lines $index] >= $low}]
        }
        proc across_grid {box} {
            return [expr {[across_lines $::grid_x [$box xMin] [$box xMax]]
                          || [across_lines $::grid_y [$box yMin] [$box yMax]]}]
        }
        proc signal_layer_terms {master} {
            set names {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getRoutingLevel] >= $::bottom_level} {
                            lappend names [$mterm getName]
                        }
                    }
                }
            }
            return [lsort -unique $names]
        }

        set master_terms {}
        set split_pins   0
        set split_nets   {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set master_name [$master getName]
            if {![dict exists $master_terms $master_name]} {
                dict set master_terms $master_name [signal_layer_terms $master]
            }
            foreach term_name [dict get $master_terms $master_name] {
                set iterm [$inst findITerm $term_name]
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || ![across_grid [$iterm getBBox]]} {
                    continue
                }
                incr split_pins
                if {![dict exists $touched [$net getName]]} {
                    dict set split_nets [$net getName] 1
                }
            }
        }
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![across_grid [$bterm getBBox]]} {
                continue
            }
            incr split_pins
            if {![dict exists $touched [$net getName]]} {
                dict set split_nets [$net getName] 1
            }
        }
        puts "eco: $split_pins pins on the signal layers across a gcell line, [dict size $split_nets] more nets routed again"
        set touched [dict merge $touched $split_nets]
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
        } elseif {!$keep_wires || [dict exists $touched [$net getName]]} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: wires of $rerouted nets removed, $unrouted nets without a wire before (removed by the global router or new)"
    incr rerouted $unrouted

    # passes as the route stage, unless the level's eco.tcl sets its own
    set passes [expr {[info exists eco_route_passes] ? $eco_route_passes : $detail_route_passes}]
    set end_iteration {}
    if {$passes ne ""} {
        set end_iteration [list -droute_end_iter $passes]
    }
    detailed_route \
        -output_drc            $report_dir/6_eco_drc_$round.rpt \
        -drc_report_iter_step  10 \
        -verbose               1 \
        {*}$end_iteration
    set channel [open $report_dir/6_eco_drc_$round.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr eco_markers
        }
    }
    close $channel
    check_antennas -report_file $report_dir/6_eco_antennas_$round.rpt
}

foreach blockage $round_blockages {
    odb::dbObstruction_destroy $blockage
}

# Extraction rewrites every wire as one ordered path, and KLayout's DEF
# reader then joined three short M2 segments away and left opens in the
# GDS (run 19). The database is therefore written before extraction.
write_db $build_dir/$output.odb

if {$changed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$output.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$output.spef
    }
}
stage_report::figures eco $report_dir/6_eco_$round.rpt \
    [list changed      $changed \
          swapped      [expr {[llength $swapped] / 3}] \
          clocks_split [expr {[llength $split] / 2}] \
          nets_routed  $rerouted \
          drc_markers  $eco_markers \
          stage_s      [expr {[clock seconds] - $stage_start}]]
stage_report::paths $report_dir/6_eco_$round
