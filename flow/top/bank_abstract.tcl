# Every layer that the bank uses is closed over its whole outline, so the top routes only M7 over it.
read_db $::env(BANK_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
