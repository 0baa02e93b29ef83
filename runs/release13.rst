=====================================================
Release 1.3 layouts: spare cells and the clock root
=====================================================

Release 1.3 makes the base layers ready for metal-only fixes (specification,
Spare cells and metal revisions). Both levels get spare cell groups after
their first global placement, ID's revision byte comes from eight tie cells,
and the top's clock tree gets its root at the clock pin's corner and a
balance to the banks' mean clock arrival. The runs of the revision byte, its
trial metal revision and the mapping of change B are in the record "Revision
byte, metal trial and change B".

Spare cells
===========

The groups are placed by ``flow/spares.tcl`` from the plan in
``flow/spare_plan.tcl``. Each unit's registers, as the first global placement
leaves them, are cut along the longer side of their bounding box into one
share a group, and each group's 23 cells take the free sites nearest to its
share's centre, outside fixed cells, blockages and placement regions and at
the top 10 um clear of the trunk's stops. Gates and ties are fixed and
dont_touch, flops fixed only. The places of the release candidate (commit
88646f5, run rec13; the tie cell's origin in um):

========= ========== ============================================
level     unit       groups
========= ========== ============================================
top       apb        (82.46, 4.86), (82.51, 14.04), (82.46, 25.38)
top       input      (15.34, 183.06), (29.86, 182.79)
top       dispatch   (34.34, 133.11), (55.67, 190.62)
top       rob        (49.03, 193.86), (67.66, 191.97), (83.27, 154.98)
top       map        (29.86, 27.81), (33.59, 88.83)
top       drain      (191.16, 305.10), (318.44, 307.26)
top       feature    (297.49, 299.16), (341.93, 295.65)
bank      lookup     (144.61, 67.23), (118.31, 112.32)
bank      reduce     (56.11, 100.44), (77.22, 103.68), (103.52, 103.68)
bank      fifo       (126.58, 111.78)
bank      drain      (50.98, 122.58), (102.28, 117.99)
========= ========== ============================================

The APB groups stand in the west column's east channel, where the APB logic
and its pins are. The feature groups stand west of the output stage's region,
which holds the ECO's buffers, and the input groups east of the input stage's
region. The first dispatch group's share centre lies on the ``u_map1`` macro,
so the group stands in the map channel, 10.7 um from the trunk's second stop,
the nearest of all.

The floorplan check holds these rules in CI, and fails on planted faults (run
fp13 in the own checks record).

Scan chains
-----------

The stitch puts every spare flop on a chain of its clock, in the serpentine
order of its place, so each chain grows by the spare flops near it:

======================= ============================== ==============================
chains                  release 1.2 (rebuilt base)     release 1.3 (rec13)
======================= ============================== ==============================
top, clk (48 to 62)     14 of 588, 1 of 583: 8,815     14 of 590, 1 of 581: 8,841
top, pclk (63)          120                            126
bank, clk (0 to 11)     11 of 397, 1 of 388: 4,755     11 of 398, 1 of 393: 4,771
======================= ============================== ==============================

The own scan shift script passes patterns through all 64 chains of the top
(with the 48 through the banks) and the 12 of the bank.

The top's clock tree
====================

Release 1.2's tree had two faults (1 GHz grade record, "The top's clock tree
since release 1.1"): the tree builder put its root buffer about 40 um up the
west edge, among a split of the top's loads, and it balanced the top's
registers to the bank view's longest internal clock path. The flat skew at SS
was 72.9 ps (release 1.1: 47.9 ps).

Two changes went into the tree stage (commit ed3014b):

- The root, a BUFx16f ``clkbuf_root``, is placed fixed beside the clk pin, in
  the row of the trunk's first buffer, and drives the trunk and the top's own
  tree. The port's net, the root and the trunk are closed to the builder,
  which builds behind the root. A buffer that the builder still puts between
  the root and the trunk is moved beside the root.
- The builder balances the top's registers against run-time copies of the
  bank's slow and fast views whose clock tree path arcs carry the mean arrival
  over the bank's 4,777 flop and macro clock pins, timed on the bank's routed
  layout as its views are. The copy is written only if the latest and earliest
  arrivals give back the view's own arcs (they agree within 0.01 ps). At SS and
  zero slew the view's max arc is 252.4 ps and the mean 242.2 ps. The true
  views are read back after the tree, and the stage stops if a corner still
  holds a copy.

Runs ct2-a to ct2-e laid the top out on one copy of the bank and synthesis,
and measured the flat clock with the own clock script and the flat timing with
the own flat timing script, on the layout's own extraction (func mode; FF hold
is the same at both grades). The tree step of the release candidate is in
``tools/logs/top_clock_tree.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - tree stage
     - builder skew (ps), depth
     - flat skew (ps)
     - latest (ps)
     - earliest (ps)
     - FF hold (ps)
     - SS setup, 1 GHz / 900 MHz (ps)
   * - ct2-a
     - release 1.2's
     - 32.1, 5 to 14
     - 78.5
     - 534.9, a ``u_rob`` result register
     - 456.4, a bank 1 macro
     - 8.0
     - 59.7 / 170.7
   * - ct2-b
     - corner root, mean views
     - 21.8, 6 to 13
     - 43.4
     - 507.2, a bank 0 register
     - 463.8, a ``u_column0`` register
     - 8.2
     - 22.4 / 133.4
   * - ct2-c
     - as ct2-b, and the builder's buffer moved beside the root
     - 21.8, 6 to 13
     - 42.2
     - 503.7, a ``u_rob`` result register
     - 461.5, a bank 1 macro
     - 7.6
     - 33.5 / 144.5
   * - ct2-d
     - release 1.2's, on a later placement
     - 35.2, 5 to 12
     - 70.4
     - 511.0, a ``u_rob`` allocation register
     - 440.6, a bank 1 macro
     - 9.4
     - 63.5 / 174.5
   * - ct2-e
     - as ct2-c, on ct2-d's placement
     - 31.2, 6 to 13
     - 45.0
     - 506.3, a ``u_rob`` allocation register
     - 461.4, a bank 1 macro
     - 7.5
     - 56.0 / 167.0

