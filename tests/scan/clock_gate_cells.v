// ============================================================================
// clock_gate_cells.v : kit ICG cell models for the scan run
// ============================================================================

// Liberty gives these cells as integrated clock gates, which read_liberty
// leaves out. The enable latch is transparent while CLK is low.
`define SCAN_ICG_MODEL(NAME) \
module NAME ( \
    input  wire CLK, \
    input  wire ENA, \
    input  wire SE, \
    output wire GCLK \
); \
    reg open_latched; \
    always_latch begin \
        if (!CLK) begin \
            open_latched = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & open_latched; \
endmodule

`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
