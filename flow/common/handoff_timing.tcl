# ============================================================================
# handoff_timing.tcl : derated timing report for the hand-off package
# ============================================================================

# TIMING_LEVEL=cpe_top TIMING_CORNER=slow TIMING_MODE=func TIMING_REPORT=FILE \
#     openroad -no_init -no_splash -threads 2 -exit flow/common/handoff_timing.tcl
# TIMING_INPUTS, TIMING_SLICE_VIEWS and TIMING_SDC override where the
# netlist and SPEF, the slice's views and the SDC are read from, and
# TIMING_SUMMARY names a file that takes one line of figures.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {message} {
    puts "handoff_timing: FAIL, $message"
    exit 1
}

# output of a script run in the caller's scope, where an error stops the run
proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        stop "[string trim [lindex [split [string trim $script] \n] 0]]: $message"
    }
    return $text
}

set level       [setting TIMING_LEVEL ""]
set corner      [setting TIMING_CORNER ""]
set mode        [setting TIMING_MODE ""]
set report      [setting TIMING_REPORT ""]
set summary     [setting TIMING_SUMMARY ""]
set inputs      [setting TIMING_INPUTS build/$level]
set slice_views [setting TIMING_SLICE_VIEWS build/cpe_slice]
set sdc         [setting TIMING_SDC constraints/$level.$mode.sdc]

if {$level ni {cpe_slice cpe_top}} {
    stop "level '$level' is not cpe_slice or cpe_top"
}
if {$corner ni {slow fast}} {
    stop "corner '$corner' is not slow or fast"
}
if {$mode ni {func shift}} {
    stop "mode '$mode' is not func or shift"
}
if {$report eq ""} {
    stop "TIMING_REPORT is not set"
}
file delete $report

# Each corner is timed for its own sign-off role: setup at SS, hold at FF
set library [dict get {slow SS fast FF} $corner]
set side    [dict get {slow max fast min} $corner]
set check   [dict get {slow setup fast hold} $corner]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![file exists build/tech/manifest.tcl]} {
    stop "build/tech/manifest.tcl is missing"
}
source build/tech/manifest.tcl

set netlist    $inputs/7_final.v
set parasitics $inputs/7_final.$corner.spef
set lefs       [concat [list $tech_lef] $cell_lefs $macro_lefs]
set libraries  [concat $liberty($library) $macro_liberty]
if {$level eq "cpe_top"} {
    lappend lefs      $slice_views/cpe_slice.lef
    lappend libraries $slice_views/cpe_slice.$corner.lib
}

# the sign-off command's SDC procedures, which the level's SDC sources
set sdc_procedures /opt/signoff/sdc.tcl

set input_files [concat [list $netlist $parasitics $sdc $sdc_procedures] $libraries $lefs]
foreach path $input_files {
    if {![file isfile $path] || [file size $path] == 0} {
        stop "$path is missing or empty"
    }
}

set input_lines {}
foreach path $input_files {
    lappend input_lines [format "%-14s %s  %s" input [lindex [exec md5sum $path] 0] $path]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's views time some outputs from other outputs
suppress_message STA 1212

foreach lef $lefs {
    read_lef $lef
}
foreach file $libraries {
    read_liberty $file
}
read_verilog $netlist
link_design $level
read_spef $parasitics

# A driver whose net has no load (an unused SRAM output, a clock buffer
# left without sinks) gets no parasitics from extraction and is only
# counted. Any other driver without them stops the report.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation not understood: [string range $annotation 0 200]"
}
set unloaded 0
set unannotated {}
set listing [lindex [regexp -inline {Found \d+ unannotated drivers.*?(?=Found \d+ partially|$)} $annotation] 0]
foreach line [lrange [split $listing \n] 1 end] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial > 0} {
    stop "$parasitics leaves [llength $unannotated] loaded drivers unannotated ([lrange $unannotated 0 4]) and $partial partially annotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC takes its end-of-life derates from the corner's role, and its
# port budgets from the mean clock arrival of the propagated tree.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $library SIGNOFF_ROLE $corner] {
    set ::$name      $value
    set ::env($name) $value
}
set ::clock_tree_built 1
uplevel #0 [list source $sdc]
set_propagated_clock [all_clocks]

