=======================================
Revision byte, metal trial and change B
=======================================

ID[7:0] is the revision, and each of its bits comes from a tie cell of its own
in ``u_apb.u_revision_id`` (specification, Spare cells and metal revisions).
The chip testbench reads ID as 0x56445301 whether the byte comes from the ties
or from constants that synthesis or layout folded into the read mux, so we
check the routed netlists directly. We also tried a metal revision of the byte
on copies of both routed tops, and mapped change B onto the APB block's spare
cells with a script that checks the mapping.

Runs id1 and mt0 to mt2 were made on early builds of this release, on the
commit that added the spare cell groups (57a2d11). They found that layout lost
the revision ties and tried the fix, which is now in the flow (cda2d3c). Runs
id2, mt3, mt4 and cb2 were made on the release candidate, built from commit
88646f5, which holds the ties and has the top's new clock root and balance
(ed3014b).

ID trace check
==============

``signoff/own/id_trace.py`` reads the top's flat netlist and the slow corner
cell libraries. For each bit i of 0 to 7 it:

- finds ``u_apb.prdata_reg[i]`` and the buffers and inverters from its output
  to the port ``prdata[i]``,
- collects the fan-in cone of its D pin up to registers, ports and macros,
  which must reach exactly one tie cell of the revision module, and that one
  must be ``u_bit<i>`` of the right kind (tie-high for a 1),
- evaluates the cone in three-valued logic for the setup phase of an ID read
  (``psel`` 1, ``penable`` 0, ``pwrite`` 0, ``paddr`` 0x020, ``scan_en`` 0,
  every register unknown). The port must read the bit, and its complement
  with the tie's output flipped.

The eight tie cells must also be present and drive something. With
``--revision`` a metal revision is checked instead, and a bit whose own tie is
of the wrong kind may take any tie of the right kind in the module. A missing
netlist or library ends in CHECK FAIL.

Early builds (id1)
------------------

================================================ ========= ================================
netlist                                          bits      result
================================================ ========= ================================
synthesized top                                  8 of 8    CHECK PASS
early routed base                                2 of 8    CHECK FAIL
early routed ECO                                 2 of 8    CHECK FAIL
release 1.2 routed top (ID a folded constant)    0 of 8    CHECK FAIL
early base rebuilt with the revision ties held   8 of 8    CHECK PASS
ECO on that rebuilt base                         8 of 8    CHECK PASS
================================================ ========= ================================

From the early base::

   tie cell u_apb.u_revision_id.u_bit0 missing
   bit 0: register u_apb.prdata_reg[0]$_DFFE_PP_, cone 49 cells, tie no tie, ID read gives 1, cone reaches no revision tie, not u_apb.u_revision_id.u_bit0, which is missing FAIL
   bit 3: register u_apb.prdata_reg[3]$_DFFE_PP_, cone 41 cells, tie u_apb.u_revision_id.u_bit5 (TIELOx1_ASAP7_75t_R, tie-low), ID read gives 0, cone reaches u_apb.u_revision_id.u_bit5, not u_apb.u_revision_id.u_bit3, which is missing FAIL
   tie cell u_apb.u_revision_id.u_bit5 feeds bits 3 4 5 6 7
   FIGURE id_bits_traced 2
   CHECK FAIL

Synthesis kept all eight ties, each with its one inverter as the only load.
Layout lost them in the repair after the second global placement, which
treated them as ordinary tie cells. It merged the tie-low cells of bits 3, 4,
6 and 7 into ``u_bit5``, and removed the tie-high ``u_bit0`` and the tie-low
``u_bit1`` with the inverters behind them, tying the inverters' loads to new
tie cells of the other kind. Bits 0 and 1 of ID were then constants in the
read mux, and the byte could not be changed in metal alone. The release 1.2
top has no revision module, and every bit fails there with ``cone reaches no
revision tie``.

