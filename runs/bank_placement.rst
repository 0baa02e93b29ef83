==============
Bank placement
==============

The bank was taken from its first synthesis to detailed placement five times
(bank-p1 to bank-p5), each run rebuilding only the stages whose inputs had
changed. The picture of bank-p5 is ``vds_bank_placed.png``.

Runs bank-p1 to bank-p5
=======================

- bank-p1 missed by 46 ps. The worst paths ran from the drain controller to
  the address and enable pins of ``u_feat2`` and ``u_feat3``, three wire stages
  of 180 to 230 ps each. The MX flip puts every macro's control pins at the
  far south end of its channel, and the west pair is 60 to 100 um from the
  drain logic.
- The RTL was revised (4,755 registers instead of 5,000, shorter select
  paths), which gave +33.5 ps.
- Synthesis had chosen RVT for almost every flop. Barring the RVT and SLVT
  flops in synthesis and in layout gave LVT flops (74 ps clock to output at
  SS against 96 to 100 ps), and bank-p5 reached +78.8 ps.

::

    bank-p1  u_drain.drain_active -> u_feat2.u_ram/addr_in    slack  -46.4 ps
    bank-p5  u_drain.drain_active -> u_feat2.u_ram/addr_in    slack  +78.8 ps
             feature read data -> u_reduce.w_row (256 ends)   slack +123 ps

Results of bank-p5
==================

=============================== ==========================================
item                            bank-p5
=============================== ==========================================
die, core                       160.488 x 134.460 um, 158.328 x 132.300 um
starting utilisation            52.9% (scan netlist and six macros)
cells                           13,726 synthesized, 15,480 placed
flops                           4,755, all SDFHx1 on LVT
SLVT share                      2.4% placed
setup, func                     +78.8 ps, TNS 0
hold, func (ideal clocks)       +16.4 ps
setup, shift                    +5,648 ps
scan chains                     12 of 397 flops (the last 388)
global route                    no overflow
early sign-off                  lock, placement, exceptions, constrained
                                and sdc pass
=============================== ==========================================

Not run: clock tree, routing, extraction, the fast corner and sign-off's own
slack check. The synthesized count is 57% of the 24,000 estimate at
``LANES`` = 16, the larger setting, and is reported as it is.
