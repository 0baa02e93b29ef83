# CLOCKS
# No uncertainty: the chip adds its own to every path through the block's ports
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST CONTROL
# The chip times the block as it is used, in functional operation, so the views hold the functional arcs
set_case_analysis 0 [get_ports scan_en]

# DERATES
# Those of manisa_vds_common.sdc, kept because the chip does not derate the setup and hold arcs of the views
# again. The common file cannot be sourced here, since it also sets the driving cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# The views are written without the driving cells and loads of the functional constraints, because the timing
# model would count the clock port's driving cell into every arc. The port budgets and the bounds between clk
# and pclk are left out too, since a model keeps only the arcs between its ports and its registers. Without
# the reset exceptions, rst_n and presetn keep plain setup and hold arcs to their synchronisers, which the
# chip may leave untimed, as both pins are asynchronous.
