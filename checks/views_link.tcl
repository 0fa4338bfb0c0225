# ============================================================================
# views_link.tcl : top netlist and SDC against the hand-off views
# ============================================================================

# CHECK_CORNER=slow openroad -threads 2 -no_init -no_splash -exit checks/views_link.tcl
# CHECK_NETLIST, CHECK_SDC, CHECK_SLICE_LEF and CHECK_SLICE_LIB override the
# build's files, and CHECK_REPORT names a file for every finding.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner     [setting CHECK_CORNER ""]
set netlist    [setting CHECK_NETLIST build/cpe_top/7_final.v]
set sdc        [setting CHECK_SDC build/cpe_top/7_final.sdc]
set slice_lef  [setting CHECK_SLICE_LEF build/cpe_slice/cpe_slice.lef]
set slice_lib  [setting CHECK_SLICE_LIB build/cpe_slice/cpe_slice.$corner.lib]
set report     [setting CHECK_REPORT ""]
set top_cell   cpe_top
set slice_cell cpe_slice

set failures 0
set findings {}

proc verdict {item ok detail {lines {}}} {
    puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    foreach line [lrange $lines 0 9] {
        puts [format "      %-18s %s" $item $line]
    }
    if {[llength $lines] > 10} {
        puts [format "      %-18s and %d more" $item [expr {[llength $lines] - 10}]]
    }
    foreach line $lines {
        lappend ::findings "$item $line"
    }
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::report ne ""} {
        file mkdir [file dirname $::report]
        set channel [open $::report w]
        puts $channel [join $::findings \n]
        close $channel
    }
    puts [expr {$::failures == 0 ? "views_link: $::corner pass" : "views_link: $::corner has $::failures failing items"}]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# error status and warning lines of a command
proc messages_of {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\[(WARNING|ERROR)|Warning|Error)} $line]} {
            lappend lines [string trim $line]
        }
    }
    if {$status} {
        lappend lines "error: $result"
    }
    list $status $lines
}

if {$corner ni {slow fast}} {
    verdict arguments 0 "CHECK_CORNER is '$corner', not slow or fast"
    finish
}
set library [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![file exists build/tech/manifest.tcl]} {
    verdict inputs 0 "build/tech/manifest.tcl is missing"
    finish
}
source build/tech/manifest.tcl

set lefs      [concat [list $tech_lef] $cell_lefs $macro_lefs [list $slice_lef]]
set libraries [concat $liberty($library) $macro_liberty [list $slice_lib]]
set missing   {}
foreach path [concat $lefs $libraries [list $netlist $sdc]] {
    if {![file readable $path]} {
        lappend missing $path
    }
}
verdict inputs [expr {[llength $missing] == 0}] \
    "[llength $lefs] LEF and [llength $libraries] Liberty files at $corner, $slice_lef, $slice_lib, $netlist, $sdc" $missing
if {[llength $missing] > 0} {
    finish
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The kit's views time some outputs from other outputs
suppress_message STA 1212

lassign [messages_of {
    foreach file $lefs {
        read_lef $file
    }
    foreach file $libraries {
        read_liberty $file
    }
}] status lines
set db [ord::get_db]
set slice_master [$db findMaster $slice_cell]
set slice_liberty [get_lib_cells -quiet */$slice_cell]
if {$slice_master eq "NULL" || $slice_master eq ""} {
    lappend lines "$slice_cell is not a LEF macro"
} elseif {![$slice_master isBlock]} {
    lappend lines "$slice_cell is a LEF macro of class [$slice_master getType], not BLOCK"
}
if {[llength $slice_liberty] != 1} {
    lappend lines "$slice_cell is [llength $slice_liberty] Liberty cells, not one"
}
verdict views [expr {$status == 0 && [llength $lines] == 0}] \
    "[llength $lines] findings in reading the views" $lines
if {$status} {
    finish
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The netlist is parsed here as well as linked, because the linker drops
# an instance pin that its cell lacks with a warning and no error.
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text

set modules {}
set widths {}
set instances {}
set unparsed {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^(endmodule\s*)+} $statement {} statement
    if {$statement eq ""} {
        continue
    }
    set keyword [lindex [split $statement] 0]
    if {$keyword eq "module"} {
        lappend modules [lindex [split $statement " ("] 1]
        continue
    }
    if {$keyword in {input output inout wire tri supply0 supply1 assign}} {
        if {[regexp {^\w+\s+(?:wire\s+)?\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$} $statement -> msb lsb names]} {
            foreach name [split $names ,] {
                dict set widths [string trim $name] [expr {abs($msb - $lsb) + 1}]
            }
        }
        continue
    }
    if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
        lappend unparsed [string range [regsub -all {\s+} $statement " "] 0 80]
        continue
    }
    set connections [regexp -all -inline {(?:^|[\s,])\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)} $body]
    set starts [regexp -all {(?:^|[\s,])\.} $body]
    if {[llength $connections] != 3 * $starts} {
        lappend unparsed "$name: $starts connections, [expr {[llength $connections] / 3}] understood"
        continue
    }
    set pins {}
    foreach {match port net} $connections {
        set net [string trim $net]
        if {[string index $net 0] eq "\{"} {
            set width 0
            foreach element [split [string trim $net "{}"] ,] {
                set element [string trim $element]
                if {[regexp {^(\d+)'} $element -> bits]} {
                    incr width $bits
                } elseif {[regexp {\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$} $element -> msb lsb]} {
                    incr width [expr {abs($msb - $lsb) + 1}]
                } elseif {[dict exists $widths $element]} {
                    incr width [dict get $widths $element]
                } else {
                    incr width
                }
            }
        } elseif {[dict exists $widths $net]} {
            set width [dict get $widths $net]
        } else {
            set width 0
        }
        if {$width == 0} {
            lappend pins $port
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend pins "$port\[$bit\]"
            }
        }
    }
    lappend instances [list $name $master $pins]
}
set slice_count 0
foreach instance $instances {
    if {[lindex $instance 1] eq $slice_cell} {
        incr slice_count
    }
}
if {[lsort $modules] ne [list $top_cell]} {
    lappend unparsed "modules {$modules}, expected only $top_cell"
}
verdict netlist [expr {[llength $unparsed] == 0 && [llength $instances] > 0}] \
    "[llength $instances] instances, $slice_count of $slice_cell, [llength $unparsed] statements not understood" $unparsed

