set_thread_count 4

# LIBRARIES BY CORNER
# Setup is judged at the slow corner and hold at both, so the stages from the clock tree on load the fast
# libraries beside the slow ones. The macro's one typical view serves both.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(INPUT_DB)

# CONSTRAINTS
# Behind the tree the port budgets count from the registers' mean clock arrival, which the SDC finds once
# ::clock_tree_built is set. scan_en is let free here, so the repairs see the shift paths too: the functional
# mode holds it at 0 and would hide the hold checks of the chains. It then takes the budget of the other
# channel inputs.
proc read_constraints {} {
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[port_reference clk max] -max 565 [get_ports scan_en]
  set_input_delay {*}[port_reference clk min] -min 0 [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# WIRES
# Clock wires are estimated with M5's resistance, well under the platform's figure, which suits the lower layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
