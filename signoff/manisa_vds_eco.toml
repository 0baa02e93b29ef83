include = ["signoff/manisa_vds_eco.limits.toml", "signoff/manisa_vds_common.toml", "signoff/manisa_vds_eco_common.toml"]
design = "design.json"
patience = 3

# The bank's sign-off run of the same grade
[vars]
bank_run = "build/signoff/vds_bank"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clk_900mhz.sdc", "constraints/manisa_vds_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clk_900mhz.sdc", "constraints/manisa_vds_eco_shift.sdc"]
