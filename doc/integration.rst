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

- ``clk`` (1.111 ns, or 1.000 ns in the 1 GHz grade) and ``pclk`` (10 ns)
  are asynchronous to each other.
  Every crossing is a two-flop synchroniser or a qualified crossing under a
  four-phase handshake, so the clocks need no phase relation. The handshakes
  need the core to sample a crossing well within one ``pclk`` cycle, which
  holds at the rated clocks. ``pclk`` may stop (specification, Clocks).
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

Hand-off
========

``make handoff`` builds and checks the views of both revisions, and ``make
handoff-base`` and ``make handoff-eco`` build one revision each. Each revision
has a folder, ``build/handoff/base/`` or ``build/handoff/eco/``, with one
folder for the top (``manisa_vds/``) and one for the bank (``vds_bank/``).
The ECO freezes the banks, so the bank's views are built once and the ECO
revision's bank folder holds links to the same files. ``make handoff-eco``
stops at once while the ECO revision's routed top (``build/manisa_vds_eco/``)
or its constraints are missing.

The top's files carry the revision in their names (``manisa_vds_base_*``,
``manisa_vds_eco_*``), and each of its Liberty files names its library after
the revision and corner (``manisa_vds_eco_FF``). The cell, the GDS top cell
and the LEF macro are ``manisa_vds`` in both revisions, since the module is
the same. The bank's files are ``vds_bank*`` in both.

Views
-----

In the table, NAME stands for ``vds_bank``, ``manisa_vds_base`` or
``manisa_vds_eco``.

=============================== ===================================================== ====================
file                            contents                                              corner and mode
=============================== ===================================================== ====================
``NAME.gds``                    routed and merged layout; the SRAMs are empty cells,  none
                                since the kit has no layout for them
``NAME.lef``                    abstract: pins, supply pins, and every layer that the none
                                level uses closed over its outline
``NAME_SS.lib``                 timing model                                          SS, 0.63 V, 100 C
``NAME_TT.lib``                 timing model                                          TT, 0.70 V, 25 C
``NAME_FF.lib``                 timing model                                          FF, 0.77 V, 0 C
``NAME.v``                      netlist without supply pins                           none
``NAME.pg.v``                   netlist with supply pins                              none
``NAME_CORNER.spef``            extracted parasitics, CORNER being SS, TT or FF       all, the same file
``NAME_1ghz_CORNER.lib``        timing model of the 1 GHz grade                       SS, TT or FF
``NAME_func.sdc``               constraints, propagated clocks                        functional, 900 MHz
``NAME_shift.sdc``              constraints, propagated clocks                        scan shift, 900 MHz
``NAME_1ghz_func.sdc``          constraints, propagated clocks                        functional, 1 GHz
``NAME_1ghz_shift.sdc``         constraints, propagated clocks                        scan shift, 1 GHz
``NAME_pins.csv``               pin order                                             none
=============================== ===================================================== ====================

Both netlists leave out the fill and tap cells, which carry no signal. The
bank's supply pins are on M6, the top's on M8 and M9.

Grades
------

Each revision has one layout, which is signed off at 900 MHz and at 1 GHz.
The GDS, abstract, netlists, SPEF and pin order serve both grades. Liberty
and SDC come for each grade: the files without a grade in their names are
the 900 MHz grade's, and those with ``_1ghz`` the 1 GHz grade's. The two
grades' constraints differ only in the ``clk`` period and in the bound of one
core period on the clock crossings and on ``rst_n``, and the port budgets are
the same absolute delays. A model's arcs do not depend on the period, so the
two grades' models of a corner hold the same arcs under their own library
names; the top's 1 GHz models are built on the bank's 1 GHz models. The
static drop budget is shared as 2.1% for the top's grid and 0.9% inside each
bank at 1 GHz, with the SRAM power scaled with the clock.

Timing models
-------------

Each corner's model is written in a session of its own, because with several
corners loaded the fast model would get the slow corner's clock to output and
hide hold at the chip. The routed database is timed on its extracted
parasitics through its built clock tree, so every arc holds the level's own
clock insertion delay. The constraints of the models have no clock
uncertainty, since the chip adds its own, and no driving cell, which the model
would count into every arc of the clock port. They keep the 5% derates, and
10% on the SRAMs.

- The bank's models leave ``scan_en`` free, so they hold the arcs of both
  modes. Each of the top's models is built on the bank's model of its corner.
