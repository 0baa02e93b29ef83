# Sourced by the ECO's edit once the limits are repaired. laypnr's timing repair moves cells along late paths
# unless told not to, and no cell of the base may move, so -skip_cell_moves. -few_cells keeps setup repair to
# steps that change a few cells at a time, and -skip_last_gasp leaves out the finish that may change the clock
# tree. The hold margin is the edit's.
repair_timing -setup -hold -hold_margin $hold_margin -few_cells -skip_cell_moves -skip_last_gasp