# ----------------------------------------------------------------------------
# Masters and pins
# ----------------------------------------------------------------------------

set masters {}
set first {}
set uses {}
foreach instance $instances {
    lassign $instance name master pins
    dict set masters $master 1
    foreach pin $pins {
        set key [list $master $pin]
        if {![dict exists $first $key]} {
            dict set first $key $name
        }
        dict incr uses $key
    }
}

set unresolved {}
foreach master [lsort [dict keys $masters]] {
    set lef_master [$db findMaster $master]
    set liberty_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lef_master in {NULL ""}} {
        lappend unresolved "$master has no LEF macro"
    }
    if {$liberty_cell in {NULL ""}} {
        lappend unresolved "$master has no Liberty cell"
    }
    dict set masters $master [list $lef_master $liberty_cell]
}

set absent {}
dict for {key name} $first {
    lassign $key master pin
    lassign [dict get $masters $master] lef_master liberty_cell
    set views {}
    if {$lef_master in {NULL ""} || [$lef_master findMTerm $pin] in {NULL ""}} {
        lappend views LEF
    }
    if {$liberty_cell in {NULL ""} || [$liberty_cell find_liberty_port $pin] in {NULL ""}} {
        lappend views Liberty
    }
    if {[llength $views]} {
        lappend absent "$master/$pin, not in [join $views { or }], on [dict get $uses $key] instances from $name"
    }
}
verdict masters [expr {[llength $unresolved] == 0}] \
    "[dict size $masters] masters, [llength $unresolved] without LEF or Liberty" $unresolved
verdict pins [expr {[llength $absent] == 0}] \
    "[dict size $first] pins of masters connected, [llength $absent] missing from their views" $absent

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

lassign [messages_of {
    read_verilog $netlist
    link_design $top_cell
}] status lines
set linked [expr {$status == 0 ? [llength [get_cells -quiet *]] : 0}]
if {$status == 0 && $linked != [llength $instances]} {
    lappend lines "$linked instances linked, [llength $instances] in the netlist"
}
verdict link [expr {$status == 0 && [llength $lines] == 0}] \
    "$top_cell, $linked instances, [llength $lines] findings" $lines
if {$status} {
    foreach item {slices sdc ports} {
        verdict $item 0 "not evaluated, $top_cell did not link"
    }
    finish
}
set port_count [llength [get_ports -quiet *]]

# ----------------------------------------------------------------------------
# Slice arcs
# ----------------------------------------------------------------------------

set slices [get_cells -quiet -filter "ref_name == $slice_cell" *]
set arcless {}
foreach slice $slices {
    set liberty_cell [get_property $slice liberty_cell]
    set arc_sets [expr {$liberty_cell in {"" NULL} ? 0 : [llength [$liberty_cell timing_arc_sets]]}]
    set edges [llength [join [get_timing_edges -of_objects $slice]]]
    if {$arc_sets == 0 || $edges == 0} {
        lappend arcless "[get_full_name $slice], $arc_sets arc sets in Liberty, $edges timing edges"
    }
}
verdict slices [expr {[llength $slices] > 0 && [llength $slices] == $slice_count && [llength $arcless] == 0}] \
    "[llength $slices] linked instances of $slice_cell, [llength $arcless] without timing arcs" $arcless

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

set channel [open $sdc]
set command ""
set sdc_count 0
foreach line [split [read $channel] \n] {
    append command $line \n
    if {[regexp {\\$} $line] || ![info complete $command]} {
        continue
    }
    if {![regexp {^\s*(#.*)?\s*$} $command]} {
        incr sdc_count
    }
    set command ""
}
close $channel

# A pattern that matches nothing is only a warning in read_sdc, so the
# SDC is read under a redirect and every warning in it is a finding. The
# probe first shows that such a warning reaches the redirect.
lassign [messages_of {get_ports views_link_probe}] status probe
lassign [messages_of {read_sdc $sdc}] status lines
if {[llength $probe] == 0} {
    lappend lines "a port that does not exist raised no warning, so none can be seen"
}
if {$sdc_count == 0} {
    lappend lines "no command found in $sdc"
}
verdict sdc [expr {$status == 0 && [llength $lines] == 0}] \
    "$sdc_count commands, [llength $lines] warnings and errors" $lines

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# ports without input or output delay
sta::redirect_string_begin
set status [catch {check_setup -verbose -no_input_delay -no_output_delay} result]
set listing [string trim [sta::redirect_string_end]]
set lines {}
if {$status} {
    lappend lines "error: $result"
}
set unconstrained {}
foreach line [split $listing \n] {
    if {[regexp {^\s+(\S+)$} $line -> port]} {
        lappend unconstrained $port
    } elseif {$line ne "" && ![regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay\.$} $line]} {
        lappend lines "not understood: $line"
    }
}
verdict ports [expr {$status == 0 && $listing eq ""}] \
    "$port_count ports, [llength $unconstrained] without input or output delay" [concat $lines $unconstrained]

puts [format "      %-18s %d instances, %d slice instances, %d ports, %d SDC commands" \
    counts [llength $instances] [llength $slices] $port_count $sdc_count]

finish
