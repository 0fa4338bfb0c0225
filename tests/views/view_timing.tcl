# ============================================================================
# view_timing.tcl : top timed through one slice view, one corner
# ============================================================================

# VIEW_CORNER=slow VIEW_LIB=FILE sta -no_init -no_splash -exit tests/views/view_timing.tcl

set corner  $::env(VIEW_CORNER)
set library [dict get {slow SS fast FF} $corner]

source build/tech/manifest.tcl
suppress_msg 1212
suppress_msg 1140
foreach file [concat $liberty($library) $macro_liberty] {
    read_liberty $file
}
read_liberty $::env(VIEW_LIB)
read_verilog build/cpe_top/7_final.v
link_design cpe_top

# The SDC sees only this corner's role, as in sign-off.
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $library SIGNOFF_ROLE $corner] {
    set ::$name      $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source constraints/cpe_top.func.sdc
set_propagated_clock [all_clocks]
read_spef build/cpe_top/7_final.$corner.spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set side [dict get {slow max fast min} $corner]

proc summary {label ends} {
    set worst inf
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr failing
        }
    }
    return [format "%s_timed %d %s_failing %d %s_worst %.2f" \
        $label [llength $ends] $label $failing $label $worst]
}

# Sum up each set of path ends at once, because the next search frees
# the ends of the last.

# quote merge skid registers
set skid [get_pins u_quote_merge*skid*_reg/D]
set skid_figures [summary skid [find_timing_paths -path_delay $side -to $skid \
    -group_path_count 100000 -endpoint_path_count 1]]

# every path that leaves a slice
set slices [get_cells * -filter "ref_name == cpe_slice"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
set slice_figures [summary slice [find_timing_paths -path_delay $side -through $slice_outputs \
    -group_path_count 100000 -endpoint_path_count 1]]

# every path that ends in a slice
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set entry_figures [summary entry [find_timing_paths -path_delay $side -to $slice_inputs \
    -group_path_count 100000 -endpoint_path_count 1]]

puts [format "RESULT corner %s check %s %s %s %s design_worst %.2f design_failing %d" \
    $corner $side $skid_figures $slice_figures $entry_figures \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::endpoint_violation_count $side]]

report_checks -path_delay $side -to $skid -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1
report_checks -path_delay $side -through $slice_outputs -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1
report_checks -path_delay $side -to $slice_inputs -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1
