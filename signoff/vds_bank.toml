include = ["signoff/vds_bank.limits.toml", "signoff/vds_bank_common.toml"]
design = "designs/vds_bank.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clk_900mhz.sdc", "constraints/vds_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clk_900mhz.sdc", "constraints/vds_bank_shift.sdc"]