- The top's models are of functional operation, with ``scan_en`` at 0, as the
  chip uses the block. ``scan_en`` has no arcs there. Scan shift at the chip
  is timed from the top's netlist, SPEF and shift SDC.
- ``rst_n`` and ``presetn`` have plain setup and hold arcs to their
  synchronisers. Both pins are asynchronous, so the chip may leave them
  untimed.

Parasitics
----------

ASAP7 has one extraction rule set here, so the three SPEF files of a level
are the same file under three names, and the corners differ only through the
libraries. They are the sign-off run's extraction of that layout where one
exists, and otherwise the layout tool's, with the platform's rules in both.
The top's SPEF holds the top's own nets. Each bank instance is timed from the
bank's model or from the bank's SPEF.

Constraints
-----------

The SDC of each mode is written by the timing tool from the routed database,
with propagated clocks, from the project's constraints of that revision. The
port budgets count from the mean clock arrival at the level's registers. In
the written file each budget refers to the clock pin of one register per
clock, the one whose arrival is nearest that mean at SS, TT and FF together,
so the file needs no helper to read it. Sign-off picks that register at each
corner alone, so a port's slack can differ from sign-off's by that register's
distance from the mean at the corner. The files also carry the uncertainty,
the derates, the driving cell (``BUFx4_ASAP7_75t_R``) and 10 fF load, and the
bounds between ``clk`` and ``pclk``, as signed off.

Pin order
---------

``NAME_pins.csv`` has one row for each signal port:

==================== ==========================================================
column               contents
==================== ==========================================================
``port``             port name, one row for each bit
``direction``        ``input`` or ``output``
``edge``             ``west``, ``north``, ``east`` or ``south``
``layer``            layer of the pin shape
``x_um``, ``y_um``   centre of the pin shape in um, from the lower left corner
                     of the outline
``order``            position along the edge, from 1
==================== ==========================================================

The order runs clockwise around the outline, and each edge counts from its
own start: the west edge from its south end, the north edge from its west
end, the east edge from its north end and the south edge from its east end.
Rows are sorted by edge in that order, then by position. Supply pins are in
the LEF only.

Revisions
---------

The ECO changes only the top's own logic, its feature stream pins and its
port budgets. The banks and the clock tree, every clock buffer and gate, are
frozen.

============= ============================================= ========== ==========
item          ports                                         base       ECO
============= ============================================= ========== ==========
pin edge      ``m_feat_*``                                  north      east
input delay   ``s_child_tdata``, ``s_child_tvalid``,        445 ps     555 ps
              ``s_child_tlast``
output delay  ``s_child_tready``                            445 ps     555 ps
output delay  ``m_feat_tdata``, ``m_feat_tvalid``,          445 ps     580 ps
              ``m_feat_tlast``
input delay   ``m_feat_tready``                             445 ps     580 ps
============= ============================================= ========== ==========

Every other budget and the outline are the same in both, and only the
feature stream's pins move.

Both revisions hold the same spare cell groups (16 at the top, 8 in each
bank) and the revision byte of ID, which reads 0x01. A metal-only revision
of either one reconnects spare cells and moves the wire of each changed
revision bit from its tie cell to the tie-high cell ``u_apb.u_revision_id.u_bit0``
(a 1) or to a tie-low cell ``u_bit1`` to ``u_bit7`` (a 0). It changes no
instance and no base layer. Such a revision comes with its own views, and
its ID tells software which one it is (0x56445302 for the first).

Estimates
---------

The fakeram macros have one typical Liberty view, which serves at every
corner with a 10% derate either way. No arc of the timing models passes an
SRAM, since every port of both levels meets a register first (checked in the
functional mode on the base revision's netlists at SS). What rests on the
typical views is the timing inside each level: every path into or out of an
SRAM, and so every slack figure of those paths at SS and FF. The bank's worst
setup path is one of them, since it starts at a feature SRAM's read data.
Those figures are estimates.

Checks
------

``make handoff`` checks each folder after building it, and keeps the log in
``build/handoff/REVISION/logs/`` only when every check passes:

- the pin table lists every port of the netlist with its direction, each on
  the edge that the table under Outline and pins gives (the feature stream on
  the east edge in the ECO revision), in an unbroken order,
- every Liberty model reads in OpenSTA and holds the same ports,
- the LEF reads in OpenROAD and holds the same pins and ``VDD`` and ``VSS``,
- each mode's SDC reads back in OpenSTA on the netlist with the SS libraries
  and SPEF without any warning, so every name in it matches.

The GDS is copied as the layout flow merged it and is not read again here.
