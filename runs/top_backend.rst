===============================
Top clock tree, routing and GDS
===============================

Runs top-b1 to top-b13 take the placed top through the clock tree, global and
detailed routing, fill and the GDS merge, and the whole sign-off runs top-s1
to top-s4 read four of them. The banks are timed by views written from the
routed bank with its own clock latency.

Clock
=====

The clock enters at the south-west corner. A hand-built trunk of four BUFx16f
runs 377 um from the ``clk`` pin to the centre of the bank array, where the
four bank clock pins meet. The tree builder then balances the top's own
registers and the three SRAMs against the banks, whose flops see the clock
about 254 ps after their pin.

=========== ================== ================ =====================
layout      insertion at SS    skew at SS (FF)  bank pins at SS
=========== ================== ================ =====================
top-b10     546.0 ps           60.0 (36.2) ps
top-b11     503.8 ps           39.1 (48.9) ps   236.5 ps
top-b12     544.9 ps           49.3 (43.9) ps   272.2 ps
top-b13     502.9 ps           63.7 (36.1) ps
=========== ================== ================ =====================

The project's flat clock script on the netlists and parasitics of top-s4
(top-b13, every bank linked with its own netlist and SPEF) reads 490.8 to
550.3 ps of insertion with the late derate, and 59.4 ps of skew, over 27,868
clock pins, 27 of them on macros.

Insertion and skew are over every flop and macro clock pin of all levels at
SS without derates, with the banks' registers counted as their pin's arrival
plus the bank's own 235 to 267 ps from bank-b7. No flat session with the
bank's netlist has been run.

Trunk and drain columns (release 1.1)
-------------------------------------

Release run rel2 read 551.9 to 639.1 ps of flat insertion at SS with the late
derate, over the 590 ps limit. Timing the rel2 layout again sink by sink
showed two causes, both of placement:

- Legalisation had pushed the third trunk buffer 37 um west and the last one
  22 um south of their stops, into room left between the drain repeaters of
  the bank channel. The wire from the third to the last grew to 180 um on
  M6 and M7, the last buffer saw 135 ps of input slew, and its stage took
  88 ps. The bank pins took the clock at 283 ps (derated).
- The placer had drawn 344 of the 1,028 drain column registers out of the
  north band toward the bank pins, into the channel west of the banks and
  the channel between them. A column gate's subtree then reached from the
  band to the bank channel: the latest sink, ``u_column1.u_upper_reg.q[242]``,
  stood at (112.5, 145.5) um, and one stage of its subtree took 85 ps on a
  long wire.

Each trunk buffer now goes on the nearest free legal site to its stop and is
set FIRM, so that legalisation moves the logic round it (0.03 to 0.07 um off
each stop). Each column's registers and clock gates stand in a region of the
band's upper 10 um above their own banks; a region keeps every other cell
out, so the band's lower rows stay open for the drain repeaters and the final
mux. On the layout's own extraction, the own clock script read rel2's layout
at 536.7 to 612.8 ps and the new one at 477.9 to 524.7 ps, and sign-off's
extraction adds about 12 to 26 ps to those.

The faster trunk also showed a gap that the flat timing alone sees. The top's
own registers take the clock about 14 ps after the banks' registers on
average (FF, flat: 305.1 against 290.9 ps), because the tree builder balances
them to the bank view's longest clock path. Sign-off refers the port budgets
to the mean of the top's registers, the flat timing to the mean of all, so
top-s12 passed sign-off while the own flat timing read -0.3 ps of hold at FF
on ``scan_in[55]`` (sign-off +9.4 ps). The tree and global-route repairs now
keep 15 ps of hold in hand on the child, ready and core scan inputs.

Faults met and their fixes
==========================

- top-b1: freeing ``scan_en`` with the bank's 565 ps channel budget made a clk
  to pclk crossing on the pclk chain (-331.9 ps), and 58 unread inputs became
  unconstrained endpoints. The top now has its own constraint step.
- top-b2, top-b3: hold repair after the tree hit its buffer cap with a 10 ps
  margin. Most of the padding is OCV on a deep tree: a port register at 550 ps
  of latency pays 5% on each side against a 0 ps minimum input delay.
- top-b4: repair at global-route parasitics added 5,042 buffers against
  crosstalk on nets over the banks, which no limit asks for. The cure is now
  off.
- top-b6: 276 pins of the three 2048x39 macros had no access point, because the
  macros stood 6 nm off the M4 track pitch. The floorplan lifts them onto it.
- top-b7: 150 router markers where the south banks' supply straps met the core
  grid's via stacks. Those stacks' M6-M7 and M7-M8 vias are taken out where
  they overlap a bank strap's via.
- top-b9: -30.1 ps on ``u_dispatch.hold_valid -> u_dispatch.credit_nonzero[0]``,
  whose launch and capture branches split after the second of 18 levels. A
  repair round on extracted wires after detailed routing brought +4.2 ps.
- top-s1 found five drain-row repeaters over the 320 ps slew limit, fed from
  the bank's BUFx2 over 137 um of M7. Each row now also has a repeater in the
  horizontal channel next to its bank pin.

Sign-off runs
=============

::

    top-s1  top-b10  FAIL  structure, crossings, lvs, slack, electrical, record   19 min 30 s, 20.6 GB
    top-s2  top-b11  FAIL  drc, lvs, electrical, record                           27 min 24 s, 18.9 GB
    top-s3  top-b12  PARTIAL  electrical and slack, both pass (--only)          4 min 30 s
    top-s4  top-b13  FAIL  lvs (wells), record                                  24 min 8 s, 20.6 GB
    top-s5  top-b13  OPEN  lvs (wells) pending; figures recorded                23 min 51 s

- structure (58 unread inputs) and crossings (70 unlisted) were faults of the
  configuration, mended with an allow entry for the input bits that the
  interface ignores and five crossing entries. Both pass in top-s2.
- slack failed in top-s1 on ``scan_in[63]``, which the functional constraints
  timed on clk although it feeds the pclk chain. It passes in top-s2 and
  top-s3 (setup +62.0 ps, hold +8.2 ps).
- drc in top-s2: 2,649 markers of M6.W.2, where the top grid's M5 to M8 via
  stacks leave M6 pads 1.5 um tall against the 640 nm limit.
- lvs in top-s2: 976 n-wells reach no tap. They are the banks' own row wells,
  reported at the middle of each bank. The bank's GDS inside the top is the
  bank's own file unchanged, and the bank's own run passes ``wells`` on it.
- record: no row of the top in ``runs/signoff.csv`` yet.
- top-b13 limits the grid's M5 to M8 via stacks to eight rows of cuts, which
  leaves M6 pads of 600 nm. top-s4 then passes drc (0 markers in the judged
  rules), grid, routing and ir (VDD 1.84%, VSS 1.80%), with setup +56.5 ps at
  SS and hold +6.2 ps at FF, and fails only lvs ``wells`` (the same 976 bank
  wells) and record.

Other figures of top-s2: static IR drop 1.84% against the top's 2.0%, power
167.3 mW on the workload (161.0 mW in macros and banks), the top's registers
at a mean of 493 ps with a register skew of 43.3 ps, clock slew 34.3 ps,
router markers 0, 20,145 synthesized cells of the top's own and 74,956 cells
over all levels.

top-s5 is top-s4's layout run again with ``--record``: 28 checks pass, levels
included, and the one failing item is the pending LVS wells row, so the
verdict is SIGNOFF OPEN.
