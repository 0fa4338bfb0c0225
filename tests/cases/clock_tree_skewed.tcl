# ============================================================================
# clock_tree_skewed.tcl : finished level with one register clocked late
# ============================================================================

# CASE_DB=DB CASE_OUT=OUT openroad -exit tests/cases/clock_tree_skewed.tcl
# checks/clock_tree.tcl must reject the result and name the register.

source build/tech/manifest.tcl
foreach library [concat $liberty(SS) $macro_liberty] {
    read_liberty $library
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "clock_tree_skewed: no scan flop found"
}
set clock_pin [$register findITerm CLK]
set net       [$clock_pin getNet]
set master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Six buffers delay the clock by far more than the skew limit.
for {set stage 0} {$stage < 6} {incr stage} {
    set buffer   [odb::dbInst_create $block $master skewed_buffer_$stage]
    set next_net [odb::dbNet_create $block skewed_net_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next_net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set net $next_net
}
$clock_pin disconnect
$clock_pin connect $net

puts "clock_tree_skewed_register [string map {\\ {}} [$register getName]]"
write_db $::env(CASE_OUT)