The fix marks the eight ties and their nets dont_touch in the top's placement
stage before any repair. We first tried it in a copy of the stage (the two
passing rows above). That rebuilt base ended at +49.2 ps setup and +9.4 ps
hold in the layout tool's own report, against +44.7 and +8.0 ps without the
fix. The fix was then committed as cda2d3c.

Release candidate (id2)
-----------------------

.. code-block:: sh

   python3 signoff/own/id_trace.py --netlist build/manisa_vds/final.v --libs <SS cell libraries>

The libraries are the slow corner cell libraries of all three thresholds, as
the own checks take them, without the SRAM models.

======================================== ========= ========== =============
netlist                                  bits      result     wall
======================================== ========= ========== =============
routed base                              8 of 8    CHECK PASS 32 s
routed ECO                               8 of 8    CHECK PASS 32 s
mt3 trial netlist, ``--revision 0x02``   8 of 8    CHECK PASS
mt3 trial netlist as 0x01                6 of 8    CHECK FAIL
mt4 trial netlist, ``--revision 0x02``   8 of 8    CHECK PASS
mt4 trial netlist as 0x01                6 of 8    CHECK FAIL
======================================== ========= ========== =============

Each bit reads its own tie in both layouts, with cones of 49, 45, 44 and 42
cells for bits 0 to 3 and 42 for bits 4 to 7::

   bit 0: register u_apb.prdata_reg[0]$_DFFE_PP_, cone 49 cells, tie u_apb.u_revision_id.u_bit0 (TIEHIx1_ASAP7_75t_R, tie-high), ID read gives 1 pass
   bit 1: register u_apb.prdata_reg[1]$_DFFE_PP_, cone 45 cells, tie u_apb.u_revision_id.u_bit1 (TIELOx1_ASAP7_75t_R, tie-low), ID read gives 0 pass
   FIGURE id_bits_traced 8
   CHECK PASS

Trial metal revision to 0x02
============================

The trial moves bit 0's reader to a tie-low output and bit 1's reader to the
tie-high output, so that ID reads 0x56445302. It adds, removes, moves and
resizes no instance. ``make metal`` runs it on a copy of each revision's
routed database:

- The edit (``eco/metal_trial.tcl``) swaps the readers of ``u_bit0`` and
  ``u_bit1``, so each tie keeps a load, and takes the wires of the two changed
  nets away.
- A scratch session reads the edit's DEF, turns every other net into a
  special net whose shapes are its old wires, and routes the two nets
  (``eco/metal_route.tcl``). The router cannot move a special net.
- ``eco/metal_splice.py`` puts the two new wires into the edit's DEF and
  compares the result with the revision's routed DEF, entry by entry.
- The spliced layout gets a design rule check in a box 2 um around the
  changed nets and their cells, a wiring check of every net, and its netlist.
- The netlist is proved equal to the RTL with ``eco/id_0x02.patch`` applied
  to a copy. The patch swaps the outputs of ``u_bit0`` and ``u_bit1``. The
  unpatched RTL against the base's trial netlist must not prove equal.

Early runs (mt0 to mt2)
-----------------------

mt0
  On the early base and ECO, the edit stopped at once in both revisions:
  ``tie cell u_apb.u_revision_id.u_bit0 is missing, so bit 0 has no wire of
  its own to move``.

mt1, mt2
  On the base rebuilt with the ties held (mt1) and the ECO run on it (mt2),
  every step passed. Two nets changed, 0.108 um of wire was removed and
  2.928 um added, no rule was violated around them, and the proofs against
  the patched RTL were equivalent in 25.8 s and 21.9 s. The unpatched proof
  ended NOT EQUIVALENT after 10.7 s, at ``prdata[0]``. These runs settled the
  placement fix.

Release candidate (mt3, mt4)
----------------------------

.. code-block:: sh

   make metal METAL_DIR=<scratch folder> METAL_CPUS=14 METAL_THREADS=1 EQUIV_WALL=2400

