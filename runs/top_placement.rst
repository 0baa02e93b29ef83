=============
Top placement
=============

The top was placed ten times on the first synthesized netlist. The picture of
top-p10 is ``manisa_vds_placed.png``.

Drain column select (top-p3 to top-p5)
======================================

top-p3 missed by 413 ps on 333 endpoints. The 2:1 select of each drain
column's row register was the bank's ``drn_valid`` itself, which left the bank
late and fanned out to 257 register inputs across the north band::

    u_bank0/drn_valid                    526.0
    ... 13 buffers
    u_column0.u_row_reg.q[79]/D         1428.0   required 1015.2   slack -412.9

A setup repair after detailed placement brought the top's own paths to
+18.7 ps (top-p4, top-p5). The 91 endpoints still failing in top-p5 were the
banks' scan ports, timed against a bank view that charged the whole 580 ps
budget as the bank's setup and clock to output.

Bank views and the column registers (top-p6 to top-p10)
=======================================================

- The column now loads one row register per bank and selects after the
  registers, from a flop. The bank's own Liberty views replaced the budget
  view, and the scan feed-throughs passed (top-p6, +64.2 ps).
- top-p6 overflowed 787 global-route edges. About 2,200 repair buffers on the
  banks' drain rows had been pushed into the channels, because a buffer
  cannot stand on a bank.
- Holding each column's registers above its own banks (top-p7, top-p9) put
  them far from the 2,072-flop row buffer of the feature output, and slack fell
  to -245.7 ps at global route. Rejected.
- Leaving the drain rows unbuffered in placement (top-p8, repeated as top-p10)
  took the buffers from 2,088 to 903, the overflow to 0 and the slack to
  +97.1 ps.

Results of top-p10
==================

=============================== ==========================================
item                            top-p10
=============================== ==========================================
die                             425.682 x 319.140 um, aspect 1.334
channels between banks          11.928 um and 11.952 um
setup, func                     +97.1 ps, TNS 0 (+25.4 ps at global route)
hold, func (ideal clocks)       +19.8 ps
setup, shift                    +778.9 ps
global route                    no overflow, 8.8% usage
cells                           23,526 placed (8,949 flops), SLVT 0.3%
early sign-off                  lock, placement, exceptions, constrained
                                and sdc pass
=============================== ==========================================

Still failing: at global-route parasitics 80 of the 1,040 drain-row loads
break the 320 ps slew limit, worst 543 ps over the 225 um row from
``u_bank3``. The bank's drain ports drive with BUFx2. Not run: clock tree,
routing, the fast corner and flat timing across the levels. The bank views
come from the placed bank with an ideal clock.
