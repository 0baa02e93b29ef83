=======================================
Base layout timed with the ECO budgets
=======================================

Run top-e1 times the routed base top of top-s4 flat, with the banks' netlists
and parasitics, at SS under the ECO revision's port budgets (555 ps on the
child stream, 580 ps on the feature stream, ``constraints/manisa_vds_eco.sdc``).
The feature pins stay on the north edge, so the wire to the east edge is left
out. The run fails by 65.3 ps, which is what the ECO must mend::

    m_feat_tready (input, 580 ps external)         1087.9
    7 hold buffers and the port buffer             1365.0
    AOI21, NOR2, AND2, OR2, INV, AO332, AND2       1581.2
    u_feat_out.read_ptr[1]/D, clock at 458.3 ps     required 1515.9   slack -65.3

- ``m_feat_tready`` feeds the output stage's pointer logic with no register
  ahead of it, and hold repair put seven buffers on it against the 0 ps
  minimum input delay (244 ps).
- The capturing flop sees the clock at 458.3 ps, 50 ps before the mean
  arrival of 507.9 ps that the port budgets count from.

The ECO must find the 65 ps on this input, for example by checking which of
the seven hold buffers the fast corner still needs, and by moving the output
stage's clock leaf closer to the mean arrival. Neither was tried here. The child stream passes with the 555 ps
budget: its inputs go straight to the input flops at the west pins. The
worst setup of paths into and out of the banks is +140.0 and +138.1 ps, and
hold is +11.3 ps.