# Derates and uncertainty as the timer holds them, read back from its own
# SDC, so that the header shows what was applied and not what was meant
set written_sdc $report.sdc
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set applied {}
foreach line [split [read $channel] \n] {
    if {[regexp {^(set_timing_derate|set_clock_uncertainty)\s} $line]} {
        lappend applied [format "%-14s %s" constraint [regsub -all {\s+} [string trim $line] " "]]
    }
}
close $channel
file delete $written_sdc
if {![llength [lsearch -all $applied "*set_timing_derate*"]]} {
    stop "no set_timing_derate in force after $sdc"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    stop "$sdc defines no clock"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# in seconds, and far beyond any period when nothing is constrained
set worst_seconds [sta::worst_slack_cmd $side]
if {abs($worst_seconds) > 1e-6} {
    stop "no constrained $check path"
}
set worst     [expr {1e12 * $worst_seconds}]
set total     [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
set endpoints [sta::endpoint_violation_count $side]

set slack_lines [list \
    [format "%-14s %.3f ps" wns $worst] \
    [format "%-14s %.3f ps" tns $total] \
    [format "%-14s %d" failing $endpoints]]

# worst path of each path group, with its launch and capture clocks
proc clock_of {path property} {
    set clock [get_property $path $property]
    expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}
foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    lappend slack_lines [format "%-14s %-6s to %-6s %10.3f ps  %s" group \
                             [clock_of $path startpoint_clock] [clock_of $path endpoint_clock] \
                             [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

set sections {}

proc section {title text} {
    if {[string trim $text] eq ""} {
        stop "the section '$title' came out empty"
    }
    lappend ::sections $title $text
}

section "Worst $check paths" [captured {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pin} -digits 3
}]

# A hard block's clock pin counts with the clock tree latency inside it,
# from its Liberty view's clock tree path arcs (the slices at the top).
foreach clock $clocks {
    set latency [captured {report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 3}]
    if {![regexp -line {^\s*\S+\s+\S+\s+latency\s*$} $latency]} {
        stop "report_clock_latency gave no latency for $clock"
    }
    section "Clock $clock, latency" $latency
}

# report_clock_skew -clocks reads an unset variable in the installed
# OpenSTA, so every clock is reported at once and each must be named.
set skew [captured {report_clock_skew -$check -include_internal_latency -digits 3}]
foreach clock $clocks {
    if {![regexp -line "^Clock $clock\\s*\$" $skew]} {
        stop "report_clock_skew names no clock $clock"
    }
}
section "Clock skew, $check" $skew

# The worst pin of each limit comes first, whether it meets it or not,
# so that an empty listing means no violation and not a missing limit
sta::find_timing
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]
set worst_limits [captured {report_check_types -max_slew -max_capacitance -digits 3}]
if {![regexp {max slew} $worst_limits] || ![regexp {max capacitance} $worst_limits]} {
    stop "report_check_types shows no max slew or max capacitance limit"
}
set violators [captured {report_check_types -max_slew -max_capacitance -violators -digits 3}]
section "Maximum slew and capacitance" [join [list \
    [format "%-14s %d" slew_violations $slew_count] \
    [format "%-14s %d" cap_violations $cap_count] \
    "" "Worst pins" $worst_limits "Violators" \
    [expr {[string trim $violators] eq "" ? "none" : $violators}]] \n]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rule [string repeat = 76]
set header [list \
    "Generated by flow/common/handoff_timing.tcl" \
    "" \
    [format "%-14s %s" level $level] \
    [format "%-14s %s" mode $mode] \
    [format "%-14s %s (%s libraries)" corner $corner $library] \
    [format "%-14s %s" check $check] \
    [format "%-14s %s" analysis "on-chip variation, propagated clocks, one corner and one mode a session"] \
    {*}$applied \
    [format "%-14s every loaded driver annotated, %d drivers without loads left out" parasitics $unloaded] \
    {*}$input_lines]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $header \n]
puts $channel "\n$rule\nSlack\n$rule\n"
puts $channel [join $slack_lines \n]
foreach {title text} $sections {
    puts $channel "\n$rule\n$title\n$rule\n"
    puts $channel [string trimright $text]
}
close $channel

if {$summary ne ""} {
    set channel [open $summary a]
    puts $channel [format "%-10s %-6s %-7s %-6s %12.3f %14.3f %8d %8d %8d" $level $mode $corner $check \
                       $worst $total $endpoints $slew_count $cap_count]
    close $channel
}

puts [format "handoff_timing: %s %s %s, %s wns %.3f ps, tns %.3f ps, %d endpoints failing, in %s" \
          $level $mode $corner $check $worst $total $endpoints $report]
