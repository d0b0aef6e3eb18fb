include = ["signoff/scan_converter.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Revision B: revision A with the south strip given up (flow/strip.tcl). equiv proves it equal to
# revision A's final netlist, scan included.
[files]
synth = "build/scan_converter/final.v"
odb = "build/scan_converter_strip/final.odb"
gds = "build/scan_converter_strip/final.gds"

[frozen]
start = "build/scan_converter/final.odb"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["clk_ring", "rst_ring_n", "ring_*", "scan_en", "test_mode", "scan_in*", "scan_out*"]
reason = "the south pins rise with the edge by the strip's depth, in the same order and spacing"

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
plusargs = ["+test=incomplete_wrap"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched by revision A's flow after placement and are part of the netlist that revision B starts from; the RTL declares the ports and ties scan_out low"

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
reason = "each flag rises one cycle after its domain leaves reset and falls with that reset; the other domain takes it through a two-flop synchronizer and, while the flag is low, starts no transfer and captures none, while a request already raised stays up with its data held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.register_held", "u_ring_bridge.registers_waiting"]
modes = ["func"]
reason = "level flags of the configuration channel, each from a flop through a two-flop synchronizer: register_held stops the ring side from starting a register word while the core holds one, and registers_waiting holds a volume_start header back while register words are on their way; a late sample only delays a transfer or a header by a cycle"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.status_value", "u_core_config.status_index"]
to = ["u_ring_bridge.g_status[*].value", "u_ring_bridge.g_status[*].u_gate.u_cell.GATE"]
modes = ["func"]
reason = "status word and index are loaded only by the send flop, which a reset clears and which is set only while no transfer is in flight, so they are held in clk_core from the status request until the acknowledge, across a core reset too; clk_ring captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.config_data", "u_ring_bridge.config_address", "u_ring_bridge.config_kind"]
modes = ["func"]
reason = "register and table words are loaded only when a request starts and are held in clk_ring until the acknowledge, across a ring reset too, since their clock gate is closed in reset; clk_core takes at most one word per request and only on the synchronized request"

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

# Hand-off views, committed in views/ and written again by make views
[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip.lef"
committed = "views/scan_converter_strip.lef"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip.pins"
committed = "views/scan_converter_strip.pins"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip_slow.lib"
committed = "views/scan_converter_strip_slow.lib"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip_typ.lib"
committed = "views/scan_converter_strip_typ.lib"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip_fast.lib"
committed = "views/scan_converter_strip_fast.lib"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip_shift_slow.lib"
committed = "views/scan_converter_strip_shift_slow.lib"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip_shift_typ.lib"
committed = "views/scan_converter_strip_shift_typ.lib"

[[rebuilt]]
built = "build/scan_converter_strip/views/scan_converter_strip_shift_fast.lib"
committed = "views/scan_converter_strip_shift_fast.lib"
