# ============================================================================
# scan_cut_chain.tcl : placed slice netlist with one scan chain cut
# ============================================================================

# Run by tests/scan/run.sh cpe_slice --bad, whose shift run must fail on
# this chain alone.

source flow/common/scan_check.tcl

read_db build/cpe_slice/4_place.odb

set block [ord::get_db_block]
set chain 1

lassign [scan_trace $chain] status order
if {$status ne "ok"} {
    error "scan_cut_chain: chain $chain is $status before the cut"
}

# middle flop's scan input tied low
set flop [lindex $order [expr {[llength $order] / 2}]]

set tie_net [odb::dbNet_create $block scan_cut_low]
set tie     [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_cut_tie]
[$tie findITerm L] connect $tie_net
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $tie_net
puts "scan_cut_chain: cut chain $chain at [$flop getName], flop [expr {[llength $order] / 2 + 1}] of [llength $order]"

write_verilog $::env(SCAN_CUT_NETLIST)
