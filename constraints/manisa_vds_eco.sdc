source [file join [file dirname [info script]] manisa_vds_func.sdc]

# ECO BUDGETS
# The base layout is timed with the budgets of the ECO revision before its clock tree is frozen: the
# voxelizer's longer wire leaves 555 ps of the child stream outside, and the feature stream, moved to the
# east edge, 580 ps. The feature pins stay where the base revision has them, so this run leaves out only
# the wire from the north edge to the east one.
set_input_delay {*}$core_clock -max 555 $child_inputs
set_output_delay {*}$core_clock -max 555 [get_ports s_child_tready]
set_output_delay {*}$core_clock -max 580 $feature_outputs
set_input_delay {*}$core_clock -max 580 [get_ports m_feat_tready]
