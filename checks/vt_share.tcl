# ============================================================================
# vt_share.tcl : share of SLVT cells in a netlist
# ============================================================================

# tclsh checks/vt_share.tcl NETLIST LIMIT_PCT REPORT

lassign $argv netlist limit report

if {[llength $argv] != 3} {
    puts "vt_share: FAIL, usage: tclsh checks/vt_share.tcl NETLIST LIMIT_PCT REPORT"
    exit 1
}
if {![file exists $netlist]} {
    puts "vt_share: FAIL, $netlist is missing"
    exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# kit cells by threshold flavour
set counts {L 0 R 0 SL 0}
set total  0
foreach {match master flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S} $text] {
    # fillers, taps and decaps carry no logic
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    puts "vt_share: FAIL, no kit cell found in $netlist"
    exit 1
}

set share   [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]

set channel [open $report w]
puts $channel [format "%-10s %s" netlist $netlist]
puts $channel [format "%-10s %d" cells $total]
foreach flavour {L R SL} {
    puts $channel [format "%-10s %6d  %5.1f %%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $channel [format "%-10s %.1f %% SLVT, limit %.1f %%" $verdict $share $limit]
close $channel

puts "vt_share: $verdict, [format %.1f $share] % SLVT of $total cells, limit $limit % ($report)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
