# ============================================================================
# rtl.f : pricing slice sources
# ============================================================================

rtl/cpe_slice.v
rtl/cpe_slice_control.v
rtl/cpe_delta_tables.v

# lanes
rtl/cpe_lane.v
rtl/cpe_lane_stream.v
rtl/cpe_lane_index.v
rtl/cpe_lane_math.v
rtl/cpe_lane_fifo.v
rtl/cpe_book_ram.v

# price engine and emission
rtl/cpe_price_engine.v
rtl/cpe_price_ram.v
rtl/cpe_price_emit.v

# arithmetic
rtl/cpe_carry_save.v
rtl/cpe_prefix_adder.v
rtl/cpe_prefix_level.v

# clock gate on the kit's ICG cell
flow/common/cells/cpe_clock_gate.v
