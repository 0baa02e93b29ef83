# CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROL
# scan_en is low in functional operation, which leaves the chains and the gates' test enables idle
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vds_bank_common.sdc]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CHANNEL PORTS
# Registered at both ends. The top side takes at most 190 ps: clock to QN and the inverter that SDFH needs
# (90), then the four-way request fan-out or the drain row's 150 um over the northern bank (100); the 12 um
# channel adds next to nothing. The bank side takes at most 140 ps: an output flop's clock to QN, inverter and
# port buffer (an input needs 40). Of 1081 ps (1111 less uncertainty) 751 ps are spare and are split evenly,
# so 190 + 375 = 565 ps stand outside the bank on every port, the scan ports included. The 1 GHz grade keeps
# the 565 ps, which leave the bank 405 ps against the 140 ps that it needs.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
set core_late [port_reference clk max]
set core_early [port_reference clk min]
set channel_inputs [get_ports {rst_n req_valid req_key[*] req_row[*] req_feat[*] req_tag[*] cfg_* drn_start drn_credit scan_in[*]}]
set channel_outputs [get_ports {req_credit rsp_* drn_valid drn_data[*] drn_last scan_out[*]}]
set_input_delay {*}$core_late -max 565 $channel_inputs
set_input_delay {*}$core_early -min 0 $channel_inputs
set_output_delay {*}$core_late -max 565 $channel_outputs
set_output_delay {*}$core_early -min 0 $channel_outputs
