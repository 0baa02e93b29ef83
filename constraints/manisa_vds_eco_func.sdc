# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROL
# scan_en is low in functional operation, which leaves the chains and the gates' test enables idle
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] manisa_vds_common.sdc]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]
set core_late [port_reference clk max]
set core_early [port_reference clk min]
set apb_late [port_reference pclk max]
set apb_early [port_reference pclk min]

# CHILD STREAM
# The voxelizer's longer wire in the next chip floorplan leaves 555 ps outside, on the west edge as before
set child_inputs [get_ports {s_child_tdata[*] s_child_tvalid s_child_tlast}]
set_input_delay {*}$core_late -max 555 $child_inputs
set_input_delay {*}$core_early -min 0 $child_inputs
set_output_delay {*}$core_late -max 555 [get_ports s_child_tready]
set_output_delay {*}$core_early -min 0 [get_ports s_child_tready]

# FEATURE STREAM
# The next layer's feature buffer moves east, and the stream's pins move with it to the east edge
set feature_outputs [get_ports {m_feat_tdata[*] m_feat_tvalid m_feat_tlast}]
set_output_delay {*}$core_late -max 580 $feature_outputs
set_output_delay {*}$core_early -min 0 $feature_outputs
set_input_delay {*}$core_late -max 580 [get_ports m_feat_tready]
set_input_delay {*}$core_early -min 0 [get_ports m_feat_tready]

# COORDINATE AND MAP STREAM
set map_outputs [get_ports {m_map_tdata[*] m_map_tuser[*] m_map_tvalid m_map_tlast}]
set_output_delay {*}$core_late -max 500 $map_outputs
set_output_delay {*}$core_early -min 0 $map_outputs
set_input_delay {*}$core_late -max 500 [get_ports m_map_tready]
set_input_delay {*}$core_early -min 0 [get_ports m_map_tready]

# SCAN PORTS
# South edge, timed like the map stream. With scan_en low only the path from each chain's last flop remains.
# Chain 63 holds the pclk registers, so its two ports are timed on pclk, as in the shift mode.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_late -max 500 [get_ports $core_scan_inputs]
set_input_delay {*}$core_early -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_late -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_early -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_late -max 500 [get_ports {scan_in[63]}]
set_input_delay {*}$apb_early -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$apb_late -max 500 [get_ports {scan_out[63]}]
set_output_delay {*}$apb_early -min 0 [get_ports {scan_out[63]}]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_late -max 4000 $apb_inputs
set_input_delay {*}$apb_early -min 0 $apb_inputs
set_output_delay {*}$apb_late -max 4000 $apb_outputs
set_output_delay {*}$apb_early -min 0 $apb_outputs
