=======================
Closure of the base top
=======================

The first full pass left the bank signed off (bank-s4) and the top open on
one pending LVS row (top-s5), with over 10,000 hold buffers at the top. This
record covers the runs that took the base revision to sign-off from one
``make signoff``.

LVS wells at the top
====================

top-s5 reported 976 n-wells without a tap, all in the banks' rows. The
pending row blamed the check for not tracing taps inside a hardened block.
That was wrong: the check counts a well as tapped when a tap of a master
that the level's own layout places reaches it, and the top placed
``TAPCELL_ASAP7_75t_R`` while the bank places ``TAPCELL_ASAP7_75t_L``. The
top now places the bank's master. In run ms1 (top-s6) the check reads::

    PASS  lvs          7 of 7 items passed
    wells: 0 n-wells reach no tap (fill every row)

The pending row is removed and signoff/pending is empty.

Hold padding
============

The chains were stitched in placement order after the first global
placement, before the tree existed. A diagnosis of the top-s5 and bank-s4
layouts traced every hold buffer to its cone:

========== ========== ============= =================== ==================================
level      hold bufs  on scan paths links across leaves failing at FF before repair
========== ========== ============= =================== ==================================
top        10,560     6,855         5,923 of 8,919      1,441, all across leaves
bank       5,357      3,654         3,736 of 4,743      780, all across leaves
========== ========== ============= =================== ==================================

Links whose two flops share a leaf buffer never failed (worst +11.7 ps at
the top, +12.3 ps in the bank before repair). A link across leaves pays the
5% derate on the unshared part of a 500 ps tree, and the repairs then padded
it, with their margins stacked from stage to stage (the top's global-route
repair put 4,717 buffers on 181 failing ends and the ends within its 5 ps
margin). No delay cell is used at either level, because the dont-use list
bars the HB cells.

The tree stage now orders each domain again once the tree is built
(``flow/scan_order.tcl``): the flops of one leaf buffer follow each other,
and the leaves follow in placement order. Chain ports, chain count, domains
and the 600-flop cap stay. Only buffers that serve a scan port alone move
with a chain's end.

The first attempt (bank-b8) also moved a repair buffer that drove the last
flop's functional loads together with its scan port. Sign-off's rtl check
caught it on run bank-s6 (2,245 of 4,746 registers' next states differed,
gate simulation hung) and the fix is bank-b9.

=========================================== ============ ============ ============ ============
figure                                      bank before  bank after   top before   top after
=========================================== ============ ============ ============ ============
chain links across leaves                   3,736        242          6,048        434
hold buffers in the final netlist           5,357        2,288        10,560       1,239
delay cells                                 0            0            0            0
placed cells (without taps and fill)        21,195       18,028       37,105       27,466
total power, workload at TT (mW)            35.34        35.34        167.32       167.27
setup func SS / FF (ps)                     +38.6 / +369 +38.8 / +363 +56.5 / +309 +116.6 / +286
setup shift SS / FF (ps)                    +5,664 /     +5,648 /     +497 / +759  +508 / +761
                                            +5,823       +5,817
hold func SS / FF (ps)                      +25.0 / +7.7 +33.8 / +10.6 +11.3 / +6.2 +26.5 / +5.5
hold shift SS / FF (ps)                     +25.0 / +7.7 +33.8 / +10.6 +11.3 / +6.2 +26.5 / +5.5
=========================================== ============ ============ ============ ============

Before is bank-s4 and top-s5, after is run ms1 (bank-s7 and top-s6). Power
hardly moves, because the SRAMs take 161 of the top's 167 mW and 33 of the
bank's 35 mW. The worst hold end of each level is the same in both modes.

Clock tree depth
================

The top's tree is up to 14 buffer levels deep plus the clock gates for 8,828
sinks of its own. The root is fixed at the south-west corner and the
farthest own sinks lie 676 um away: at the trunk's 0.47 ps/um, reach alone
costs about 350 ps, and the fan-out stages about 110 ps more, so a tree
balanced over the top's own sinks would sit near 450 to 470 ps at SS.
Matching the banks (221 ps to the bank pins and 248 to 269 ps inside) costs
the top about 25 ps. The near sinks get their delay from single-fanout
stages (a mean 250 ps of each top flop's insertion), which is the balance
to the banks. We keep the tree: its depth follows the floorplan's root.

Hold buffers on m_feat_tready
=============================

The seven buffers on ``m_feat_tready`` in top-s5 were asked for by the fast
corner. The mode made no difference (func and shift give the same slack).
The input delay counts from the early arrival of the reference register that
``at_mean_arrival`` picks, the check takes the capture flop's late arrival,
and no reconvergence credit applies between two different registers, so at
FF the derate alone opens 50 ps (271.8 ps early against 321.9 ps late for
``u_feat_out.out_valid``). Five buffers came from the tree stage's repair
for -21.4 ps on ``out_valid``, and two from the global-route repair for
``u_tile_control.feat_sent`` at +0.2 ps against its 5 ps margin. At sign-off
FF about 19 ps of that padding was still needed, while the seven gave 92 ps.
In ms1 the input carries two hold buffers. The ECO revision takes them out
and pads only the branch that needs it (ECO run record).

Bank clock insertion
====================

The bank's longest clock path is 268.8 ps at SS without derate, against the
250 ps that the plan's first split gave the bank. Seven cell stages take
240.6 ps and wire 25.4 ps. The trunk used 221 ps of its 280 ps, and the flat
figure met the limit, so the split was derived again from the measured
layout (specification, Clock tree): 230 ps to the bank pins, 280 ps inside a
bank, 26 ps of late derate and 54 ps of margin. In ms1 the own clock script
gives the bank alone 262.1 to 282.6 ps derated (280 ps is 294 ps derated),
and flat 508.5 to 564.1 ps with 55.6 ps of skew over 27,868 clock pins.

make signoff
============

``make signoff`` rebuilds both levels from their RTL, runs the sign-off
command on the bank and then the top, and runs every own script. Run ms1
was made from a clean checkout of commit 2236697 with ``--record``:

============== ======= ====== ==============
step           result  time   largest process
============== ======= ====== ==============
bank layout    pass    50 s   0.9 GB
bank sign-off  PASS    447 s  4.2 GB
bank own       pass    131 s  0.6 GB
top layout     pass    249 s  2.0 GB
top sign-off   PASS    1621 s 14.5 GB
top own        pass    622 s  2.0 GB
============== ======= ====== ==============

The whole run took 51 minutes with at most 28.8 GB in use on the machine
(other work ran beside it). The script itself then reported both sign-off
steps as failed: it compared the verdict line with ``SIGNOFF PASS`` exactly,
and the line goes on with the count of checks. Both levels say SIGNOFF PASS
in their reports. The comparison now takes the line's start, and the
release run repeats the whole sequence with the fixed script.

Not run here: the ECO revision and the hand-off views, which the release
run adds.
