include = ["signoff/manisa_vds_eco_1ghz.limits.toml", "signoff/manisa_vds_common.toml", "signoff/manisa_vds_eco_common.toml"]
design = "designs/manisa_vds_1ghz.json"
patience = 3

# The bank's sign-off run of the same grade
[vars]
bank_run = "build/signoff/vds_bank_1ghz"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/clk_1ghz.sdc", "constraints/manisa_vds_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clk_1ghz.sdc", "constraints/manisa_vds_eco_shift.sdc"]
