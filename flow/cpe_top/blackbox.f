# ============================================================================
# blackbox.f : hardened slice, read for its ports
# ============================================================================

rtl/cpe_slice.v
