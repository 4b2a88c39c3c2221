# Files, macros, port budgets, modes and benches of the top, shared by the
# release and traffic configurations of both speed grades. Each of those
# names its grade's design file and gives the core period, which the modes
# pass to the constraints.

# The routed layout and the synthesized netlist; -D layout=build/... judges
# an earlier stage or another build folder instead
[vars]
layout = "build/top/final"
synth = "build/synth/gangkhar_ec/netlist.v"
partition_views = "build/top/abstract"
partition_layout = "build/partition/final"

[files]
synth = "${synth}"
def = "${layout}.def"
gds = "${layout}.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Budgets that the specification leaves to the implementation: the sample
# ports keep their functional budgets in shift, the scan ports get half the
# period outside shift, and clocks and resets get the common driver and load
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "can_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/gangkhar_ec_func.sdc"]
vars = { CORE_PERIOD_NS = "${core_period}" }

[[mode]]
name = "shift"
sdc = ["constraints/gangkhar_ec_shift.sdc"]
vars = { CORE_PERIOD_NS = "${core_period}" }

[[mode]]
name = "capture"
sdc = ["constraints/gangkhar_ec_capture.sdc"]
vars = { CORE_PERIOD_NS = "${core_period}" }

# In the test modes test_mode holds both synchronized resets inactive, so the
# raw resets reach only the synchronizer flops, whose outputs are masked
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode forces the outputs of both reset synchronizers inactive in the test modes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous board resets, released through ec_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_core.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each taken by a two-flop ec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata", "u_reg_core.read_hold"]
reason = "the port's hold registers are loaded only from an idle core side with both levels low (after a register reset of the minimum length too, since the core side abandons its access within six core_clk cycles), and the read hold only while the acknowledge level is low. Each is held still while the level that announces it is up, and read only after that level has passed its synchronizer"

# The scan muxes of the partitions' chains sit inside their abstracts, where the
# search cannot see scan_en hold them on their data inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is low in func and capture, so every partition chain ignores its scan_in pin there; the chains shift only in shift mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after a first placement; the RTL ties scan_out low."

# The adaptation hold's runs, beside the bench's twelve
[[extra_bench]]
top = "gangkhar_ec_tb"
files = ["tb/gangkhar_ec_tb.sv"]
plusargs = ["+test=hold", "+test=hold_all", "+test=hold_phases", "+test=hold_edges", "+test=hold_resets"]

# Settings writes at each edge around the start of an error message
[[extra_bench]]
top = "gangkhar_ec_settings_tb"
files = ["tb/gangkhar_ec_settings_tb.sv"]
plusargs = ["+test=delta_edges", "+test=settings_edges"]

# The hold of every line in one write, and settings writes against messages
# that wait behind a window or another message
[[extra_bench]]
top = "gangkhar_ec_hold_all_tb"
files = ["tb/gangkhar_ec_hold_all_tb.sv"]
plusargs = ["+test=hold_all_traffic", "+test=hold_all_edges", "+test=hold_all_lines", "+test=hold_all_registers",
            "+test=queued_delta", "+test=queued_settings"]

# The first reference taken after a reset in traffic, one edge either side,
# and settings writes against an error message behind a partition 3 window
# that has just turned urgent
[[extra_bench]]
top = "gangkhar_ec_exact_edges_tb"
files = ["tb/gangkhar_ec_exact_edges_tb.sv"]
plusargs = ["+test=ready_edge", "+test=urgent_window"]

# A register reset of each length from 160 to 280 ns while a RAM_DATA0 read
# waits behind a burst of error messages and urgent windows, then a write,
# a read of ID or the whole RAM read again as the first access after it
[[extra_bench]]
top = "gangkhar_ec_regport_reset_tb"
files = ["tb/gangkhar_ec_regport_reset_tb.sv"]
plusargs = ["+test=fetch_write", "+test=fetch_id", "+test=fetch_repeat"]

# A case whose error messages leave the solver's queue pointers away from
# entry 0, replayed after power-up and again after a core reset alone or
# both resets, each replay held to the model's cancelled samples
[[extra_bench]]
top = "gangkhar_ec_queue_reset_tb"
files = ["tb/gangkhar_ec_queue_reset_tb.sv"]
plusargs = ["+test=core_reset", "+test=both_resets"]

# Every RTL clock gate opens on exactly the edges its stage loads, counted
# against the samples, messages and register transfers that pass the ports.
# The register port run writes every settings register and makes error
# messages wait behind each other and behind urgent windows.
[[extra_bench]]
top = "gangkhar_ec_gating_tb"
files = ["tb/gangkhar_ec_tb.sv", "tb/gangkhar_ec_gating_tb.sv"]
plusargs = ["+test=traffic", "+test=deadline", "+test=regport"]
