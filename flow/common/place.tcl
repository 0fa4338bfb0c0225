# ============================================================================
# place.tcl : placement stage for every level
# ============================================================================

source flow/common/setup.tcl

set level      $::env(FLOW_LEVEL)
set build_dir  build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

set stage_start [clock seconds]

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]

# Level settings: placement density, padding and the supply estimate
source flow/$level/place.tcl

# The delay cells stay for hold repair after the tree
set_dont_use {HB*}

# Buffers take the flavour of most flops
set flavour_counts {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavour_counts $flavour
    }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavour_counts] 0]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Repair leaves alone a net that case analysis holds constant, such as
# scan_en on every clock gate's test enable, so such ports are freed until
# the design is repaired.
set held_ports {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend held_ports [get_full_name $port] $value
        unset_case_analysis $port
    }
}

# Synthesis buffers go, so that timing-driven placement and repair size
# the nets afresh. No clock tree exists yet.
remove_buffers

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$flavour

if {$repair_fanout > 0} {
    set_max_fanout $repair_fanout [current_design]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Clocks stay ideal until the tree is built
global_placement \
    -density   $place_density \
    -pad_left  $place_padding \
    -pad_right $place_padding \
    {*}$place_arguments

set global_done [clock seconds]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched by location now that the flops have spread, so that the repair
# below buffers the chains and the scan enable tree
source flow/common/scan_stitch.tcl

# Partial blockages steer global placement only. The legalizer takes every
# blockage as hard, so they are removed once the cells have spread.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

dict for {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
set_placement_padding -global -left 0 -right 0

# Legalization stretches a few nets past the slew limit, so a second
# pass repairs them where they stand.
estimate_parasitics -placement
repair_design
detailed_placement -incremental
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Supply drop estimate
# ----------------------------------------------------------------------------

# Every net toggles once in ten cycles here; the sign-off figure comes from
# the workload's activity. Macros draw their specified power.
set_power_activity -global -activity 0.1
set supply_voltage 0.63
set planned_macro_power 0.0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_power $master_name]} {
        set power [dict get $macro_power $master_name]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set planned_macro_power [expr {$planned_macro_power + $power}]
    }
}

# power as the drop analysis sees it, with the specified macro figures
set design_power [sta::design_power [sta::find_scene slow]]
set power_mw [expr {1000 * ([lindex $design_power 3] - [lindex $design_power 19] + $planned_macro_power)}]

# The analysis draws a block's whole current at one node, which makes the
# worst drop beside a hardened slice a local artefact. The drop at the
# standard cells is kept apart.
set block_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set block_names [$inst getName] 1
    }
}

set supply_drop {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow {*}[dict get $supply_sources $net] \
        -voltage_file $report_dir/4_place_$net.voltage.csv
    set worst       0.0
    set worst_cells 0.0
    set channel [open $report_dir/4_place_$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields  [split $line ,]
        set voltage [lindex $fields end]
        set drop    [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
        set worst   [expr {max($worst, $drop)}]
        if {![dict exists $block_names [lindex $fields 0]]} {
            set worst_cells [expr {max($worst_cells, $drop)}]
        }
    }
    close $channel
    dict set supply_drop $net       [expr {100.0 * $worst / $supply_voltage}]
    dict set supply_drop $net.cells [expr {100.0 * $worst_cells / $supply_voltage}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_file $report_dir/4_place.rpt
set report [open $report_file w]

proc report_line {name value} {
    puts $::report [format "%-26s %s" $name $value]
}

set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / [$block getDbUnitsPerMicron] ** 2}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / [$block getDbUnitsPerMicron] ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
        incr cells
    }
}

report_line level            $level
report_line cells            $cells
report_line cell_area_um2    [format %.1f $cell_area]
report_line macro_area_um2   [format %.1f $macro_area]
report_line utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_line global_place_s   [expr {$global_done - $stage_start}]
report_line stage_s          [expr {[clock seconds] - $stage_start}]
report_line wns_slow_ps      [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
report_line tns_slow_ps      [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
report_line power_mw         [format %.1f $power_mw]
report_line ir_vdd_pct       [format %.2f [dict get $supply_drop VDD]]
report_line ir_vss_pct       [format %.2f [dict get $supply_drop VSS]]
report_line ir_vdd_cells_pct [format %.2f [dict get $supply_drop VDD.cells]]
report_line ir_vss_cells_pct [format %.2f [dict get $supply_drop VSS.cells]]
close $report

# worst paths at the slow corner, ideal clocks, SDC derates
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/4_place_drv.rpt

puts [read [open $report_file]]

write_db $build_dir/4_place.odb
