# ============================================================================
# cpe_top.shift.sdc : engine top-level constraints, scan shift mode
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty.

# The end-of-life factor multiplies the OCV factor (late 1.05 x 1.06 at the
# slow corner, early 0.95 x 0.96 at the fast one), which is slightly more than
# adding them. A session that holds both corners applies both factors,
# because OpenSTA keeps one set of derates for all corners.
set corner_roles $::SIGNOFF_ROLE

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Limits and derates
# ----------------------------------------------------------------------------

set_max_transition             90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

set_operating_conditions -analysis_type on_chip_variation

set cell_late  [expr {1.05 * ("slow" in $corner_roles ? 1.06 : 1.0)}]
set cell_early [expr {0.95 * ("fast" in $corner_roles ? 0.96 : 1.0)}]

set_timing_derate -late  $cell_late  -cell_delay
set_timing_derate -early $cell_early -cell_delay
set_timing_derate -late  1.05       -net_delay
set_timing_derate -early 0.95       -net_delay

# The SRAM macros sit inside the slices and take their 10% there.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is held high while the chains shift, which also opens every
# clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

# Instrument bits 11 to 15 of each slice's quote are constant zero with at
# most eight slices (specification section 2, Table 5). The slice's views
# give those outputs no timing arc, so their merge registers would be
# unconstrained; the constant is stated here instead.
set_case_analysis 0 [get_pins {gen_slice[*].u_slice/qt_data[11] gen_slice[*].u_slice/qt_data[12] gen_slice[*].u_slice/qt_data[13] gen_slice[*].u_slice/qt_data[14] gen_slice[*].u_slice/qt_data[15]}]

# Bits 8 to 10 are the slice number (Table 5), which each slice takes from
# its cfg_slice pins, tied by the top to its index. The views time those
# outputs from cfg_slice by a combinational arc, and a tied input gives no
# arrival, so their merge registers were unconstrained (18 endpoints, run
# 23). Each slice's number is stated here instead, its zero bits first.
set slice_number_pins {0 {} 1 {}}
foreach slice [get_cells gen_slice[*].u_slice] {
    regexp {gen_slice\[([0-9]+)\]} [get_full_name $slice] -> index
    foreach bit {0 1 2} {
        dict lappend slice_number_pins [expr {($index >> $bit) & 1}] "[get_full_name $slice]/qt_data\[[expr {8 + $bit}]\]"
    }
}
set_case_analysis 0 [get_pins [dict get $slice_number_pins 0]]
# and then its one bits
set_case_analysis 1 [get_pins [dict get $slice_number_pins 1]]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         10                                [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------

# The functional interfaces keep their budgets in shift.

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Curve ingress, from the curve-build block in the notch
set_input_delay  {*}$clk_outside -max 320 [get_ports {curve_valid curve_data*}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {curve_valid curve_data*}]
set_output_delay {*}$clk_outside -max 320 [get_ports curve_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports curve_ready]

# Quote egress
set_input_delay  {*}$clk_outside -max 455 [get_ports quote_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports quote_ready]
set_output_delay {*}$clk_outside -max 455 [get_ports {quote_valid quote_data*}]
set_output_delay {*}$clk_outside -min 0   [get_ports {quote_valid quote_data*}]

# Book load
set_input_delay  {*}$clk_outside -max 410 [get_ports {book_valid book_data*}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {book_valid book_data*}]
set_output_delay {*}$clk_outside -max 410 [get_ports book_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports book_ready]

# APB3
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester drives and strobes the scan ports at half a period of the
# 10 ns shift clocks. The last chain holds the pclk registers.
set pclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_outside  -max 5000 [get_ports [concat scan_en $clk_scan_in]]
set_input_delay  {*}$clk_outside  -min 0    [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$clk_outside  -max 5000 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside  -min 0    [get_ports $clk_scan_out]
set_input_delay  {*}$pclk_outside -max 5000 [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay  {*}$pclk_outside -min 0    [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$pclk_outside -max 5000 [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$pclk_outside -min 0    [get_ports "scan_out\[$pclk_chain\]"]

# ----------------------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------------------

set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n is asynchronous and feeds only its synchronizer: one clk period
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]

# rst_n: the synchronizer resolves either edge, so no hold check
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and feeds only its synchronizer: one clk period
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]

# presetn: the synchronizer resolves either edge, so no hold check
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The APB registers reach the clk domain through handshake synchronizers
# with held data. One clk period bounds each crossing, so that held data
# settles before its synchronized request or acknowledge.

# clk to pclk: held data and toggles, one clk period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# clk to pclk: captured by synchronizers or after them, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk: held data and toggles, one clk period
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# pclk to clk: captured by synchronizers or after them, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
