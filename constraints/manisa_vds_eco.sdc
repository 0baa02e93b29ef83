# The ECO revision's functional constraints, under the name that the base layout's run with the ECO budgets
# reads. Every port takes its delay once there, since a delay with a reference pin cannot be replaced.
source [file join [file dirname [info script]] manisa_vds_eco_func.sdc]
