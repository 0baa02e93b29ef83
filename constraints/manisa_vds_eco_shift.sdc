# The ECO changes no budget of the shift mode, whose ports all keep 4 ns of the 10 ns period outside the block
source [file join [file dirname [info script]] manisa_vds_shift.sdc]
