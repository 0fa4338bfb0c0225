# ============================================================================
# cts_procs.tcl : top clock tree helpers
# ============================================================================

# They use the globals block, um, rule, trunk and tap_buffer, and
# stage_slow, stage_fast and chains for the delay of one stage.

# The slice's Liberty gives the delay of its own tree from the clk pin to
# its registers as min and max clock tree path arcs, rise first.
proc slice_clock_tree_path {library kind} {
    set channel [open $library]
    set text    [read $channel]
    close $channel
    set start   [string first {pin("clk")} $text]
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
        error "cts: no $kind on the clk pin of $library"
    }
    return $value
}

# A buffer at (x, y) dbu driven by driver_net; returns its output net
proc add_clock_buffer {name master x y driver_net} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    $net setNonDefaultRule $::rule
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    lappend ::trunk $inst
    return $net
}

# Moves a pin to another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Arrival of a clock's rising edge at a pin, in one scene, early or late
proc clock_arrival {pin scene side {clock clk}} {
    set vertex  [lindex [$pin vertices] 0]
    set found   ""
    set paths   [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_scene path_clock]
            && $path_scene eq $scene && $path_clock eq $clock} {
            set arrival [expr {1e12 * [$path arrival]}]
            set found   [expr {$found eq "" ? $arrival : ($side eq "max" ? max($found, $arrival) : min($found, $arrival))}]
        }
    }
    $paths finish
    return $found
}

proc mean_arrival {pin scene} {
    set early [clock_arrival $pin $scene min]
    set late  [clock_arrival $pin $scene max]
    if {$early eq "" || $late eq ""} {
        error "cts: no clk arrival at [get_full_name $pin] at the $scene corner"
    }
    return [expr {($early + $late) / 2}]
}

# mean of the top's clk registers, as the port budgets take it
proc top_register_mean {scene} {
    return [mean_clock_arrival clk $scene]
}

# mean of a list of register clock pins
proc pins_mean {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [mean_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# count buffers in series ahead of a trunk buffer's input, beside it
proc add_delay {name count inst {pin A}} {
    set input [$inst findITerm $pin]
    set net   [$input getNet]
    set box   [$inst getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set index 1} {$index <= $count} {incr index} {
        set net [add_clock_buffer ${name}_$index $::tap_buffer $x [expr {[$box yMin] + 0.54 * $::um * ($index % 2 ? 1 : -1)}] $net]
    }
    move_pin $input $net
}

# mean latency of a list of pins at both corners
proc branch_means {pins} {
    return [list [pins_mean $pins slow] [pins_mean $pins fast]]
}

# stages that bring a branch nearest its target at both corners
proc best_stages {late_slow late_fast} {
    global stage_slow stage_fast
    set best       0
    set best_error Inf
    for {set count 0} {$count <= 40} {incr count} {
        set error [expr {max(abs($late_slow - $count * $stage_slow), abs($late_fast - $count * $stage_fast))}]
        if {$error < $best_error} {
            set best       $count
            set best_error $error
        }
    }
    return $best
}

proc measure_stages {} {
    global chains stage_slow stage_fast
    if {[llength $chains] == 0} {
        return
    }
    set slow_sum 0.0
    set fast_sum 0.0
    set count    0
    foreach chain $chains {
        lassign $chain first_pin last_pin stages
        foreach scene {slow fast} {
            set span [expr {[mean_arrival [get_pins $last_pin] $scene] - [mean_arrival [get_pins $first_pin] $scene]}]
            set ${scene}_sum [expr {[set ${scene}_sum] + $span}]
        }
        incr count $stages
    }
    set stage_slow [expr {$slow_sum / $count}]
    set stage_fast [expr {$fast_sum / $count}]
}
