# CONSTRAINTS BEHIND THE TREE
# As in the bank's stages, the repairs see scan_en free, so that the chains' hold checks are repaired. At the
# top scan_en also reaches the pclk chain, and its setup budget is that of the shift mode's 10 ns period,
# which sign-off times on its own. Its setup paths are left out here and its hold paths kept.
#
# A hold margin, where a repair asks for one, is taken off the early budget of every input timed on clk.
# Sign-off refers the budgets to the mean of the top's registers, the flat timing to the mean of all
# registers. In release 1.1 the top's registers took the clock about 14 ps after the banks' on average, and
# a scan input read -0.3 ps of hold in the flat timing where sign-off read +8.3 ps. The tree now balances
# them to the banks' mean arrival, and the margin stays.
proc read_constraints {{hold_margin 0}} {
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[port_reference clk max] -max 0 [get_ports scan_en]
  set_input_delay {*}[port_reference clk min] -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$hold_margin > 0} {
    set inputs [get_ports {s_child_tdata[*] s_child_tvalid s_child_tlast m_feat_tready m_map_tready}]
    for {set chain 0} {$chain < 63} {incr chain} {
      lappend inputs [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[port_reference clk min] -min [expr {-$hold_margin}] $inputs
  }

  # Inputs that nothing reads (the ignored child bits, the byte-address bits and the unused write data) time
  # nothing. The timer counts such a port as an unconstrained endpoint once its delay refers to a register's
  # clock pin, so these take a delay on their clock alone.
  set apb_inputs [get_ports {paddr[*] pwdata[*]}]
  foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]]} continue
    set clock [expr {$port in $apb_inputs ? "pclk" : "clk"}]
    set_input_delay -clock $clock -max 0 $port
    set_input_delay -clock $clock -min 0 $port
  }
}
read_constraints
