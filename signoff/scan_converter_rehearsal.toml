include = ["signoff/scan_converter.limits.toml", "signoff/power_sources.toml"]
design = "tests/cases/eco_rehearsal/design.json"

# Rehearsal of a metal-only ECO on revision A, made by flow/eco_metal.tcl. equiv compares the layout
# with the patched RTL's synthesis, and the base layers, pins and outline must equal the release's.
[files]
synth = "build/eco_rehearsal/synth/1_synth.v"
odb = "build/eco_rehearsal/final.odb"
gds = "build/eco_rehearsal/final.gds"

[frozen]
start = "build/scan_converter/final.odb"
keep = ["base_layers", "pins", "outline"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The status counters' carry from the low into the high half needs 65,537 incomplete tiles, about
# 37 M cycles (140 s), so that run stands apart from the short bench runs.
[[extra_bench]]
top = "scan_converter_tb"
files = ["tb/scan_converter_tb.sv"]
plusargs = ["+test=incomplete_wrap +metal_stepping=2"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset_synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_acknowledge", "u_core_config.status_request", "u_ring_bridge.config_request", "u_ring_bridge.status_acknowledge"]
modes = ["func"]
reason = "four-phase request and acknowledge of the configuration and status channels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_config.core_alive", "u_ring_bridge.ring_alive"]
modes = ["func"]
reason = "each flag rises one cycle after its domain leaves reset and falls with that reset; the other domain takes it through a two-flop synchronizer and holds its side of the handshake idle while the flag is low"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.status_value", "u_core_config.status_index"]
to = ["u_ring_bridge.g_status[*].value", "u_ring_bridge.g_status[*].u_gate.u_cell.GATE"]
modes = ["func"]
reason = "status word and index are held in clk_core from the status request until the acknowledge; clk_ring captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.config_data", "u_ring_bridge.config_address", "u_ring_bridge.config_kind"]
modes = ["func"]
reason = "register and table words are held in clk_ring from the configuration request until the acknowledge; clk_core captures them only on the synchronized request"

# In shift the functional ports keep the budgets of their functional interface,
# so every port has a delay in both modes.
[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "voxel_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 8.0]           # test_mode bypasses the synchronizers: the tester drives the resets

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
