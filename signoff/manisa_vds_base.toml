[vars]
bank = "build/vds_bank/views"

[files]
synth = "build/synth/manisa_vds/netlist.v"
def = "build/manisa_vds/final.def"
gds = "build/manisa_vds/final.gds"

# FAULTS
# Three more register stages in front of the map macros keep the function and move every map write from
# 12 to 15 cycles after the child's handshake, which only the testbench's map latency check can see
[[fault]]
patch = "tests/faults/map_write_delay.patch"
fails = "bench"

# drn_start held high after its first cycle reaches a bank that is clearing, which the top's drain start
# assertion must stop in every run
[[fault]]
patch = "tests/faults/drain_start_repeat.patch"
fails = "bench"

# Word 0 of the first map macro written in the fourth cycle after every core reset, with no child in flight,
# which the map latency watch must see in every run, reset_both's random start included
[[fault]]
patch = "tests/faults/map_write_after_reset.patch"
fails = "bench"
