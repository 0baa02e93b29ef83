set_thread_count 4

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# CONSTRAINTS AND WIRES
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Tracks exist once the floorplan is made
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
