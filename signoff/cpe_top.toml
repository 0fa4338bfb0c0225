# =============================================================================
# cpe_top.toml : sign-off configuration of the engine's top level
# =============================================================================

include = ["signoff/cpe_top.limits.toml", "signoff/cpe_top.power_sources.toml"]
design  = "designs/cpe_top.json"
patience = 6

[files]
synth = "build/cpe_top/1_synth.v"
odb   = "build/cpe_top/7_final.odb"
gds   = "build/cpe_top/7_final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/cpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpe_top.shift.sdc"]

# other ports: scan, clocks and resets, and every port in shift mode
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "cpe_slice"
lef  = "build/cpe_slice/cpe_slice.lef"
gds  = "build/cpe_slice/7_final.gds"
lib  = { slow = "build/cpe_slice/cpe_slice.slow.lib", fast = "build/cpe_slice/cpe_slice.fast.lib", typical = "build/cpe_slice/cpe_slice.typical.lib" }

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched into chains after global placement"

# unread inputs
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "The widest field that the APB register block writes to a slice is 15 bits; write data bits 15 to 31 are ignored (rtl/cpe_apb_regs.v, request_wdata)."

[[allow]]
what   = "unread_input"
names  = ["curve_data[46]", "curve_data[47]", "curve_data[48]", "curve_data[49]", "curve_data[50]", "curve_data[51]", "curve_data[52]", "curve_data[53]", "curve_data[54]", "curve_data[55]", "curve_data[56]", "curve_data[57]", "curve_data[58]", "curve_data[59]", "curve_data[60]", "curve_data[61]", "curve_data[62]", "curve_data[63]"]
reason = "Bits 46 to 63 of the curve beat are reserved and ignored on input (specification section 2, Table 2)."

# crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "outside reset pins, each sampled by its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_toggle_reg", "u_apb_bridge.acknowledge_toggle_reg"]
reason = "APB bridge toggle handshake: the request toggle (pclk) and the acknowledge toggle (clk) each enter a two-stage synchronizer of the other clock (rtl/cpe_apb_bridge.v)"

[[crossing]]
scheme = "reset"
from   = ["u_bridge_reset.rst_n_reg", "u_pclk_reset_sync.stage2_reg"]
reason = "each domain's reset reaches the other domain only through that domain's reset synchronizer (u_clk_reset_sync in pclk, u_pclk_reset_sync in clk)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_index[*]_reg", "u_apb_bridge.held_wdata[*]_reg", "u_apb_bridge.held_write_reg"]
reason = "the held request is written with the request toggle and read in clk only while the synchronized toggle differs from the acknowledge (pending)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_data_clk[*]_reg", "u_apb_bridge.response_error_clk_reg"]
reason = "the response registers change only with the acknowledge toggle and are taken into apb_prdata and apb_pslverr after the synchronized toggle ends the wait"

[[crossing]]
scheme = "static"
from   = ["gen_slice[*].u_slice.qt_data[11]", "gen_slice[*].u_slice.qt_data[12]", "gen_slice[*].u_slice.qt_data[13]", "gen_slice[*].u_slice.qt_data[14]", "gen_slice[*].u_slice.qt_data[15]"]
reason = "constant zero outputs of each slice, which its views give no timing arc: instrument bits 11 to 15 of the quote with at most eight slices (specification section 2, Table 5)"
