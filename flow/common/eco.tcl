# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage_report.tcl
source flow/common/repair.tcl

set level      $::env(FLOW_LEVEL)
set build_dir  build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

set stage_start [clock seconds]

set ::clock_tree_built 1
read_db $build_dir/6_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Layers and margins as the route stage set them
set clock_rule_on_trunks 1
set slew_margin 0
set hold_repair 1
set hold_repair_options {}
set setup_repair_options {}
set cap_margin  0
set eco_hold_margin 0
source flow/$level/route.tcl
# The ECO's parasitics are extracted, so a level may repair with smaller
# margins here than at global route, in its own eco.tcl
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
if {![info exists eco_slew_margin]} {
    set eco_slew_margin $slew_margin
}
if {![info exists eco_cap_margin]} {
    set eco_cap_margin $cap_margin
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_input.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_eco_input.spef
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
    read_spef -corner $corner $build_dir/6_eco_input.spef
}
stage_report::figures eco_before $report_dir/6_eco_before.rpt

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

# With ECO_REPAIR=0 the stage only extracts and reports, and the routed
# database passes on as it is.
global_route -start_incremental
if {$::env(FLOW_ECO_REPAIR)} {
    repair::electrical -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$setup_repair_options
    set_dont_use $hold_barred_cells
    if {$hold_repair} {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
        # Hold buffers take over drivers' loads, as at the tree stage: 250
        # slew pins of the top became 415 without this (run 22)
        repair::electrical -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$setup_repair_options
    }
    detailed_placement
    check_placement -verbose
} else {
    puts "eco: repair left out (ECO_REPAIR=0)"
}

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# The router does not keep a routed database's wires through an ECO on
# this block. With no cell changed it still found 4,533 markers a third
# of the way through its first pass, and with 322 cells changed and the
# wires of 9,795 nets around them removed it found 400,559 there (run
# 17). Removing only the wires of the nets that the repair touched (40
# cells and 75 nets at the slice) went no better: the router took up
# every net again and counted 717,588 markers at 30% of its first pass
# (run 22). When the repair changes any cell, every signal net is
# therefore routed again, on the route stage's guides and on new ones for
# the nets that the repair changed.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        incr changed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        incr changed
    }
}
puts "eco: $changed cells and nets changed by the repair"

set eco_markers 0
set rerouted    0
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

if {$changed > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: wires of $rerouted nets removed"

    detailed_route \
        -output_drc            $report_dir/6_eco_drc.rpt \
        -drc_report_iter_step  10 \
        -verbose               1
    set channel [open $report_dir/6_eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr eco_markers
        }
    }
    close $channel
    check_antennas -report_file $report_dir/6_eco_antennas.rpt
    write_db $build_dir/6_eco.odb

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/6_eco.spef
    }
}
stage_report::figures eco $report_dir/6_eco.rpt \
    [list changed      $changed \
          nets_routed  $rerouted \
          drc_markers  $eco_markers \
          stage_s      [expr {[clock seconds] - $stage_start}]]
stage_report::paths $report_dir/6_eco

# Extraction rewrites every wire as one ordered path, and KLayout's DEF
# reader then joined three short M2 segments away and left opens in the
# GDS (run 19). The database is therefore written before extraction, or
# passed on as routed when nothing changed.
if {$changed == 0} {
    file copy -force $build_dir/6_route.odb $build_dir/6_eco.odb
}