On the first placement the builder reproduced release 1.2's shape: its root
stood at (22.9, 36.2) um and drove the trunk, a west branch of 5,389 sinks and
a north-east branch of 3,461, and its output was reached at 50.6 ps. With the
fixed root the root's output is reached at 27.6 ps. On the later placement
(ct2-d) the builder's root happened to stand at (22.7, 8.9) um, so the root's
place alone does not explain the skew there.

The main cause was the balance. With the old stage the top's registers took
the clock at 468 to 535 ps, 20.1 ps later than the banks' on average (22.6 ps
in ct2-d). Balancing to the view's max instead of the mean accounts for about
10.8 ps of that; the rest is the builder's estimate against extraction, for
example a west branch that arrived 28.6 ps after the north-east one. After the
change the top's registers arrive at 463 to 504 ps (mean 485.0 ps) and the
banks' at 461 to 502 ps (mean 490.8 ps). Each bank's own arrivals span about
40 ps, since its macros take the clock about 20 ps before its flops, so the
top alone cannot bring the flat skew much below 40 ps.

In ct2-c the layout tool's own 1 GHz setup fell to 33.5 ps on ``m_map_tready``
to ``u_map_stream.beat_read_ptr[0]``: the south edge's registers now take the
clock about 32 ps earlier, while the flat port reference, the mean of all
pins, hardly moved. FF hold moved by 1 to 2 ps between the pairs; its worst
paths are scan hops inside the top and ``pclk`` inputs, which hold repair
sets, not the tree.

In record run rec13 the own clock script reads 477.7 ps at a
``u_feat_out`` row register to 520.2 ps at a ``u_rob`` result register over
all 27,958 flop and macro clock pins of all levels, a flat skew of 42.5 ps
(aim 50 ps, limit 100 ps), and the own flat timing reads hold at FF +7.5 ps
(release 1.2: +6.8 ps).

Cells with and without spares
=============================

