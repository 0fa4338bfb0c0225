# ============================================================================
# clock_tree.tcl : clock skew and insertion delay at one corner
# ============================================================================

# openroad -exit checks/clock_tree.tcl, with CHECK_LEVEL, CHECK_DB,
# CHECK_SPEF, CHECK_CORNER (slow or fast), CHECK_SKEW_PS,
# CHECK_INSERTION_PS and CHECK_REPORT in the environment. One corner is
# loaded per session, as sign-off times them.

set level           $::env(CHECK_LEVEL)
set database        $::env(CHECK_DB)
set spef            $::env(CHECK_SPEF)
set corner          $::env(CHECK_CORNER)
set skew_limit      $::env(CHECK_SKEW_PS)
set insertion_limit $::env(CHECK_INSERTION_PS)
set report          $::env(CHECK_REPORT)

foreach path [list $database $spef] {
    if {![file exists $path]} {
        puts "clock_tree: FAIL, $path is missing"
        exit 1
    }
}

source build/tech/manifest.tcl
suppress_message STA 1212

set library [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach file [concat $liberty($library) $macro_liberty] {
    read_liberty -corner $corner $file
}
read_db $database

foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $library SIGNOFF_ROLE $corner] {
    set ::$name      $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source constraints/$level.func.sdc
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Latency at each clock pin
# ----------------------------------------------------------------------------

# Insertion delay is the late latency of the rising edge at each register
# and memory clock pin, and skew is its spread. Both are judged within each
# clock, because registers of unrelated clocks (clk and pclk at the top)
# exchange no timed path.
set failures {}
set lines {}
set summary {}
foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
    set clock_name [get_name $clock]
    set count 0
    set late_sum 0.0
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
            puts "clock_tree: FAIL, no $clock_name arrival at [get_full_name $pin]"
            exit 1
        }
        if {$count == 0 || $late > $late_max} {
            set late_max $late
            set late_max_pin [get_full_name $pin]
        }
        if {$count == 0 || $late < $late_min} {
            set late_min $late
            set late_min_pin [get_full_name $pin]
        }
        if {$count == 0 || $early < $early_min} {
            set early_min $early
        }
        set late_sum [expr {$late_sum + $late}]
        incr count
    }
    if {$count == 0} {
        puts "clock_tree: FAIL, no register clock pin of $clock_name found"
        exit 1
    }

    set skew [expr {$late_max - $late_min}]
    set mean [expr {$late_sum / $count}]
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.1f" $clock_name $skew $skew_limit]
    }
    if {$late_max > $insertion_limit} {
        lappend failures [format "%s insertion delay %.1f ps over %.1f" $clock_name $late_max $insertion_limit]
    }
    lappend lines [format "%-22s %s" clock $clock_name]
    lappend lines [format "%-22s %d" clock_pins $count]
    lappend lines [format "%-22s %.1f ps at %s" insertion_min $late_min $late_min_pin]
    lappend lines [format "%-22s %.1f ps" early_latency_min $early_min]
    lappend lines [format "%-22s %.1f ps" insertion_mean $mean]
    lappend lines [format "%-22s %.1f ps at %s" insertion_max $late_max $late_max_pin]
    lappend lines [format "%-22s %.1f ps, limit %.1f" skew $skew $skew_limit]
    lappend lines ""
    lappend summary [format "%s skew %.1f ps, insertion %.1f to %.1f ps" $clock_name $skew $late_min $late_max]
}
if {[llength $summary] == 0} {
    puts "clock_tree: FAIL, no clock defined"
    exit 1
}

# the timer's own skew on timed paths, for comparison
sta::with_output_to_variable skew_text [list report_clock_skew -setup -scenes $corner -digits 1]
set path_skew ""
regexp -line {^\s*([-0-9.]+)\s+setup skew} $skew_text -> path_skew

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]

set channel [open $report w]
puts $channel [format "%-22s %s" database $database]
puts $channel [format "%-22s %s" parasitics $spef]
puts $channel [format "%-22s %s" corner $corner]
puts $channel [format "%-22s %.1f ps" insertion_limit $insertion_limit]
puts $channel ""
puts $channel [join $lines \n]
puts $channel [format "%-22s %s ps" path_skew_setup $path_skew]
puts $channel [format "%-22s %s" verdict "$verdict [join $failures {, }]"]
close $channel

puts "clock_tree: $verdict at $corner, [join $summary {; }] ($report)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
