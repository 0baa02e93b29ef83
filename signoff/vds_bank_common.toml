[files]
synth = "build/synth/vds_bank/netlist.v"
def = "build/vds_bank/final.def"
gds = "build/vds_bank/final.gds"

# PORT BUDGETS
# Derived from the top's floorplan in the bank's functional constraints: 565 ps outside the bank on every
# channel port, since every bank input goes to a flop and every output leaves one.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The bank is tested where it stands, in the chip's testbench, which also builds the top's map memories
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/map_write_log.sv", "tb/models/fakeram7_2048x39.v"]

# BANK BENCH
# The top never sends a request while a bank drains, so the bank's own bench drives the next tile's requests
# from the drn_start cycle on and checks rsp_idle cycle by cycle, which the chip bench cannot see.
[[extra_bench]]
top = "vds_bank_tb"
files = ["tb/vds_bank_tb.sv"]
plusargs = ["+test=overlap +seed=1", "+test=overlap +seed=2", "+test=separate +seed=3"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
