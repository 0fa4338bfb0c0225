# ============================================================================
# cell_kinds_stray.tcl : routed level with a buffer of no known kind
# ============================================================================

# CASE_DB=DB CASE_OUT=OUT openroad -no_init -no_splash -exit tests/cases/cell_kinds_stray.tcl
# flow/common/cell_kinds.tcl must reject the result, because no flow step
# gives a buffer the name spare_buffer.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare_buffer

write_db $::env(CASE_OUT)
puts "cell_kinds_stray: spare_buffer added to [$block getName]"
