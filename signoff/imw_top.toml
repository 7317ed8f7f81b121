# ----------------------------------------------------------------
# imw_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------
include = "signoff/imw_top.limits.toml"
design = "designs/imw_top.json"

# The top holds the four slices' layout too, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/imw_top/1_synth.v"
odb = "build/imw_top/6_final.odb"
gds = "build/imw_top/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/imw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imw_top_shift.sdc"]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------
# Scan chain ends leave by half the core period in mission mode
[[timing.port]]
name = ["scan_out", "slice*_scan_out"]
modes = ["func"]
output_pct = [0.0, 50.0]

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------
# The block sits between the port framers on the north side and the fabric interface on the south side, so
# the chip's supply reaches its horizontal TopMetal2 straps only at their west and east ends, where they meet
# the chip's supply ring. Every strap is fed at both ends. The block below follows the routed layout: make
# top-power-sources writes it, and make top-power-check fails when it no longer matches.
# power sources: begin
# power sources: end

# ----------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------
# The routed slice's abstract and timing views, one corner a session, as the top flow copied them, and the
# routed slice's GDS.
[[macro]]
name = "imw_slice"
lef = "build/imw_top/slice/imw_slice.lef"
lib = { slow = "build/imw_top/slice/imw_slice_slow.lib", typical = "build/imw_top/slice/imw_slice_typical.lib", fast = "build/imw_top/slice/imw_slice_fast.lib" }
gds = "build/imw_slice/6_final.gds"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's six chains are stitched after global placement, in placement order"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to the next"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------
# The slices' reset pins come first, so that the reset entry below takes only the top's own synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx*_n"]
to = ["u_slice*.rst_core_n", "u_slice*.rst_rx_n"]
reason = "each slice releases its own resets through two-stage synchronizers in its domains"

[[crossing]]
scheme = "synchroniser"
from = ["complete_gray", "credit_gray", "discard_gray", "frame_error_gray", "u_egress.u_fifo.rd_gray_q",
        "u_egress.u_fifo.rd_binary_q[5]", "u_egress.u_fifo.u_wr_pointer_sync.async_in"]
reason = "Gray-coded counters and FIFO pointers, each bit into a two-stage synchronizer; the pointers' top Gray bit is merged with the binary one"

[[crossing]]
scheme = "synchroniser"
from = ["slot_toggle", "tap_start", "u_mbist_link.all_done_q"]
reason = "levels: the slot toggle, the march start and the march done, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["slot_info", "u_fabric_tx.aligned_q"]
reason = "slot number, sequence and alignment, held for a whole slot and taken at the synchronized slot toggle"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_fifo.g_entry[*].entry_q"]
reason = "egress FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["top_bist_fail", "u_slice*.bist_fail"]
reason = "fail bits, stable from the end of the march and sampled in tck only while the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "trst_n", "top_hold"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each domain"

# ----------------------------------------------------------------
# Macro models for simulation
# ----------------------------------------------------------------
# The testbench's own models behave as the kit's and can hold one bit stuck, for the march test's fail bits.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]
