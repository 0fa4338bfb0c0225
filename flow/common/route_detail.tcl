# ============================================================================
# route_detail.tcl : detailed routing, the second part of the route stage
# ============================================================================

# route.tcl sources this file, and the level routes in the global route's
# session. A level with a file flow/LEVEL/route_detail.tcl routes in a
# session of its own instead, which make starts on 6_global_route.odb once
# route.tcl has ended. The detailed router reads each net's rule once,
# where it first reads the design (pin access, before the global route),
# and keeps it: a rule changed later in the same session is not read
# (run 31). A level whose detailed router is to read another rule than
# its global router changes it in its route_detail.tcl, here, before the
# router's first read.
set route_apart [expr {![info exists build_dir]}]
if {$route_apart} {
    source flow/common/setup.tcl
    source flow/common/stage_report.tcl
    source flow/common/repair.tcl

    set level      $::env(FLOW_LEVEL)
    set build_dir  build/$level
    set report_dir $build_dir/reports
    file mkdir $report_dir

    set ::clock_tree_built 1
    read_db $build_dir/6_global_route.odb
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]

    # the level's settings, as route.tcl read them
    set slew_margin 0
    set hold_repair 1
    set hold_repair_options {}
    set setup_repair_options {}
    set cap_margin  0
    set clock_route_rule     CLOCK_1W2S
    set detail_route_passes   {}
    source flow/$level/route.tcl
    source flow/$level/route_detail.tcl
    set_routing_layers -signal $signal_layers

    # the global route's time, from its report
    set global_s {}
    set channel [open $report_dir/6_global_repair.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^global_s\s+([0-9]+)$} $line -> value]} {
            set global_s $value
        }
    }
    close $channel
    if {$global_s eq ""} {
        error "route_detail: $report_dir/6_global_repair.rpt gives no global_s"
    }
    set global_done [clock seconds]
    set stage_start [expr {$global_done - $global_s}]
}

# markers in a report of the router
proc marker_count {file} {
    set count 0
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}

# layers as set for global route
set end_iteration {}
if {$detail_route_passes ne ""} {
    set end_iteration [list -droute_end_iter $detail_route_passes]
}
detailed_route \
    -output_drc            $report_dir/6_route_drc.rpt \
    -drc_report_iter_step  10 \
    -verbose               1 \
    {*}$end_iteration

set detail_done [clock seconds]

check_antennas -report_file $report_dir/6_route_antennas.rpt

set markers [marker_count $report_dir/6_route_drc.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# In a session of its own the global router's routes are not in memory, so
# the report reads placement estimates there; the ECO's first round times
# the routed wires from their extraction.
if {$route_apart} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
stage_report::figures route $report_dir/6_route.rpt \
    [list global_s [expr {$global_done - $stage_start}] \
          detail_s [expr {$detail_done - $global_done}] \
          drc_markers $markers \
          stage_s [expr {[clock seconds] - $stage_start}]]
stage_report::paths $report_dir/6_route

write_db $build_dir/6_route.odb
