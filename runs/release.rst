===========
Release 1.0
===========

Release 1.0 is commit ab84c7a. Run rel1 cloned that commit into an empty
checkout (``build/`` an empty folder) and ran::

    make signoff SIGNOFF_ARGS=--release

which rebuilt every level of both revisions from the RTL to GDS, ran the
sign-off command with ``--release`` on each configuration, the own scripts of
each level and of the ECO, the ECO's equivalence proof, and the hand-off views
of both revisions. Sign-off ran on eight pinned cores with eight jobs.

Verdicts
========

===================== ========================================================
configuration         verdict (last line of the sign-off run)
===================== ========================================================
``vds_bank``          bank-s9: SIGNOFF PASS vds_bank: 29 passed; not
                      applicable: frozen, antenna, rebuilt, levels, faults
``manisa_vds``        top-s7: SIGNOFF PASS manisa_vds: 30 passed; not
                      applicable: frozen, antenna, rebuilt, faults
``manisa_vds_eco``    eco-s3: SIGNOFF PASS manisa_vds_eco: 31 passed; not
                      applicable: antenna, rebuilt, faults
===================== ========================================================

Not applicable, with the command's reasons: antenna (the kit has no antenna
rules), rebuilt (no committed views), faults (no project fault is listed),
frozen for the base levels (no start database), levels for the bank (no level
below it). The record check passed at the top and the ECO (18 of 18 items at
the ECO) against ``runs/signoff.csv``. signoff/pending is empty.

Steps
=====

``build/signoff_steps.txt`` of rel1 (wall time, largest process's memory):

============== ====== ======= ======
step           result time    memory
============== ====== ======= ======
bank-layout    pass     67 s  0.9 GB
bank-signoff   pass    471 s  4.4 GB
bank-own       pass    114 s  0.6 GB
top-layout     pass    198 s  1.9 GB
top-signoff    pass   1490 s 15.2 GB
top-own        pass    670 s  2.0 GB
eco-layout     pass    152 s  1.7 GB
eco-except     pass      0 s  0.0 GB
eco-signoff    pass   1905 s 14.2 GB
eco-own        pass    889 s  2.0 GB
eco-equiv      pass     35 s  0.6 GB
handoff        pass    278 s  1.3 GB
============== ====== ======= ======

Whole run: 104 minutes, at most 22.4 GB of the machine's memory in use
(sampled every 10 s). Its last line: ``make signoff: every level signed off
and every own check passed``.

Own scripts
===========

============================= ======================== ======================== ========================
check                         bank                     top, base                top, ECO
============================= ======================== ======================== ========================
scan shift, every chain       12 chains, 4,755 flops,  64 chains, 27,955 flops, 64 chains, 27,955 flops,
                              0 mismatches             longest 588, 0 mismatches longest 588, 0 mismatches
clock, SS derated             262.1 to 282.6 ps,       508.5 to 564.1 ps flat,  508.5 to 564.1 ps flat,
                              skew 20.5 ps             skew 55.6 ps             skew 55.6 ps
flat timing, worst of func    setup +38.8 ps,          setup +38.8 ps,          setup +38.8 ps,
and shift at SS and FF        hold +10.6 ps            hold +5.5 ps             hold +5.5 ps
SLVT share                    0.32%                    0.74%                    1.60%
outline and channels                                   aspect 1.3338,           same
                                                       11.928 and 11.952 um
top signal layer              M6                       M7                       M7
starting utilisation          52.92%
four-state reset run                                   0 unknown of 1,472
ECO cells                                                                       301 changed: 0 added,
                                                                                2 removed, 269 resized,
                                                                                271 moved
ECO flops                                                                       no new flop
ECO pins                                                                        259 on the east edge,
                                                                                0 off track, 0 out of order
ECO equivalence (eqcheck)                                                       EQUIVALENT, exit 0
============================= ======================== ======================== ========================

The hand-off step built and checked the views of both revisions: for the ECO
the pin table and netlist agree on 737 ports, each Liberty corner has the same
737 ports, the LEF is 425.682 x 319.140 um with 737 signal pins, and its SDCs
time with two reference pins (functional setup +134.3 ps at the slow corner).
