# PORT BUDGETS
# The scan ports carry no data in func, and are timed there like the coordinate and map stream on the same edge
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/map_write_log.sv", "tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "vds_bank"
report = "$bank_run/report.json"
lef = "$bank/vds_bank.lef"
gds = "build/vds_bank/final.gds"
lib = { slow = "$bank/vds_bank_SS.lib", typical = "$bank/vds_bank_TT.lib", fast = "$bank/vds_bank_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CLOCK CROSSINGS
# The four-phase handshakes between clk and pclk, each flag through a two-flop vds_sync in the receiving domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_core_config.cfg_ack", "u_core_config.core_fresh", "u_tile_control.snap_req", "u_apb.snap_ack"]
reason = "request, acknowledge and fresh flags of the configuration and status handshakes"

# Held words, sampled only in the window that the synchronised request opens
[[crossing]]
scheme = "qualified"
from = ["u_apb.staging_op", "u_apb.staging_probe_limit"]
to = ["u_core_config.pending_op", "u_core_config.pending_probe_limit"]
reason = "the staging register holds until the acknowledge returns; the core copies it while the synchronised cfg_req is high and cfg_ack low"

[[crossing]]
scheme = "qualified"
from = ["u_tile_control.snap_children", "u_tile_control.snap_parents", "u_tile_control.snap_dropped",
  "u_tile_control.snap_overflow", "u_tile_control.snap_errors"]
to = ["u_apb.last_children", "u_apb.last_parents", "u_apb.last_dropped", "u_apb.last_overflow", "u_apb.error_flags"]
reason = "the status snapshot holds while snap_req is high; the pclk side copies it on the synchronised request"

# RESETS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.u_sync.u_stage1"]
reason = "core reset pin into its two-flop synchroniser, which releases on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.u_sync.u_stage1"]
reason = "APB reset pin into its two-flop synchroniser, which releases on pclk"

# UNREAD INPUTS
# The child beat's bits outside the three 12-bit coordinates and the features, bit 0 of each coordinate
# (the parent key takes bits 11 to 1), the byte-address bits of the word-aligned APB address and the write
# data bits that no register holds are read by nothing, as the specification's port tables state.
[[allow]]
what = "unread_input"
names = [
  "s_child_tdata[0]", "s_child_tdata[12]", "s_child_tdata[13]", "s_child_tdata[14]", "s_child_tdata[15]", "s_child_tdata[16]",
  "s_child_tdata[28]", "s_child_tdata[29]", "s_child_tdata[30]", "s_child_tdata[31]", "s_child_tdata[32]", "s_child_tdata[44]",
  "s_child_tdata[45]", "s_child_tdata[46]", "s_child_tdata[47]", "s_child_tdata[48]", "s_child_tdata[49]", "s_child_tdata[50]",
  "s_child_tdata[51]", "s_child_tdata[52]", "s_child_tdata[53]", "s_child_tdata[54]", "s_child_tdata[55]", "s_child_tdata[56]",
  "s_child_tdata[57]", "s_child_tdata[58]", "s_child_tdata[59]", "s_child_tdata[60]", "s_child_tdata[61]", "s_child_tdata[62]",
  "s_child_tdata[63]", "paddr[0]", "paddr[1]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
  "pwdata[6]", "pwdata[7]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
  "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
  "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "bits that the specification's interface ignores: see the child stream and APB register tables"

# POWER
# Feed points of the chip's grid on M9 at the pitch that the specification assumes, 50 um for each rail,
# VSS half a pitch from VDD: 48 a rail, each on the strap of its net nearest to the grid line.
[power]
sources.VDD = [
  ["M9", 26.296, 50.0], ["M9", 26.296, 100.0], ["M9", 26.296, 150.0], ["M9", 26.296, 200.0], ["M9", 26.296, 250.0], ["M9", 26.296, 300.0],
  ["M9", 76.296, 50.0], ["M9", 76.296, 100.0], ["M9", 76.296, 150.0], ["M9", 76.296, 200.0], ["M9", 76.296, 250.0], ["M9", 76.296, 300.0],
  ["M9", 126.296, 50.0], ["M9", 126.296, 100.0], ["M9", 126.296, 150.0], ["M9", 126.296, 200.0], ["M9", 126.296, 250.0], ["M9", 126.296, 300.0],
  ["M9", 176.296, 50.0], ["M9", 176.296, 100.0], ["M9", 176.296, 150.0], ["M9", 176.296, 200.0], ["M9", 176.296, 250.0], ["M9", 176.296, 300.0],
  ["M9", 226.296, 50.0], ["M9", 226.296, 100.0], ["M9", 226.296, 150.0], ["M9", 226.296, 200.0], ["M9", 226.296, 250.0], ["M9", 226.296, 300.0],
  ["M9", 276.296, 50.0], ["M9", 276.296, 100.0], ["M9", 276.296, 150.0], ["M9", 276.296, 200.0], ["M9", 276.296, 250.0], ["M9", 276.296, 300.0],
  ["M9", 326.296, 50.0], ["M9", 326.296, 100.0], ["M9", 326.296, 150.0], ["M9", 326.296, 200.0], ["M9", 326.296, 250.0], ["M9", 326.296, 300.0],
  ["M9", 376.296, 50.0], ["M9", 376.296, 100.0], ["M9", 376.296, 150.0], ["M9", 376.296, 200.0], ["M9", 376.296, 250.0], ["M9", 376.296, 300.0],
]
sources.VSS = [
  ["M9", 45.046, 25.0], ["M9", 45.046, 75.0], ["M9", 45.046, 125.0], ["M9", 45.046, 175.0], ["M9", 45.046, 225.0], ["M9", 45.046, 275.0],
  ["M9", 95.046, 25.0], ["M9", 95.046, 75.0], ["M9", 95.046, 125.0], ["M9", 95.046, 175.0], ["M9", 95.046, 225.0], ["M9", 95.046, 275.0],
  ["M9", 145.046, 25.0], ["M9", 145.046, 75.0], ["M9", 145.046, 125.0], ["M9", 145.046, 175.0], ["M9", 145.046, 225.0], ["M9", 145.046, 275.0],
  ["M9", 195.046, 25.0], ["M9", 195.046, 75.0], ["M9", 195.046, 125.0], ["M9", 195.046, 175.0], ["M9", 195.046, 225.0], ["M9", 195.046, 275.0],
  ["M9", 245.046, 25.0], ["M9", 245.046, 75.0], ["M9", 245.046, 125.0], ["M9", 245.046, 175.0], ["M9", 245.046, 225.0], ["M9", 245.046, 275.0],
  ["M9", 295.046, 25.0], ["M9", 295.046, 75.0], ["M9", 295.046, 125.0], ["M9", 295.046, 175.0], ["M9", 295.046, 225.0], ["M9", 295.046, 275.0],
  ["M9", 345.046, 25.0], ["M9", 345.046, 75.0], ["M9", 345.046, 125.0], ["M9", 345.046, 175.0], ["M9", 345.046, 225.0], ["M9", 345.046, 275.0],
  ["M9", 395.046, 25.0], ["M9", 395.046, 75.0], ["M9", 395.046, 125.0], ["M9", 395.046, 175.0], ["M9", 395.046, 225.0], ["M9", 395.046, 275.0],
]