A rebuild of every level was running alongside, so the routed databases and
DEFs of both revisions, the synthesis folder that the proofs take as hints and
the bank's abstract were copied first, and the run was pointed at the copies
(``METAL_DB_base``, ``METAL_DEF_base``, ``METAL_DB_eco``, ``METAL_DEF_eco``,
``SYNTH_DIR_top``, ``METAL_LEFS``). Each copy was compared with its source and
found identical.

========================================= ========================== ==========================
item                                      base (mt3)                 ECO (mt4)
========================================= ========================== ==========================
nets changed                              2 (``_10169_``,            2 (same)
                                          ``_10170_``)
readers moved                             1 a bit (``_31198_``,      same
                                          ``_31211_``)
wire removed                              0.108 um, 4 vias (M2)      0.108 um, 4 vias (M2)
wire added                                2.892 um, 16 vias          2.892 um, 16 vias
                                          (M2 to M5)                 (M2 to M5)
other nets                                30,442 identical           30,442 identical
components, pins, special nets            identical (1,038,534       identical (1,038,472
                                          components, 739 pins)      components, 739 pins)
routing session of the two nets           13 s                       24 s
rule violations around the changed nets   0                          0
wiring faults, all nets                   0                          0
ID check with ``--revision 0x02``         8 of 8, CHECK PASS         8 of 8, CHECK PASS
ID check as release 0x01                  bits 0 and 1 FAIL          bits 0 and 1 FAIL
proof against the patched RTL             equivalent, 43.2 s         equivalent, 39.4 s
========================================= ========================== ==========================

From the base's splice::

   NETS: 30444 entries, 2 differ, 0 of them unexpected
   net _10169_: 1 to 1 loads, wire 0.054 um and 2 vias before, 1.572 um and 8 vias after
   net _10170_: 1 to 1 loads, wire 0.054 um and 2 vias before, 1.320 um and 8 vias after
   changed nets: 2, wire 0.108 um removed, 2.892 um added

The new wires climb to M5 because the held shapes fill M2 to M4 around the two
inverters. The rule check covered the box from (80.350, 8.260) to (85.106,
13.610) um. Its stricter reading counted 14 line ends staggered or near a
block in the trial layouts, and 14 in the same box of each unedited layout, so
the edit adds none. The proofs took the registers free, ``scan_en`` held at 0
and the seven boxes (banks and SRAMs) compared at their pins.

The unpatched RTL against the mt3 netlist ended NOT EQUIVALENT (exit 1) after
19.7 s, with its first difference at ``prdata[0]``. The whole ``make metal``
ended without error.

Change B on the spare cells (cb2)
=================================

Change B (specification, Spare cells and metal revisions) makes STATUS[2]
(ERROR_PENDING) read 1 while any ERROR bit is set, adds ERROR[3]
(CONFIG_WAIT, W1C), set when a CONFIG write waited for the core under C2, and
makes ID read 0x56445302 by the tie rewire of mt3, which takes no spare. We
mapped it onto the base's routed netlist, gate by gate, onto the three APB
groups. Their cells stand at x of 81.2 to 83.3 um, at y of 3.8 to 5.7 um
(``spare_apb_0``), 13.0 to 15.1 um (``spare_apb_1``) and 24.3 to 26.5 um
(``spare_apb_2``). The APB read logic lies between the first two, and the
AO32 cells of prdata bits 2 and 3 are at y = 7.0 to 7.3 um.

The mapping is data in ``eco/change_b_map.txt``. A ``spare`` line names a
spare instance, its cell and each input pin with the net or the other spare
output (``cell/pin``) that it takes. A ``pin`` line names an existing input
pin, the net that it is on and the net or spare output that replaces it.

The reference model reads change B as follows, from ``vds_apb``:

- ERROR_PENDING is the OR of ERROR[3:0], so CONFIG_WAIT counts.
- CONFIG_WAIT is set at every ``pclk`` edge where the response registers load
  a CONFIG write's response with PREADY low because CFG_BUSY is 1, which is
  the setup phase of a write that waits and each cycle that it keeps waiting.
  A write of 1 to ERROR[3] clears it, and the APB reset (``reset_n``, held
  inactive in shift) clears it. A wait and a clear cannot meet, because they
  need different addresses.
