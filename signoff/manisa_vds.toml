include = "signoff/manisa_vds.limits.toml"
design = "design.json"

[vars]
bank = "build/vds_bank/views"

[files]
synth = "build/synth/manisa_vds/netlist.v"
def = "build/manisa_vds/final.def"
gds = "build/manisa_vds/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manisa_vds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manisa_vds_shift.sdc"]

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
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "vds_bank"
lef = "$bank/vds_bank.lef"
gds = "build/vds_bank/final.gds"
lib = { slow = "$bank/vds_bank_SS.lib", typical = "$bank/vds_bank_TT.lib", fast = "$bank/vds_bank_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