Sign-off's synthesized count has no spares, since they are placed in layout.
Placed counts leave out taps, end caps, fill and decap (own layout script on
rec13's layouts):

============================== ============ ============ ============
level                          synthesized  placed       without
                                                         spares
============================== ============ ============ ============
bank                           13,676       18,846       18,662
top, base                      20,870       29,058       28,690
top, ECO                       20,870       29,058       28,690
all levels (top and 4 banks)                104,442      103,338
============================== ============ ============ ============

Release 1.2 (rel12d) placed 18,549 in the bank, 29,744 at the top and 103,940
in all. The top's synthesized count grew from 20,835 to 20,870, the revision
byte's eight tie cells among the 35; the rest was not broken down. The spares
add 368 cells at the top and 184 in each
bank, 1,104 in the chip.

Before and after, rel12d and rec13
==================================

Sign-off figures of both runs (SS, TT and FF with 5% OCV, 900 MHz / 1 GHz
where the grades differ) and the own scripts on the same layouts. rel12d is
release 1.2's release run; rec13 is this release's record run (release
record, Record run rec13).

.. list-table::
   :header-rows: 1

   * - figure
     - bank, rel12d
     - bank, rec13
     - top, rel12d
     - top, rec13
     - ECO, rel12d
     - ECO, rec13
   * - verdicts
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - cells placed (without spares)
     - 18,549
     - 18,846 (18,662)
     - 29,744
     - 29,058 (28,690)
     - 29,744
     - 29,058 (28,690)
   * - cell area, um2
     - 3,099.5
     - 3,112.7
     - 5,417.2
     - 5,389.4
     - 5,417.8
     - 5,389.8
   * - utilisation at sign-off
     - not recorded
     - 55.30%
     - not recorded
     - 76.25%
     - not recorded
     - 76.25%
   * - setup, func, SS, ps
     - +153.5 / +42.5
     - +177.2 / +66.2
     - +148.0 / +37.0
     - +176.0 / +65.0
     - +126.2 / +15.2
     - +128.0 / +17.0
   * - hold, FF, ps
     - +9.5
     - +9.4
     - +6.8
     - +7.5
     - +6.8
     - +7.5
   * - flat setup SS and hold FF, own script, ps
     - +153.5 / +42.5, +9.5
     - +177.2 / +66.2, +9.4
     - +148.0 / +37.0, +6.8
     - +167.7 / +56.7, +7.5
     - +130.9 / +19.9, +6.8
     - +119.7 / +8.7, +7.5
   * - clock insertion and skew at SS, own script
     - 236.0 to 261.5 ps alone, 25.5 ps
     - 235.0 to 272.8 ps alone, 37.8 ps
     - 482.8 to 555.7 ps flat, 72.9 ps
     - 477.7 to 520.2 ps flat, 42.5 ps
     - as the top
     - as the top
   * - static IR drop, worst rail
     - 0.458% / 0.509%
     - 0.448% / 0.498%
     - 1.842% / 2.042%
     - 1.845% / 2.046%
     - 1.842% / 2.042%
     - 1.845% / 2.046%
   * - power, workload at TT, mW
     - 35.3 / 39.2
     - 35.4 / 39.2
     - 167.4 / 185.6
     - 167.5 / 185.8
     - 167.4 / 185.6
     - 167.5 / 185.8
   * - SLVT share, own script
     - 1.41%
     - 4.84%
     - 1.91%
     - 3.04%
     - 1.92%
     - 3.05%
   * - DRC (sign-off's windows) and LVS
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - scan shift, own script
     - 12 chains, 4,755 flops
     - 12 chains, 4,771 flops
     - 64 chains, 27,955 flops
     - 64 chains, 28,051 flops
     - as the top
     - as the top
   * - ECO cells changed, own script
     - 
     - 
     - 
     - 
     - 267
     - 267 (0 added, 0 removed, 9 resized, 263 moved)

The ECO's flat setup at 1 GHz fell from +19.9 to +8.7 ps. The own script
gives the figure without its path, and the path was not looked for. Sign-off's
worst setup at 1 GHz is ``m_feat_tready`` to the output register's clock
gate, +17.0 ps, as in release 1.2. The SLVT share rose at every level,
within the 25% limit; the repairs chose more SLVT cells on the new placements,
which was not traced further. The bank's own clock spread grew from 25.5 to
37.8 ps (latest at an insert buffer register, 272.8 ps); the bank's tree was
not changed, and the cause was not traced.

Pictures
========

The routed layouts of rec13, drawn by ``flow/routed_picture.tcl`` from each
level's final DEF without supply straps and fill: the top
(``release13_manisa_vds.png``, 0.35 um a pixel, and
``manisa_vds_release13.png``, 0.734 um a pixel, for the README), the ECO
revision (``release13_manisa_vds_eco.png``, 0.35 um) and the bank
(``release13_vds_bank.png``, 0.22 um).

.. image:: release13_manisa_vds.png
   :width: 640

.. image:: release13_vds_bank.png
   :width: 480
