# ----------------------------------------------------------------
# imw_slice.toml : sign-off configuration of the hardened slice
# ----------------------------------------------------------------
include = "signoff/imw_slice.limits.toml"
design = "designs/imw_slice.json"

[files]
synth = "build/imw_slice/1_synth.v"
odb = "build/imw_slice/6_final.odb"
gds = "build/imw_slice/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/imw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imw_slice_shift.sdc"]

# ----------------------------------------------------------------
# Port budgets, percent of the clock period at the slice pin
# ----------------------------------------------------------------
# Registered outputs leave by 25%
[[timing.port]]
name = ["inner_beat_data", "inner_beat_ctrl", "inner_offer", "bist_done", "bist_fail"]
modes = ["func"]
output_pct = [0.0, 75.0]

# Scan chain ends leave by 50%
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 50.0]

# Inputs from a neighbour's or the top's register arrive by 35%
[[timing.port]]
name = ["outer_beat_data", "outer_beat_ctrl", "bist_start", "slice_id", "scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 35.0]

# Grant from the top arrives by 55%, and leaves toward the outer slice 20% later
[[timing.port]]
name = ["inner_grant"]
modes = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["outer_grant"]
modes = ["func"]
output_pct = [0.0, 25.0]

# Offer of the outer slice arrives by 30% and leaves toward the top by 50%
[[timing.port]]
name = ["outer_offer"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["inner_far_offer"]
modes = ["func"]
output_pct = [0.0, 50.0]

# Port framer
[[timing.port]]
name = ["rx_data", "rx_valid", "rx_first"]
modes = ["func"]
input_ns = [0.8, 6.4]

[[timing.port]]
name = ["rx_ready"]
modes = ["func"]
output_ns = [0.0, 7.0]

# Scan shift, a quarter of the scan period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads, as at the top
[[timing.port]]
name = ["clk_core", "clk_rx"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after global placement, in placement order"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the port clock tree to the core clock tree"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------
# Each reset reaches the reset synchronizers of its own clock only. The other clock takes its level as data,
# through the clear handshake's synchronizers, and clears its registers on its own edges.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage*", "u_traffic_reset.stage*"]
modes = ["func"]
reason = "clk_core registers only: asynchronous assertion, release through a two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rx_n"]
to = ["u_rx_reset.stage*"]
modes = ["func"]
reason = "clk_rx registers only: asynchronous assertion, release through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives every register's reset from the pin"

# ----------------------------------------------------------------
# Macro models for simulation
# ----------------------------------------------------------------
# The testbench's own models behave as the kit's and can hold one bit stuck, for the march test's fail bits.
# The calendar macro is the top's; the slice is tested where it stands, inside the top.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_wr_pointer_sync.async_in", "u_rx_fifo.rd_gray_q", "u_rx_fifo.rd_binary_q[3]", "u_framing_sync.toggle_q"]
reason = "port FIFO Gray pointers and the framing event toggle, each into a two-stage synchronizer; synthesis shares the read pointer's top bit between its binary and Gray forms; only the clear handshake clears them, while the other side ignores them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.stage2", "u_traffic_reset.stage2", "u_port_link.far_ack_q", "u_port_link.main_request_q"]
reason = "levels: the port and traffic reset levels and the clear handshake's request and acknowledge, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].entry_q"]
to = ["u_bank0.write_data", "u_cell_writer.head_first_q"]
reason = "port FIFO words, read in clk_core only behind the synchronized write pointer that covers them"