- ERROR reads CONFIG_WAIT as bit 3, and bits [31:4] stay 0.

Nets tapped
-----------

Each prdata bit's D comes from an AO32 that takes the read value while the
response registers load for a read, and the held value otherwise. The read
value enters on one of A1 to A3, with ``respond`` and ``~pwrite`` on the other
two, so the change moves only that pin of bits 2 and 3.

=================================== ===================== ==============================================
function                            net                   driver
=================================== ===================== ==============================================
STATUS decode, as two nets          ``_19412_``           OR3 ``_31202_``: paddr[9:6] any set, paddr[2]
                                                          clear or paddr[3] set
                                    ``_19351_``           OR3 ``_31141_``: paddr[11:10], [5] or [4] set
ERROR decode, inverted              ``_19354_``           OR4 ``_31144_``: not word 2
ERROR[2:0] flags, inverted          ``_08223_`` to        QN of ``u_apb.error_flags[0]`` to ``[2]``
                                    ``_08225_``
CONFIG write waits, or reset        ``_21795_``           AO32 ``_33551_``, complement of
                                                          ``u_apb.pready_reg``'s D
W1C enable of ERROR                 ``_19582_``           INV ``_31372_``: write done at word 2
W1C data of ERROR[3]                ``pwdata[3]``         port, no load and no buffer in the base
read value of bit 2, inverted       ``_19431_``           OA211 ``_31221_``
read value of bit 3                 ``_19437_``           NAND2 ``_31227_``
reset, inverted                     ``_19396_``           INVx2 ``_31186_`` of ``net17005`` (reset_n)
ID bits 0 and 1                     ``_10169_``,          ``u_bit0`` (tie-high), ``u_bit1`` (tie-low)
                                    ``_10170_``
=================================== ===================== ==============================================

Gates
-----

The flop stores CONFIG_WAIT, so its QN (``spare_apb_1_dff0_qn``) is the
inverted flag. It keeps its clock (``clknet_leaf_3_pclk``, the leaf of
``u_apb.error_flags[0]`` and the CONFIG registers), its SE and its chain links
(SI from ``u_apb.tiles[8]``, QN to ``u_apb.last_children[8]`` SI). It has no
reset, so the NOR2 with the inverted reset in its D logic clears it.

===================== ====== ======================================== ============================================
spare cell            cell   inputs                                   output and use
===================== ====== ======================================== ============================================
spare_apb_0_nor0      NOR2   ``_19412_``, ``_19351_``                 STATUS selected
spare_apb_1_nand0     NAND2  ``_08223_``, ``_08224_``                 ERROR[0] or ERROR[1]
spare_apb_1_nand1     NAND2  ``_08225_``, flop QN                     ERROR[2] or ERROR[3]
spare_apb_0_aoi0      AOI22  STATUS with each of the two above        not (STATUS and any ERROR bit)
spare_apb_0_nand0     NAND2  ``_19431_``, the AOI22                   read value 2, or STATUS with any error:
                                                                      to ``_31223_`` A1
spare_apb_0_inv0      INV    ``_19437_``                              read value 3 inverted
spare_apb_0_oai0      OAI22  that twice, ``_19354_``, flop QN         read value 3, or ERROR with CONFIG_WAIT:
                                                                      to ``_31228_`` A3
spare_apb_0_nand1     NAND2  ``_19582_``, ``pwdata[3]``               not clearing ERROR[3]
spare_apb_1_inv0      INV    flop QN                                  CONFIG_WAIT
spare_apb_1_aoi0      AOI22  ``_21795_`` twice, CONFIG_WAIT,          none of wait, reset or kept flag
                             not clearing
spare_apb_1_nor0      NOR2   ``_19396_``, the AOI22                   flop D: reset_n and (wait or kept flag)
spare_apb_1_dff0      SDFHx1 D from spare_apb_1_nor0                  CONFIG_WAIT
===================== ====== ======================================== ============================================

