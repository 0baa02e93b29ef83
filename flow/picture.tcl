foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Cells, macros and blockages only: the supply straps would hide the placement
save_image -resolution 0.1 -display_option {Layers/* false} $::env(OUTPUT_PNG)
