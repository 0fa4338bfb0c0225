# ============================================================================
# flat_timing.tcl : flat timing of the top and its slices
# ============================================================================

# FLAT_MODE=func FLAT_CORNER=slow [FLAT_STAGE=7_final] sta -no_init -no_splash -exit checks/flat_timing.tcl
# One mode and one corner a session: setup at slow, hold at fast.
# FLAT_CHECK=clock measures the clock tree of the flat design in place of
# the slack: skew and insertion delay over every register and memory clock
# pin, the top's and the slices' alike, against FLAT_SKEW_PS and
# FLAT_INSERTION_PS.

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set stage      [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "7_final"}]
set top_dir    [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/cpe_top"}]
set slice_dir  [expr {[info exists ::env(FLAT_SLICE_DIR)] ? $::env(FLAT_SLICE_DIR) : "build/cpe_slice"}]
set report_dir [expr {[info exists ::env(FLAT_REPORT_DIR)] ? $::env(FLAT_REPORT_DIR) : "$top_dir/reports"}]
set flat_check [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : "slack"}]
set report     [expr {$flat_check eq "clock" ? "$report_dir/flat_clock_${corner}.rpt" : "$report_dir/flat_${mode}_${corner}.rpt"}]

set failures 0

proc verdict {item ok detail} {
    puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    puts [expr {$::failures == 0 ? "flat_timing: $::mode $::corner pass" : "flat_timing: $::mode $::corner has $::failures failing items"}]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

if {$corner ni {slow fast} || $mode ni {func shift} || $flat_check ni {slack clock}} {
    verdict arguments 0 "mode $mode, corner $corner, check $flat_check"
    finish
}
set library [dict get {slow SS fast FF} $corner]
set side    [dict get {slow max fast min} $corner]
set check   [dict get {slow setup fast hold} $corner]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [list \
    build/tech/manifest.tcl \
    $top_dir/$stage.v \
    $slice_dir/$stage.v \
    $top_dir/$stage.$corner.spef \
    $slice_dir/$stage.$corner.spef \
    constraints/cpe_top.$mode.sdc]
set missing {}
foreach path $inputs {
    if {![file exists $path]} {
        lappend missing $path
    }
}
verdict inputs [expr {[llength $missing] == 0}] "stage $stage, missing {$missing}"
if {[llength $missing] > 0} {
    finish
}
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

source build/tech/manifest.tcl

# The kit's views time some outputs from other outputs, and the SRAMs'
# typical view is read at both corners.
suppress_msg 1212

foreach file [concat $liberty($library) $macro_liberty] {
    read_liberty $file
}

# The slice's netlist stands in for its abstract, and its Liberty is not read.
read_verilog $slice_dir/$stage.v
read_verilog $top_dir/$stage.v
if {[catch {link_design cpe_top} message]} {
    verdict link 0 $message
    finish
}

set slices {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "cpe_slice" && [llength [get_cells -quiet [get_full_name $inst]/*]] > 0} {
        lappend slices [get_full_name $inst]
    }
}
verdict link [expr {[llength $slices] > 0}] "[llength $slices] slices linked from their netlist"
if {[llength $slices] == 0} {
    finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read one SPEF of the whole design from checks/flat_spef.py, because the
# timer does not join a slice's SPEF to the top's across the slice pins.
set flat_spef $report_dir/flat_${corner}.spef
if {[catch {exec python3 checks/flat_spef.py $top_dir/$stage.$corner.spef \
                 $slice_dir/$stage.$corner.spef $flat_spef} message]} {
    verdict spef 0 "flat_spef.py: $message"
    finish
}
puts "      spef               $message"
if {[catch {read_spef $flat_spef} message]} {
    verdict spef 0 "flat SPEF: $message"
    finish
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $library SIGNOFF_ROLE $corner] {
    set ::$name      $value
    set ::env($name) $value
}
set stage_number [string index $stage 0]
set ::clock_tree_built [expr {$stage_number >= 5}]

source constraints/cpe_top.$mode.sdc

# The slice SRAMs take the 10% derate of the slice's own SDC on top of the
# corner's end-of-life factor.
set macro_late  [expr {1.10 * ($corner eq "slow" ? 1.06 : 1.0)}]
set macro_early [expr {0.90 * ($corner eq "fast" ? 0.96 : 1.0)}]
set sram_cells  [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  $macro_late  -cell_delay $sram_cells
set_timing_derate -early $macro_early -cell_delay $sram_cells

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver whose net has no load (an unused SRAM output) carries no
# parasitics in any extraction and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated -1
set partial     -1
set floating    0
set section     ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section     full
        set unannotated 0
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial $count
    } elseif {$section eq "full" && [regexp {^ (\S.*)$} $line -> name]} {
        # output pin or top input port
        set pin  [get_pins -quiet $name]
        set port [expr {[llength $pin] ? "" : [get_ports -quiet $name]}]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength $port]} {
            set net [get_nets -quiet $name]
        } else {
            set net ""
        }
        # drivers without loads left out
        if {[llength $pin] + [llength $port] == 0} {
            incr unannotated
        } elseif {$net eq "" || $net eq "NULL"} {
            incr floating
        } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr floating
        } else {
            incr unannotated
        }
    }
}
if {$unannotated < 0 || $partial < 0} {
    verdict annotation 0 "report_parasitic_annotation not understood: [string range $annotation 0 200]"
} else {
    verdict annotation [expr {$unannotated == 0 && $partial == 0}] \
        "$unannotated unannotated and $partial partially annotated drivers, $floating without loads left out"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Insertion delay is the late latency of the rising edge at each register
# and memory clock pin of the flat design, and skew is its spread within
# each clock, as the slice's own check measures them. The slices' pins
# count here through their own trees, so that the top's registers and
# every slice's leaves are judged as one tree.
proc clock_tree_check {} {
    set skew_limit      $::env(FLAT_SKEW_PS)
    set insertion_limit $::env(FLAT_INSERTION_PS)
    set prefixes [lmap slice $::slices {string cat $slice /}]
    set lines {}
    foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
        set clock_name [get_name $clock]
        set groups [dict create]
        foreach pin [sta::all_registers -clock_pins -clock $clock] {
            set name [get_full_name $pin]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $late] || $late > 1e6} {
                verdict clock_arrival 0 "no $clock_name arrival at $name"
                return
            }
            set group top
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} {
                    set group [string range $prefix 0 end-1]
                    break
                }
            }
            dict lappend groups $group [list $late $name]
            dict lappend groups all [list $late $name]
        }
        if {![dict exists $groups all]} {
            verdict clock_pins 0 "no register clock pin of $clock_name"
            return
        }
        set slice_groups [lsort [lsearch -all -inline -not -regexp [dict keys $groups] {^(all|top)$}]]
        foreach group [concat all top $slice_groups] {
            if {![dict exists $groups $group]} {
                continue
            }
            set sorted [lsort -real -index 0 [dict get $groups $group]]
            set first  [lindex $sorted 0]
            set last   [lindex $sorted end]
            set sum 0.0
            foreach entry $sorted {
                set sum [expr {$sum + [lindex $entry 0]}]
            }
            lappend lines [format "%-6s %-24s %6d %9.1f %9.1f %9.1f %7.1f  %s .. %s" $clock_name $group \
                               [llength $sorted] [lindex $first 0] [expr {$sum / [llength $sorted]}] \
                               [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
                               [lindex $first 1] [lindex $last 1]]
        }
        set sorted [lsort -real -index 0 [dict get $groups all]]
        set low  [lindex $sorted 0]
        set high [lindex $sorted end]
        set skew [expr {[lindex $high 0] - [lindex $low 0]}]
        dict set ::clock_figures $clock_name [list $skew [lindex $high 0] [lindex $low 1] [lindex $high 1]]
    }
    set channel [open $::report w]
    puts $channel [format "%-14s %s" corner $::corner]
    puts $channel [format "%-14s %s" stage $::stage]
    puts $channel [format "%-14s %s" analysis "late rising arrival at every register and memory clock pin, flat"]
    puts $channel [format "%-14s %.1f ps" skew_limit $skew_limit]
    puts $channel [format "%-14s %.1f ps" insertion_limit $insertion_limit]
    puts $channel ""
    puts $channel [format "%-6s %-24s %6s %9s %9s %9s %7s  %s" clock sinks pins min mean max spread "earliest .. latest"]
    puts $channel [join $lines \n]
    close $channel
    dict for {clock_name figures} $::clock_figures {
        lassign $figures skew insertion low_pin high_pin
        verdict ${clock_name}_skew [expr {$skew <= $skew_limit}] \
            [format "%.1f ps, limit %.1f, %s to %s, in %s" $skew $skew_limit $low_pin $high_pin $::report]
        verdict ${clock_name}_insertion [expr {$insertion <= $insertion_limit}] \
            [format "%.1f ps at %s, limit %.1f" $insertion $high_pin $insertion_limit]
    }
}

if {$flat_check eq "clock"} {
    foreach name {FLAT_SKEW_PS FLAT_INSERTION_PS} {
        if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
            verdict arguments 0 "$name is not set"
            finish
        }
    }
    set clock_figures [dict create]
    clock_tree_check
    finish
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set worst     [expr {1e12 * [sta::worst_slack_cmd $side]}]
set total     [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
set endpoints [sta::endpoint_violation_count $side]

# paths leaving a slice
set slices [get_cells -quiet * -filter "ref_name == cpe_slice"]
set slice_ends {}
if {[llength $slices]} {
    set slice_ends [find_timing_paths -path_delay $side \
        -through [get_pins -of_objects $slices -filter "direction == output"] \
        -group_path_count 1 -endpoint_path_count 1]
}
set slice_worst [expr {[llength $slice_ends] ? [format %.1f [get_property [lindex $slice_ends 0] slack]] : "none"}]

# paths ending inside a slice
# Paths that only pass through a slice are left out, because the views'
# setup and hold values model only the paths that end inside it.
set entry_worst none
if {[llength $slices]} {
    set prefixes [lmap slice $slices {string cat [get_full_name $slice] /}]
    foreach end [find_timing_paths -path_delay $side \
                     -through [get_pins -of_objects $slices -filter "direction == input"] \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        foreach prefix $prefixes {
            if {[string first $prefix $endpoint] == 0} {
                set slack [get_property $end slack]
                if {$entry_worst eq "none" || $slack < $entry_worst} {
                    set entry_worst [format %.1f $slack]
                }
                break
            }
        }
    }
}

# derates and uncertainty applied
set applied {}
set sdc_channel [open constraints/cpe_top.$mode.sdc]
foreach line [split [read $sdc_channel] \n] {
    if {[regexp {^\s*(set_timing_derate|set_clock_uncertainty)\s} $line]} {
        set words [lmap word [subst -nocommands -nobackslashes [string trim $line]] {
            expr {[string is double -strict $word] ? [format %.4g $word] : $word}
        }]
        lappend applied [join $words " "]
    }
}
close $sdc_channel
lappend applied "set_timing_derate -late $macro_late -cell_delay (slice SRAMs)"
lappend applied "set_timing_derate -early $macro_early -cell_delay (slice SRAMs)"
if {[llength $applied] < 8} {
    verdict constraints 0 "derates or uncertainty not found in constraints/cpe_top.$mode.sdc"
    finish
}

set channel [open $report w]
puts $channel [format "%-14s %s" mode $mode]
puts $channel [format "%-14s %s" corner $corner]
puts $channel [format "%-14s %s" stage $stage]
puts $channel [format "%-14s %s" analysis "on-chip variation, propagated clocks, one corner"]
foreach line $applied {
    puts $channel [format "%-14s %s" constraint $line]
}
puts $channel [format "%-14s %.1f ps" wns $worst]
puts $channel [format "%-14s %.1f ps" tns $total]
puts $channel [format "%-14s %d" failing $endpoints]
puts $channel [format "%-14s %s ps" slice_wns $slice_worst]
puts $channel [format "%-14s %s ps" entry_wns $entry_worst]
close $channel
report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report

verdict $check [expr {$worst >= 0}] \
    [format "worst %.1f ps, total %.1f ps, %d endpoints failing, paths in %s" $worst $total $endpoints $report]

finish
