# ============================================================================
# rtl.f : engine top sources
# ============================================================================

rtl/cpe_top.v
rtl/cpe_reset_sync.v
rtl/cpe_reset_register.v
rtl/cpe_sync.v

# APB3 and commands
rtl/cpe_apb_bridge.v
rtl/cpe_apb_regs.v
rtl/cpe_command.v

# curve, sequencer and spines
rtl/cpe_curve_store.v
rtl/cpe_prefix_adder.v
rtl/cpe_prefix_level.v
rtl/cpe_sequencer.v
rtl/cpe_broadcast_spine.v
rtl/cpe_spine_register.v
rtl/cpe_book_stage.v
rtl/cpe_quote_merge.v
rtl/cpe_skid_buffer.v

# clock gate on the kit's ICG cell
flow/common/cells/cpe_clock_gate.v
