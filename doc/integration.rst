=================
Integration notes
=================

These notes are for the chip team that places Manisa-VDS. The ports and
registers are in the interface specification, and the behaviour in the
Manisa-VDS specification.

Outline and pins
================

The top is a rectangle of 425.682 x 319.140 um (aspect 1.334), with the
clock entering at the south-west corner. The pins lie on the edges that the
specification gives:

============================== ======= ==========================================
ports                          edge    placement
============================== ======= ==========================================
``s_child_*``                  west    y from 172 to 314 um, next to the input flops
``m_feat_*``                   north   within 60 um of the north-east corner
``m_map_*``                    south   in the mouth of the map macros' channel
APB, ``scan_en``, scan ports   south   in the mouths of the west column's channel
                                       and of the vertical bank channel
``clk``, ``rst_n``             south   x = 22.6 um, at the south-west corner
============================== ======= ==========================================

The east edge carries no pin in the base revision. The ECO revision moves
the feature stream to its north end, beside the feature output stage.

Clocks and resets
=================

- ``clk`` (1.111 ns) and ``pclk`` (10 ns) are asynchronous to each other.
  Every crossing is a two-flop synchroniser or a qualified crossing under a
  four-phase handshake, so no timing relation between the clocks is needed.
- ``rst_n`` and ``presetn`` are asynchronous at the pins. Assertion and
  release are both synchronised. Ready and valid outputs fall at the second
  edge of their clock after a reset pin falls, and the minimum lengths are
  16 ``clk`` cycles and 4 ``pclk`` cycles with the clocks running.
- Port budgets count from the mean clock arrival at the block's registers,
  so the block's clock insertion delay is not charged to the neighbours.

Test
====

``scan_en`` held at 1 selects shift, with both clocks at 10 ns. The banks'
chains run from ``scan_in[12k+11:12k]`` to ``scan_out[12k+11:12k]`` for bank
k, the top's own ``clk`` chains from ``scan_in[62:48]`` and its ``pclk`` chain
from ``scan_in[63]``. No chain is longer than 600 flops. Every scan flop
stores its data inverted (the kit's scan flop has only an inverting output),
so a pattern shifted through a chain of n flops comes out inverted when n is
odd. The only unscanned flops are the synchronisers'.

Power
=====

M8 and M9 carry the top's grid, with pins on M9. The static drop budget of
3% per rail is shared as 2.0% for the top's grid and 1.0% inside each bank.
The top's analysis assumes feed points on M9 at a pitch of 50 um per rail,
which the chip grid must provide or the top's share must be recomputed.

Views
=====

The hand-off views of each revision will be the GDS, the abstract LEF,
Liberty for the slow, typical and fast corners, the netlist, the SPEF and the
SDC of each mode, with the pin order of each level. This revision does not
build them yet. The bank's own views, which the top reads, are
written in one session per corner from constraints without a driving cell,
so the fast view holds the fast clock to output.
