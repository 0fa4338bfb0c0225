# ============================================================================
# channels.tcl : plain channels between the top's slices
# ============================================================================

# CHECK_DB=build/cpe_top/4_place.odb openroad -no_init -no_splash -exit checks/channels.tcl

set database      $::env(CHECK_DB)
set channel_limit 12.0

set failures 0

proc verdict {item ok detail} {
    puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures == 0 ? "channels: pass" : "channels: $::failures failing items"}]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

if {![file exists $database]} {
    verdict database 0 "$database is missing"
    finish
}
read_db $database

set block [ord::get_db_block]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# The logic column holds the notch's inner corner in x and is not a channel.
set corner_x [expr {[$die xMax] / 2.0 / $um}]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            verdict placed 0 "[$inst getName] is not placed"
            continue
        }
        set box [$inst getBBox]
        lappend slices [list [$inst getName] \
            [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
            [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    }
}
verdict slices [expr {[llength $slices] >= 2}] "[llength $slices] hardened blocks"
if {[llength $slices] < 2} {
    finish
}

# ----------------------------------------------------------------------------
# Neighbours in one row
# ----------------------------------------------------------------------------

# Two slices are neighbours when their heights overlap and no third slice
# stands between them. The gap is a plain channel unless it holds the
# corner's x.
set channels 0
set widest   0.0
set overlaps {}
set wide     {}
foreach left $slices {
    lassign $left left_name lx0 ly0 lx1 ly1
    set nearest ""
    foreach right $slices {
        lassign $right right_name rx0 ry0 rx1 ry1
        if {$right_name eq $left_name || min($ly1, $ry1) - max($ly0, $ry0) <= 0} {
            continue
        }
        if {$rx0 < $lx0 || ($rx0 == $lx0 && $right_name < $left_name)} {
            continue
        }
        if {$nearest eq "" || $rx0 < [lindex $nearest 1]} {
            set nearest $right
        }
    }
    if {$nearest eq ""} {
        continue
    }
    lassign $nearest right_name rx0
    set gap [expr {$rx0 - $lx1}]
    if {$gap < -1e-6} {
        lappend overlaps "$left_name $right_name"
        continue
    }
    if {$lx1 <= $corner_x && $rx0 >= $corner_x} {
        puts [format "      %-18s %.3f um, %s to %s" column $gap $left_name $right_name]
        continue
    }
    incr channels
    set widest [expr {max($widest, $gap)}]
    puts [format "      %-18s %.3f um, %s to %s" channel $gap $left_name $right_name]
    if {$gap > $channel_limit + 1e-6} {
        lappend wide [format "%s to %s %.3f um" $left_name $right_name $gap]
    }
}

verdict overlaps [expr {[llength $overlaps] == 0}] "[llength $overlaps] pairs overlap [lrange $overlaps 0 2]"
verdict measured [expr {$channels > 0}] "$channels plain channels"
verdict channels [expr {$channels > 0 && [llength $wide] == 0}] \
    [format "widest %.3f um, at most %.1f um [lrange $wide 0 2]" $widest $channel_limit]

finish
