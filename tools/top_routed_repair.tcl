# Sourced by the top's detailed-route stage once the router is done. On extracted wires the top's deep,
# padded clock tree shows setup and hold misses that global routes did not foretell, most of them on hold
# buffers that the earlier repairs put on short paths. laypnr repairs them on extracted parasitics and routes
# the changes, with 5 ps of hold in hand. Its antenna pass is skipped, since the technology LEF has no
# antenna rules and check_antennas refuses to run without them (ANT-9700).
repair_routed_timing -hold_margin 5 -skip_antennas \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
