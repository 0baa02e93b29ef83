==========
Own checks
==========

The project's own scripts cover what the sign-off command does not measure
(``make own-bank``, ``make own-top``). Each ends in ``CHECK PASS`` or
``CHECK FAIL`` and was seen to fail on a planted fault: a flop's scan enable
tied low, two chain entries swapped, an open leaf clock net, a signal segment
moved from M6 to M7, a missing input file.

================================ ========================== =========================== =======
check                            bank (on bank-s4)          top                         result
================================ ========================== =========================== =======
scan shift through every chain   12 chains, longest 397,    64 chains, 27,955 flops,    pass
                                 5,541 bits, no mismatch    longest 588, 51,405 bits,
                                                            no mismatch (top-s4)
clock insertion and skew, flat,  260.2 to 282.3 ps,         490.8 to 550.3 ps, skew     pass
SS, late derate                  skew 22.1 ps (from the     59.4 ps over 27,868 pins
                                 bank's pin)                (top-s4)
flat timing func SS              setup +38.6, hold +25.0    setup +38.6, hold +17.9     pass
flat timing func FF              hold +7.6                  hold +8.2                   pass
flat timing shift SS and FF      setup +5,662, hold +8.7    setup +469.6, hold +8.2     pass
layout targets                   utilisation 52.92%, SLVT   SLVT 0.83%, aspect 1.3338,  pass
                                 0.92%, top layer M6        channels 11.928 and
                                                            11.952 um, top layer M7
four-state reset run (RTL)                                  no unknown control output   pass
                                                            in 1,472 samples, 4 resets
ECO budgets on the base top                                 setup -65.3 ps              fail
================================ ========================== =========================== =======

The flat timing and layout figures of the top are from top-b12 (sign-off
output of top-s3); the scan and clock figures from top-b13 (top-s4). The
first four-state run failed, with ``m_feat_tlast``, ``m_map_tlast`` and
``m_map_tuser`` unknown in 321 samples after the first reset; their flops now
have a reset. The ECO budget run is recorded in ``eco_budgets.rst`` and is
work for the ECO revision, not a miss of the base revision.

Spare cells in the floorplan check
==================================

The floorplan check (``make bank-check-floorplan``, ``make top-check-floorplan``)
holds the spare groups to the specification (Spare cells and metal revisions)
in five verdicts of its own: the groups per unit with their 23 cells, the
place of each group, the keep-outs, the gates and tie cells, and the flops. A
group's centre must lie within 30 um of the centre of its share of the unit's
registers, cut as the spare placement cuts them. The 30 um is the reach of that
placement along a row. The bank's utilisation goal is now taken without the
spare cells, and the figure with them is printed beside it.

Run fp13 ran the check and the planted faults below on the placed databases
(``6_dpl.odb``) of the commit that added them to CI. Both levels pass:

================ ================================ ==================================
verdict          bank                             top
================ ================================ ==================================
spare groups     8 groups of 23 cells             16 groups of 23 cells
spare places     centres within 5.1 um            centres within 15.9 um
spare keep-outs  clear of 3 pair channels and     clear of 2 channels, 2 blockages
                 3 blockages                      and 4 regions, nearest trunk stop
                                                  10.7 um (at least 10)
spare gates      160 gates, 8 tie cells           320 gates, 16 tie cells
spare flops      16 flops                         32 flops
utilisation      52.83% without spares, 52.94%
                 with them (22.3 um2)
================ ================================ ==================================

At the top a share centre can lie on a macro: the first dispatch group's lies
on ``u_map1``, so the group stands in the map channel beside it, the group
nearest a trunk stop.

Planted faults
--------------

``make top-spare-faults`` runs ``tests/spare_faults.tcl`` on a copy of the
placed top. The script moves one input of ``spare_map_0_nand0`` off the tie net,
moves the ROB's third group into the horizontal bank channel (it stays within
30 um of its share centre, so it still passes the place rule), and puts the clock of
``spare_apb_1_dff0`` behind a new ICGx1. It then runs the check on that copy as
a separate process and passes only when exactly these three verdicts fail and
each names its planted item:

.. code-block:: text

   planted: spare_map_0_nand0/B moved from spare_map_0_tie to fault_floating
   planted: spare_rob_2 (23 cells) moved by (13.068, -13.500) um to (96.42, 141.62) um
   planted: spare_apb_1_dff0/CLK moved from pclk to fault_gated_clock behind fault_clock_gate (ICGx1_ASAP7_75t_R)
   FAIL  spare keep-outs        clear of 2 channels, 2 blockages, 4 regions, nearest trunk stop 10.7 um (at least 10), inside: {spare_rob_2 in channel, blockage}
   FAIL  spare gates            320 gates and 16 tie cells, faults: {spare_map_0_nand0/B on fault_floating}
   FAIL  spare flops            32 flops, clock through at most 0 buffers or inverters, faults: {spare_apb_1_dff0/CLK behind fault_clock_gate (ICGx1_ASAP7_75t_R)}
   spare faults: the check fails on exactly the 3 planted faults

The first run of the script failed. The planted clock gate was named with the
``spare_`` prefix, and the check rightly reported a stray group as a fourth
failure. The planted cells and nets are now named ``fault_``.

What is not covered:

- The demonstration plants faults at the top only. At the bank, one scratch
  run with planted faults (a missing gate, a group moved 60 um, a group in a
  pair channel, an undriven SE, dont_touch on a flop and off a gate) failed all
  five spare verdicts. That run is not kept as a script. The utilisation
  verdict was not run on a bad input.
- The check runs on the database before the clock tree, where a spare flop's
  clock is the port net itself. On copies of both levels' ``7_cts.odb`` the
  same verdicts passed, through at most 7 tree cells at the bank and 12 at the
  top. That is not part of CI.
- Repair builds part of the ``scan_en`` tree from inverter pairs, so SE may
  pass an even number of inverters. An odd number fails.
