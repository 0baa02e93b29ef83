# CLOCK
# No uncertainty: the top adds its own to every path through the bank's ports
create_clock -name clk -period $core_period [get_ports clk]

# DERATES
# Kept, because the top does not derate the setup and hold arcs of the views again
source [file join [file dirname [info script]] vds_bank_common.sdc]

# The views are written without a driving cell, which the timing model would count into every arc of the
# clock port, and with scan_en free, so that they hold the shift arcs of the scan ports beside the
# functional ones. The top picks the mode by its own case analysis.
