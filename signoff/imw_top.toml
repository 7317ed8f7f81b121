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
# the chip's supply ring. Every strap is fed at both ends: VDD straps every 40 um from y = 54.36 um, VSS
# straps every 40 um from y = 34.36 um, each 3.6 um wide.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 54.36], ["TopMetal2", 5507.96, 54.36], ["TopMetal2", 1.0, 94.36], ["TopMetal2", 5507.96, 94.36],
  ["TopMetal2", 1.0, 134.36], ["TopMetal2", 5507.96, 134.36], ["TopMetal2", 1.0, 174.36], ["TopMetal2", 5507.96, 174.36],
  ["TopMetal2", 1.0, 214.36], ["TopMetal2", 5507.96, 214.36], ["TopMetal2", 1.0, 254.36], ["TopMetal2", 5507.96, 254.36],
  ["TopMetal2", 1.0, 294.36], ["TopMetal2", 5507.96, 294.36], ["TopMetal2", 1.0, 334.36], ["TopMetal2", 5507.96, 334.36],
  ["TopMetal2", 1.0, 374.36], ["TopMetal2", 5507.96, 374.36], ["TopMetal2", 1.0, 414.36], ["TopMetal2", 5507.96, 414.36],
  ["TopMetal2", 1.0, 454.36], ["TopMetal2", 5507.96, 454.36], ["TopMetal2", 1.0, 494.36], ["TopMetal2", 5507.96, 494.36],
  ["TopMetal2", 1.0, 534.36], ["TopMetal2", 5507.96, 534.36], ["TopMetal2", 1.0, 574.36], ["TopMetal2", 5507.96, 574.36],
  ["TopMetal2", 1.0, 614.36], ["TopMetal2", 5507.96, 614.36], ["TopMetal2", 1.0, 654.36], ["TopMetal2", 5507.96, 654.36],
  ["TopMetal2", 1.0, 694.36], ["TopMetal2", 5507.96, 694.36], ["TopMetal2", 1.0, 734.36], ["TopMetal2", 5507.96, 734.36],
  ["TopMetal2", 1.0, 774.36], ["TopMetal2", 5507.96, 774.36], ["TopMetal2", 1.0, 814.36], ["TopMetal2", 5507.96, 814.36],
  ["TopMetal2", 1.0, 854.36], ["TopMetal2", 5507.96, 854.36], ["TopMetal2", 1.0, 894.36], ["TopMetal2", 5507.96, 894.36],
  ["TopMetal2", 1.0, 934.36], ["TopMetal2", 5507.96, 934.36], ["TopMetal2", 1.0, 974.36], ["TopMetal2", 5507.96, 974.36],
  ["TopMetal2", 1.0, 1014.36], ["TopMetal2", 5507.96, 1014.36],
]
sources.VSS = [
  ["TopMetal2", 1.0, 34.36], ["TopMetal2", 5507.96, 34.36], ["TopMetal2", 1.0, 74.36], ["TopMetal2", 5507.96, 74.36],
  ["TopMetal2", 1.0, 114.36], ["TopMetal2", 5507.96, 114.36], ["TopMetal2", 1.0, 154.36], ["TopMetal2", 5507.96, 154.36],
  ["TopMetal2", 1.0, 194.36], ["TopMetal2", 5507.96, 194.36], ["TopMetal2", 1.0, 234.36], ["TopMetal2", 5507.96, 234.36],
  ["TopMetal2", 1.0, 274.36], ["TopMetal2", 5507.96, 274.36], ["TopMetal2", 1.0, 314.36], ["TopMetal2", 5507.96, 314.36],
  ["TopMetal2", 1.0, 354.36], ["TopMetal2", 5507.96, 354.36], ["TopMetal2", 1.0, 394.36], ["TopMetal2", 5507.96, 394.36],
  ["TopMetal2", 1.0, 434.36], ["TopMetal2", 5507.96, 434.36], ["TopMetal2", 1.0, 474.36], ["TopMetal2", 5507.96, 474.36],
  ["TopMetal2", 1.0, 514.36], ["TopMetal2", 5507.96, 514.36], ["TopMetal2", 1.0, 554.36], ["TopMetal2", 5507.96, 554.36],
  ["TopMetal2", 1.0, 594.36], ["TopMetal2", 5507.96, 594.36], ["TopMetal2", 1.0, 634.36], ["TopMetal2", 5507.96, 634.36],
  ["TopMetal2", 1.0, 674.36], ["TopMetal2", 5507.96, 674.36], ["TopMetal2", 1.0, 714.36], ["TopMetal2", 5507.96, 714.36],
  ["TopMetal2", 1.0, 754.36], ["TopMetal2", 5507.96, 754.36], ["TopMetal2", 1.0, 794.36], ["TopMetal2", 5507.96, 794.36],
  ["TopMetal2", 1.0, 834.36], ["TopMetal2", 5507.96, 834.36], ["TopMetal2", 1.0, 874.36], ["TopMetal2", 5507.96, 874.36],
  ["TopMetal2", 1.0, 914.36], ["TopMetal2", 5507.96, 914.36], ["TopMetal2", 1.0, 954.36], ["TopMetal2", 5507.96, 954.36],
  ["TopMetal2", 1.0, 994.36], ["TopMetal2", 5507.96, 994.36],
]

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
