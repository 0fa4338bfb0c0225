# ============================================================================
# utilization.tcl : slice start utilization and the L-shaped top's
# ============================================================================

# CHECK_DB=build/cpe_slice/2_floorplan.odb openroad -no_init -no_splash -exit checks/utilization.tcl
# CHECK_DB=build/cpe_top/4_place.odb       openroad -no_init -no_splash -exit checks/utilization.tcl

set database $::env(CHECK_DB)

# start and top row limits
set slice_start      53.0
set slice_tolerance  1.0
set top_row_density  60.0

set failures 0

proc verdict {item ok detail} {
    puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures == 0 ? "utilization: pass" : "utilization: $::failures failing items"}]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

if {![file exists $database]} {
    verdict database 0 "$database is missing"
    finish
}
read_db $database

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]

proc area {box} {
    return [expr {[$box dx] * double([$box dy]) / $::um / $::um}]
}

proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * double($dy) / $::um / $::um : 0.0}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set block_area 0.0
set blocks     {}
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[$master getWidth] * double([$master getHeight]) / $um / $um}]
    # Leave out the final stage's fillers, so that a finished database
    # counts as its routed one does.
    if {[string match FILLER* [$master getName]]} {
        incr fill_count
        continue
    }
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $size}]
        lappend blocks $inst
    } else {
        set cell_area [expr {$cell_area + $size}]
    }
}

set core      [$block getCoreArea]
set core_area [area $core]
set row_area  0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area [$row getBBox]]}]
}
verdict rows [expr {$row_area > 0 && $cell_area > 0}] \
    [format "%.1f um2 of rows, %.1f um2 of cells, %d filler cells left out" $row_area $cell_area $fill_count]
if {$row_area <= 0 || $cell_area <= 0} {
    finish
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# The start figure is judged only on a database whose name holds
# 2_floorplan. Later stages are reported.
if {$level eq "cpe_slice"} {
    set utilization [expr {100.0 * ($cell_area + $block_area) / $core_area}]
    if {[string match *2_floorplan* [file tail $database]]} {
        verdict start [expr {abs($utilization - $slice_start) <= $slice_tolerance}] \
            [format "%.2f%% of the %.1f um2 core, %.0f%% +/- %.0f allowed" \
                $utilization $core_area $slice_start $slice_tolerance]
    } else {
        puts [format "      %-18s %.2f%% of the %.1f um2 core" utilization $utilization $core_area]
    }
    finish
}

# ----------------------------------------------------------------------------
# L-shaped top
# ----------------------------------------------------------------------------

# The notch is the die's north-east quarter. Its part of the core holds
# no row and no cell, and the L is the core without it.
set die      [$block getDieArea]
set notch_x0 [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y0 [expr {([$die yMin] + [$die yMax]) / 2}]
set notch_x1 [$die xMax]
set notch_y1 [$die yMax]

set notch_core [overlap $core $notch_x0 $notch_y0 $notch_x1 $notch_y1]
set l_area     [expr {$core_area - $notch_core}]

set intruders {}
foreach row [$block getRows] {
    if {[overlap [$row getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1] > 0} {
        lappend intruders [$row getName]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [$inst getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1] > 0} {
        lappend intruders [$inst getName]
    }
}
verdict notch [expr {[llength $intruders] == 0 && $notch_core > 0}] \
    [format "%.1f um2 of core in the notch, %d rows or instances in it %s" \
        $notch_core [llength $intruders] [lrange $intruders 0 2]]

set utilization [expr {100.0 * ($cell_area + $block_area) / $l_area}]
puts [format "      %-18s %.2f%% of the %.1f um2 L, %d slices %.1f um2, cells %.1f um2" \
    l_utilization $utilization $l_area [llength $blocks] $block_area $cell_area]
puts [format "      %-18s %.2f%% of the bounding core" rectangle [expr {100.0 * ($cell_area + $block_area) / $core_area}]]

# top cells against their rows
set density [expr {100.0 * $cell_area / $row_area}]
verdict row_density [expr {$density <= $top_row_density}] \
    [format "%.2f%% of %.1f um2 of rows, at most %.0f%%" $density $row_area $top_row_density]

finish
