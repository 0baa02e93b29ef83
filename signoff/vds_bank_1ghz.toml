include = ["signoff/vds_bank_1ghz.limits.toml", "signoff/vds_bank_common.toml"]
design = "designs/vds_bank_1ghz.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clk_1ghz.sdc", "constraints/vds_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clk_1ghz.sdc", "constraints/vds_bank_shift.sdc"]
