# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROL
# scan_en is high throughout shift, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vds_bank_common.sdc]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every port, scan or functional, has 4 ns of the 10 ns shift period outside the bank
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
set core_late [port_reference clk max]
set core_early [port_reference clk min]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_late -max 4000 $data_inputs
set_input_delay {*}$core_early -min 0 $data_inputs
set_output_delay {*}$core_late -max 4000 [all_outputs]
set_output_delay {*}$core_early -min 0 [all_outputs]
