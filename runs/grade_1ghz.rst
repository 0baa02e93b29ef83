===============
The 1 GHz grade
===============

The 1 GHz grade is a speed bin of the same layouts: clk at 1.000 ns in the
functional mode, the port budgets at their absolute delays, and every other
figure as at 900 MHz. Each revision keeps one layout, closed at 1.000 ns, and
each layout is signed off under both grades' limits.

Constraints by grade
====================

Each mode's constraints take the core period from a grade file read ahead of
them (``constraints/clk_900mhz.sdc`` sets 1111 ps, ``constraints/clk_1ghz.sdc``
1000 ps). The period appears in the clock, in the bound of one core period on
the clock crossings and on ``rst_n``, and nowhere else, so the two grades cannot
drift apart. The bank keeps its 565 ps channel budget at both grades; at
1.000 ns it leaves the bank 405 ps against the 140 ps that its port logic
needs.

The layout flow (synthesis, every stage, the ECO) reads the 1 GHz grade. Hold
does not depend on the period, and the 900 MHz grade only loosens setup, so a
layout closed at 1.000 ns serves both.

Starting figures (run g1)
=========================

Run g1 laid out every level once at 1.000 ns with the flow of release 1.1,
changing only the constraints (commits dd62505 and 88520be, bank, base top and
ECO rebuilt from synthesis in the working folder). Sign-off timed each layout
with ``--only timing`` under its 1 GHz configuration (bank-g1, top-g1, eco-g1).
The own layout script read the SLVT share and the own clock script the flat
insertion.

.. list-table::
   :header-rows: 1

   * - figure (func unless named)
     - bank-g1
     - top-g1 (base)
     - eco-g1 (ECO)
   * - setup SS
     - +64.7 ps
     - +34.8 ps
     - +17.3 ps
   * - setup TT and FF
     - +230.2 and +280.2 ps
     - +172.5 and +232.4 ps
     - +130.7 and +187.1 ps
   * - setup, shift, SS
     - +5,700.6 ps
     - +193.4 ps
     - +193.4 ps
   * - hold SS and FF
     - +30.2 and +9.7 ps
     - +31.9 and +9.7 ps
     - +31.9 and +9.7 ps
   * - worst setup path at SS
     - ``u_feat0.u_ram`` to ``u_reduce.w_row[15]``
     - ``m_feat_tready`` to the output register's clock gate
     - ``m_feat_tready`` (east, 580 ps) to the output register's clock gate
   * - SLVT share (own script)
     - 4.38% of 18,206
     - 1.59% of 29,044
     - not run
   * - flat timing, func, SS setup and FF hold (own script), 1 GHz
     - 
     - +54.2 and +9.7 ps
     - not run
   * - flat timing, func, SS setup and FF hold (own script), 900 MHz
     - 
     - +165.2 and +9.7 ps
     - not run
   * - flat clock insertion and skew at SS (own script)
     - 
     - 497.5 to 562.6 ps, 65.1 ps
     - same tree (frozen)
   * - timing checks of sign-off (8 each)
     - pass
     - pass
     - pass

Before any change, the plan expected about -55 ps in the bank and -70 ps on
the ECO's ready path. Neither came. The layout repairs work to the period that
the constraints give: at 1.000 ns they sized and swapped to SLVT the cones that
had 56 ps of spare at 1.111 ns. The bank's SLVT share rose from 0.13% to 4.38%
and the top's from 0.71% to 1.59%, against 25% at each level. The bank's worst
path is still the reduce unit's read of a feature SRAM into the saturating
sum (240 ps of SRAM clock to output, then 630 ps of logic), now with 64.7 ps
spare.

The ECO's ready path was closed by the base. The base top, laid out at
1.000 ns with the 445 ps north budgets, leaves the ready's cone fast enough
that the ECO, after its pin move and the removal of the three hold buffers
behind the port (262 cells changed, as in release 1.1), reads +17.3 ps at SS
with the east edge's 580 ps. No failing class was left for placement, tree or
RTL changes, and no registered ready was needed.

The own flat timing of the base over all levels passes in both modes at SS
and FF for both grades (shift at 1 GHz: +204.5 ps setup at SS, +9.7 ps hold at
FF). The flat clock insertion came out 25 ps later than in release 1.1
(latest sink again a reorder buffer register, ``u_rob.g_entry[16].u_result_reg``)
and the skew 17 ps larger, still within 590 ps and 100 ps; the cause was not
looked for.

Not done in g1: the other sign-off checks at either grade, the 900 MHz
sign-off of these layouts, the ECO's flat timing, power and IR drop at 1 GHz,
and the record runs. These layouts differ from release 1.1's, so both grades need
record runs before a release run can pass its record check.

Bank static drop (runs bank-g1 and ir1)
=======================================

A whole sign-off of the g1 bank under the 900 MHz configuration (bank-g1,
with ``--record``) passed every check but one::

    FAIL  ir           1 of 2 items passed, 1128 s
            fail drop/VDD: 1.0226 % (at most 1), 7.16 mV at clkbuf_macro_u_bkt0 (145.044, 1.35)

Release 1.1 read 0.65% (4.55 mV). The bank's power is the same (35.3 mW, of
which 33.4 mW are the SRAMs), so the currents did not grow; their place did.
The buffers of the four macros' clock pins and the tree's delay buffers for
them, twelve BUFx12 switching every cycle, sat in 2.5 um of the bank's bottom
rows at the channel mouths (release 1.1: spread over 3.8 um of rows), where
the rails are fed from the fewest straps.

The tree stage now keeps 12 free sites on either side of every BUFx12 tree
buffer and places them again (flow/bank/cts.tcl). Run ir1 (``--only ir``):

.. list-table::
   :header-rows: 1

   * - run
     - drop, VDD
     - limit
     - worst node
   * - bank-g1, 900 MHz
     - 1.023% (7.16 mV)
     - 1.0%
     - ``clkbuf_macro_u_bkt0`` (145.044, 1.35)
   * - ir1, 900 MHz
     - 0.798% (5.59 mV)
     - 1.0%
     - ``clkbuf_leaf_5_clk`` (145.179, 2.43)
   * - ir1, 1 GHz (SRAMs at 3.333 mW)
     - 0.887% (6.21 mV)
     - 0.9%
     - the same node

Both grades pass, the 1 GHz grade by 0.013% of the supply, which is too thin
to hold through the next layout change. The spread also cost setup: sign-off's
timing of the ir1 bank at 1 GHz (``--only timing``, 8 of 8 checks pass) reads
+29.8 ps at SS (bank-g1: +64.7 ps) and +9.3 ps of hold at FF. The cluster still starts in the
bottom row. The record of bank-g1 was taken back, since its layout is
replaced.

The top and the ECO were laid out again on the ir1 bank and timed by sign-off
under their 1 GHz configurations (``--only timing``, 8 of 8 checks pass at
each): base top +36.7 ps and ECO +35.6 ps of setup at SS, hold +4.4 ps at FF
at both (``u_rob.g_entry[2].u_alloc_reg`` to ``u_rob.g_entry[19]``, a shift
between two reorder buffer entries; g1 read +9.7 ps). The ECO now changes 279
cells (5 removed, 16 resized, 265 moved) and its [frozen] list was written
again. The own flat timing, which refers budgets to every register, was not
run on these layouts.
