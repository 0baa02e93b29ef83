# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROL
# scan_en is high throughout shift, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] manisa_vds_common.sdc]

# PORTS
# Every port has 4 ns of the 10 ns shift period outside the block. Chain 63 holds the pclk registers and every
# other chain, those of the banks included, holds clk registers.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
set core_late [port_reference clk max]
set core_early [port_reference clk min]
set apb_late [port_reference pclk max]
set apb_early [port_reference pclk min]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {s_child_tdata[*] s_child_tvalid s_child_tlast m_feat_tready m_map_tready scan_en} $core_scan_inputs]]
set core_outputs [get_ports [concat {s_child_tready m_feat_tdata[*] m_feat_tvalid m_feat_tlast m_map_tdata[*] m_map_tuser[*] m_map_tvalid m_map_tlast} $core_scan_outputs]]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[63]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[63]}]

set_input_delay {*}$core_late -max 4000 $core_inputs
set_input_delay {*}$core_early -min 0 $core_inputs
set_output_delay {*}$core_late -max 4000 $core_outputs
set_output_delay {*}$core_early -min 0 $core_outputs
set_input_delay {*}$apb_late -max 4000 $apb_inputs
set_input_delay {*}$apb_early -min 0 $apb_inputs
set_output_delay {*}$apb_late -max 4000 $apb_outputs
set_output_delay {*}$apb_early -min 0 $apb_outputs
