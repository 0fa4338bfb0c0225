# ============================================================================
# parallel_arcs.tcl : timer takes earliest arc for hold, latest for setup
# ============================================================================

# sta or openroad -no_init -no_splash -threads 1 -exit tests/views/parallel_arcs.tcl
# with VIEW_LIB naming the block's Liberty (tests/cases/parallel_arcs.lib)

# openroad links through its database, so it reads the LEFs first
if {[llength [info commands read_lef]]} {
    source build/tech/manifest.tcl
    read_lef $tech_lef
    read_lef [lindex $cell_lefs 1]
    read_lef tests/cases/parallel_arcs.lef
}
read_liberty build/tech/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $::env(VIEW_LIB)
read_verilog tests/cases/parallel_arcs.v
link_design parallel_top

create_clock -name clk -period 909 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {in mode}]

# ----------------------------------------------------------------------------
# Arrivals of the hold and setup checks
# ----------------------------------------------------------------------------

# register, check, edge, arrival (ps)
# Each pass is repeated with the block's d pin (port mode) held at 0 and
# at 1, the case analysis that would switch a when-conditioned arc off.
set expected {
    u_q_reg min rise 100    u_q_reg min fall 110
    u_q_reg max rise 300    u_q_reg max fall 310
    u_y_reg min rise  20    u_y_reg min fall  30
    u_y_reg max rise  60    u_y_reg max fall  70
}

set failures 0
foreach state {free 0 1} {
    if {$state ne "free"} {
        set_case_analysis $state [get_ports mode]
    }
    foreach {register side edge arrival} $expected {
        set ends [find_timing_paths -path_delay $side -${edge}_to [get_pins $register/D]]
        if {[llength $ends] != 1} {
            puts "FAIL $register $side $edge: no checked path (mode $state)"
            incr failures
            continue
        }
        set measured [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        set verdict [expr {abs($measured - $arrival) < 0.01 ? "ok  " : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s %-8s %-4s %-4s mode %-4s %7.1f ps, expected %5.1f" \
            $verdict $register $side $edge $state $measured $arrival]
    }
    if {$state ne "free"} {
        unset_case_analysis [get_ports mode]
    }
}

if {$failures} {
    puts "parallel_arcs: $failures of [expr {3 * [llength $expected] / 4}] arrivals wrong in $::env(VIEW_LIB)"
    exit 1
}
puts "parallel_arcs: pass, $::env(VIEW_LIB)"
