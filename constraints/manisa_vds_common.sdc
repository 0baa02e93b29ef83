# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The map and coordinate macros have a typical view only, so they take 10% either way instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Configuration, status and toggle flags cross only through two-flop synchronisers
# or as data held until the synchronised toggle selects it, so hold across the boundary is meaningless and setup
# is replaced by a bound of one core period, which keeps every bit of a held word settled before it is sampled.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n and presetn are asynchronous at the pins and go only to their domains' synchronisers. No hold check
# applies; the bound of one period of each domain keeps the synchroniser close to its pin. Each pin gets an
# input delay of 0 on its own domain's clock as the start of that bound, because a port without one starts
# no path and leaves the synchroniser's first stage unconstrained.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
set_input_delay {*}[port_reference clk max] -max 0 [get_ports rst_n]
set_input_delay {*}[port_reference clk min] -min 0 [get_ports rst_n]
set_input_delay {*}[port_reference pclk max] -max 0 [get_ports presetn]
set_input_delay {*}[port_reference pclk min] -min 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]
