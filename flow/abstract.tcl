# Every layer that the block uses is closed over its whole outline, so the top routes only above it
read_db $::env(INPUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
