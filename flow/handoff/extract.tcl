read_db $::env(INPUT_DB)

# The platform's layer and via resistances, which the final stage also had loaded when it extracted
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