=========================== ============== =========================
pin moved                   from           to
=========================== ============== =========================
``_31223_`` A1 (bit 2 AO32) ``_19432_``    ``spare_apb_0_nand0``
``_31228_`` A3 (bit 3 AO32) ``_19437_``    ``spare_apb_0_oai0``
``spare_apb_1_dff0`` D      tie-low        ``spare_apb_1_nor0``
``_31198_`` A (ID bit 0)    ``_10169_``    ``_10170_`` (tie-low)
``_31211_`` A (ID bit 1)    ``_10170_``    ``_10169_`` (tie-high)
=========================== ============== =========================

The read value of bit 2 is inverted at ``_19431_`` and bit 3 is true at
``_19437_``, so bit 2 needs no inverter and bit 3 needs one. The W1C gate
stands in ``spare_apb_0``, the group nearest the ``pwdata[3]`` pin at
89.724 um on the south edge, because that port has no buffer. Four new
connections cross between ``spare_apb_0`` and ``spare_apb_1`` (the two ERROR
terms, the clear term and the flop's QN), each about 10 to 11 um between the
cells' origins, and the longest new connection is ``pwdata[3]`` to its NAND2,
about 12.7 um.

Cells used
----------

======= ====== ============= ======
cell    used   three groups  left
======= ====== ============= ======
SDFHx1  1      6             5
INV     2      12            10
NAND2   4      12            8
NOR2    2      12            10
AOI22   2      6             4
OAI22   1      6             5
XOR2    0      6             6
BUFx4   0      6             6
TIELOx1 0      3             3
======= ====== ============= ======

Change B takes 12 of the 69 cells, six in ``spare_apb_0`` and six in
``spare_apb_1``, and the groups do not fall short. ``spare_apb_2`` stays
unused. The early mapping (cb1) took 14, because it built the STATUS decode
from three cells. On the present netlist one NOR2 of ``_19412_`` and
``_19351_`` gives it, and the AOI22 with a NAND2 folds ERROR_PENDING into the
read value.

The check
---------

.. code-block:: sh

   python3 eco/change_b_check.py --netlist build/manisa_vds/final.v --libs <SS cell libraries> --map eco/change_b_map.txt

``eco/change_b_check.py`` reads the netlist, the cell libraries and the map,
prints one line a check and ends in CHECK PASS or CHECK FAIL:

- names: every net and pin of the map exists, each moved pin is on the net
  that the map says, and each source is driven or is an input port;
- spares: every mapped cell is a spare of ``spare_apb_0``, ``_1`` or ``_2`` of
  the mapped type, still unused (gate inputs on the group's tie-low net and
  outputs open, every gate input mapped), and the one flop has D on the tie
  net, CLK on an ungated leaf of ``pclk``, SE on ``scan_en``, SI from a chain
  and QN only to a chain, as placed by the flow;
- counts: each group holds its 23 cells by type (specification, Spare
  groups), and the cells used by type fit the three groups (a shortfall is
  printed);
- leaves: every port and register output that the cones reach with the map
  applied has a meaning in the model (49 are reached);
- function: the D of prdata bits 0 to 3 and CONFIG_WAIT's D, evaluated on the
  netlist with the map applied from the library functions, against the
  reference model in the script, which is ``vds_apb`` with change B and ID
  0x02. The states are 24,576 targeted ones (each APB phase, idle, setup,
  access waiting and access completing, with both directions, words 0 to 8
  and three unmapped words, every ERROR content with CONFIG_WAIT,
  ``cfg_req``, ``cfg_ack_sync``, the reset and ``pwdata[3]``, the rest
  random) and 20,000 random ones, with ``scan_en`` set in a tenth of them.

A missing netlist (seen), a map line that is not read (seen, below), a missing
library or map, a leaf without a meaning, an open input and a loop end in
CHECK FAIL.

=========== ================ ====== ====== ====== ================================= ==========
netlist     named            spares used   leaves D nets differing (five nets)       result
=========== ================ ====== ====== ====== ================================= ==========
routed base 15 nets, 31 pins 12     12/69  49     0 in 24,576 targeted and 20,000   CHECK PASS
                                                  random states each
routed ECO  15 nets, 31 pins 12     12/69  49     0, as the base                    CHECK PASS
=========== ================ ====== ====== ====== ================================= ==========

The run takes 16 to 24 s on one core. The ECO moves and resizes cells, but
none of the 98 cells in the base's cones of prdata bits 0 to 3 and of the
tapped nets, and none of the 69 spares of the APB groups. Their cells and
connections, and the spares' places, are the same as in the base.

From the base::

   names: 15 nets and 31 pins named pass
   spares: 12 cells of spare_apb_0 spare_apb_1 spare_apb_2, unused in the netlist pass
   counts: used 12 of 69 (SDFHx1 1 of 6, INVx1 2 of 12, NAND2x1 4 of 12, NOR2x1 2 of 12, AOI22x1 2 of 6, OAI22x1 1 of 6, XOR2x1 0 of 6, BUFx4 0 of 6, TIELOx1 0 of 3) pass
   leaves: 49 ports and register outputs reached pass
   function: prdata_reg[2] D (_19433_) against the model, 24576 targeted states, 0 differ pass
   function: CONFIG_WAIT D (spare_apb_1_nor0/Y) against the model, 24576 targeted states, 0 differ pass
   CHECK PASS

Bad maps
--------

Each bad map is the map with one or two lines changed, checked on the base.

=============== ======================================================================= ==========
bad map         change and failing lines                                                result
=============== ======================================================================= ==========
wrong net       ``spare_apb_0_nand0`` A on ``_19432_`` instead of ``_19431_``.          CHECK FAIL
                prdata_reg[2] D differs in 5,664 of 24,576 targeted and 3,445 of
                20,000 random states.
no ID rewire    The two ID ``pin`` lines left out. prdata_reg[0] and [1] D differ in    CHECK FAIL
                512 targeted and 338 random states, the ID reads.
no read pins    The ``pin`` lines of bits 2 and 3 left out. Bit 2 differs in 480 and    CHECK FAIL
                320 states, bit 3 in 256 and 174.
no clear        ``spare_apb_1_aoi0`` B2 on the flag instead of the clear term.          CHECK FAIL
                CONFIG_WAIT D differs in 32 and 14 states, the writes of 1 to
                ERROR[3] with the flag set.
other unit      ``spare_rob_2_nor0`` in place of ``spare_apb_1_nor0``. The spares       CHECK FAIL
                line fails, not in a group of the APB block.
unread line     A ``spare`` line without its keyword, map line 29 not read.             CHECK FAIL
=============== ======================================================================= ==========

From the first::

   function: prdata_reg[2] D (_19433_) against the model, 24576 targeted states, 5664 differ, first: word 0x000 psel 1 penable 0 pready_reg 1 pwrite 0 ERROR 0x0 cfg_req 0 cfg_ack_sync 0 reset_n 0 pwdata[3] 0, netlist 1 FAIL
   CHECK FAIL

Not done
========

- Change B was not built. No RTL patch of it exists, and its gates were not
  put into a database, routed, extracted, timed or proved. The check compares
  one cycle's next state of the netlist's cones with the script's model, not
  with a synthesized RTL change, and no scan shift or testbench ran on a
  netlist with the change.
- The specification and the interface register table still give ERROR as
  bits [2:0] and STATUS as bits [1:0]. The reading of change B above must go
  into them with release 1.4.
- ``pwdata[3]`` reaches its NAND2 unbuffered over about 13 um, and four new
  connections of about 10 um cross between the groups. Their setup and hold
  on ``pclk`` and the port's input budget were not analysed.
- The trial revision of the byte (mt3, mt4) was not extracted or timed, and
  was not run through sign-off.
- id2 ran on the layout folders' netlists. The own checks run the ID check on
  sign-off's netlist of the top, which this record does not cover.
