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

Own flat timing on the ir1 layouts (run ir1-flat)
-------------------------------------------------

The own flat timing then ran on the ir1 base top and bank, with sign-off's
netlists and extraction of ir1 (``--only timing``), for both grades:

.. list-table::
   :header-rows: 1

   * - grade, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - 900 MHz, func
     - +140.8 ps
     - +12.1 ps
     - +330.9 ps
     - +4.4 ps
   * - 900 MHz, shift
     - +296.5 ps
     - +12.1 ps
     - +641.4 ps
     - +4.4 ps
   * - 1 GHz, func
     - +29.8 ps
     - +12.1 ps
     - +219.9 ps
     - +4.4 ps
   * - 1 GHz, shift
     - +185.5 ps
     - +12.1 ps
     - +530.4 ps
     - +4.4 ps

Every one of the eight runs passes. The worst setup at 1 GHz is the bank's
own (+29.8 ps, as sign-off reads the bank alone), and flat hold at FF equals
sign-off's +4.4 ps between two reorder buffer entries, so the top's own
registers take no worse hold flat than against the bank views.

The same base timed flat under the ECO revision's port budgets at 1 GHz
(``make own-eco-budgets GRADE=1ghz``, a measurement and not one of the own
checks) fails by 94.3 ps, on ``m_feat_tready`` (580 ps) to the output
register's clock gate ``u_feat_out.u_out_reg.u_gate.u_icg``: the path still
holds the three hold buffers behind the port (``hold22493`` to
``hold22495``, 56 ps) that the ECO removes, the north pins' short wire, and a
gate clocked at 370.4 ps against the 526.6 ps mean that the budget counts
from. The ECO, after its pin move and that removal, reads +35.6 ps on this
layout at sign-off. So the base alone is not closed under the ECO's budgets,
as the plan asked; the ECO closes it with the same two kinds of edit that it
made in release 1.1 (the pin move and the removal of the hold buffers behind
the port), and no base-side change at the ready's capture gate was made.

Bank outline (run fp1)
======================

The record run of the ir1 layouts (rec1, ``make signoff SIGNOFF_ARGS=--record``,
stopped after the bank's two sign-offs, both SIGNOFF PASS) wrote a bank die
area of 21,535.9 um2 where release 1.1 reads 21,579.2 um2. The bank's floorplan
sized the core from the synthesised netlist at 53%, and the 1 GHz netlist has
44 cells fewer (13,676 against 13,720), so the core came out one row lower:
a die of 160.488 x 134.190 um against the released 160.488 x 134.460 um. The
top places its north banks one bank height and one channel above the south
ones, so they stood 0.27 um lower, and the north band 0.54 um taller. The
top's outline did not change (its height follows its width), and no check
failed: the die area goal (21,360 to 21,800 um2) and the starting utilisation
(52.5 to 53.5%) both still held, and the ECO's frozen check compares the ECO
with its own base, not with the release.

The new own check, run on the ir1 layouts before any fix, showed that the
outline was not all: the bank's die (found above) and, at the top, 589 of
737 signal pins differed from release 1.1, on every edge (255 feature, 159
child, 62 map, 64 APB and 32 scan pins and the single-bit ports), though each
group stayed on its side. The pin placer of the top's floorplan chooses each
pin's place within its group's span by the netlist, so a new synthesis
reorders them; release 1.1 only kept its order because its netlist did not
change. The top's floorplan now places the pin groups as before and then puts
every signal pin back on its released shape from the release table, and fails
on a port that the table lacks. The clock pin did not move. The ECO moves the
feature pins from the base's order, so its east pins follow.

The bank's floorplan now keeps the released core (158.328 x 132.300 um) and
fails if the 53% sizing ever asks for more (commit 0ccab14); the 1 GHz
netlist starts at 52.8%. An own check now compares each level's die, macro
places and orientations and signal pins (``clk``, the tree's entry, among
them; not the tree's root buffer) with release 1.1's layout (``signoff/own/released_floorplan.py``, tables in
``signoff/own/released/``, written from a rebuild of commit 7097130). The g1
layouts came from the same 1 GHz netlist as ir1's, so they had the lower bank
too; the figures of g1 and ir1 stand as records of those layouts.

Rebuilt layouts and record runs (rec2, fig1)
============================================

With the released outline and pins (commits 0ccab14 and 87c18dd) every level
was laid out again. The own floorplan check finds 0 differences from release
1.1 at the bank, the base top and the ECO (497, 745 and 745 items). The ECO
changes 267 cells (0 added, 0 removed, 9 resized, 265 moved, by the own cell
check), and its [frozen] list was written again (265 entries).

``make signoff SIGNOFF_ARGS=--record`` (rec2) then signed off the bank at both
grades, side by side on four cores each, and both passed whole:

===================== ========================== ==========================
figure                ``vds_bank`` (900 MHz)     ``vds_bank_1ghz``
===================== ========================== ==========================
verdict               SIGNOFF PASS, 28 passed    SIGNOFF PASS, 28 passed
setup func SS, TT, FF +153.5, +322.6, +375.9 ps  +42.5, +211.6, +264.9 ps
hold func SS and FF   +29.1 and +9.5 ps          +29.1 and +9.5 ps
power, workload, TT   35.3 mW (SRAMs 33.4)       39.2 mW (SRAMs 37.0)
static drop, VDD      0.458% of 1.0%             0.509% of 0.9%
placed cells          18,549                     the same layout
time, memory          1142 s, 4.3 GB             1144 s, 4.3 GB
===================== ========================== ==========================

The worst setup path at SS is ``u_feat1.u_ram`` to ``u_reduce.w_row[160]``
at both grades. The row that the released outline gave back took the drop from 0.798% (ir1)
to 0.458%; the widest point is now at the tree buffer of a feature macro's
clock, 3.2 mV. The record of both bank configurations in
``runs/signoff.csv`` is rec2's.

The script was stopped after the bank (the top's pins were found moved, see
above) and the top and ECO sign-offs were started again by hand on the
rebuilt layouts, four whole ``--record`` runs on four cores each. None of them
reached its verdict: they were stopped when the shell that ran them was
restarted, after a scratch loop of gate simulations without a time-out hung.
What they had judged by then:

- ``manisa_vds`` (900 MHz): every check up to and including mutants passed
  but gatesim; drc, levels, goals, faults and record did not run.
- ``manisa_vds_1ghz``: 29 checks passed, up to and including drc, levels and
  goals (rebuilt, frozen and antenna not applicable); faults and record did
  not run.
- ``manisa_vds_eco`` (900 MHz): every check up to and including mutants passed
  but gatesim; drc and the rest did not run.
- ``manisa_vds_eco_1ghz``: lock, size, structure, design, equiv, crossings and
  frozen passed; the rest did not run.

Sign-off's timing of the rebuilt ECO at 1 GHz (p1, ``--only timing``, 8 of 8
pass): setup at SS +15.2 ps on ``m_feat_tready`` to the output register's clock
gate, outputs +40.0 ps, hold at FF +6.8 ps. The layout tool read -19.3 ps on
``m_feat_tdata[183]``, an output timed against a register nearest the mean
arrival, where it reads up to 36 ps worse than sign-off (Layout timing record).

Gate simulation of the 900 MHz tops
-----------------------------------

Both 900 MHz tops failed gatesim in one item, the reset_both run of the final
netlist, from seed 1 and from all ones::

    fail final/test=reset_both: fails from seed1, ones: BENCH FAIL
    381.416 ns: map latency: u_map1 word 0x123 written for child 7017, but only 0 children are in

The same final netlist passes that run under the 1 GHz configuration, and the
synthesised netlist passes it at 900 MHz. The testbench's reset_both run
drives every input at random, scan_en included, for 300 cycles with both
resets high, then idles four ``pclk`` cycles, ends its random phase at a
falling clk edge and lowers ``rst_n`` 0.37 of a period after the next rising
edge. Its map latency watch samples ``rst_n`` and the random phase at each
rising edge, so it opens at that one edge, before any reset, and judges the
map writes of a design that has never been reset. The final netlist has scan
chains, so the random scan_en and scan_in of the random phase load its
registers; from seed 1 and from all ones it fails alike (the same word at the
same time), so the start's own values no longer count by then. The design does what its state asks; a write there is no fault of
the design's, and whether one falls on that edge depends on the chains'
order and on the clock period.

A scratch copy of the testbench, not committed, kept the watch off from the
random start until the core reset had been pulsed (four lines: a flag set
with the random phase, cleared after ``pulse_core_reset``, and added to the
watch's skip). Built against the same final netlist as sign-off built it, it
passed reset_both at 900 MHz from seeds 1, 2 and 3 and from all ones. The
testbench is locked, so the two items stand in ``tb/pending`` with this
reason, against the rule that no 900 MHz item be listed other than a 'tool:'
row; neither the design nor the layout was changed to dodge the run.

The reset run from many starts (seeds1)
---------------------------------------

Sign-off's gate simulation runs each test from seeds 1, 2 and 3 and from all
ones. To see whether the failing edge belongs to the grade's layouts or to the
testbench, ``tests/reset_seeds.sh`` ran the locked testbench's reset_both test
from 25 starts (seeds 1 to 24 and all ones) at both periods, on the final
netlists of release 1.1 (the bench binaries that release run rel3 built) and
on those of the rebuilt layouts (the binaries of whole1). A bench binary
carries sign-off's probe of the stated clock, which only observes; the
period is the testbench's ``period_ns`` argument. Every failing start failed
at the map watch's one edge before ``rst_n`` falls, with "written for child
N, but only 0 children are in"; every other start passed.

====================== ============================ ============================
final netlist          900 MHz (1.111 ns)           1 GHz (1.000 ns)
====================== ============================ ============================
release 1.1, base      0 of 25 fail                 9 of 25 fail (seed 1 among
                                                    them: ``u_map0`` word 0x010)
release 1.1, ECO       0 of 25                      7 of 25
rebuilt base           3 of 25 (seeds 1, 18, ones:  2 of 25 (seeds 11, 18)
                       ``u_map1`` word 0x123)
rebuilt ECO            3 of 25 (the same starts)    2 of 25 (the same starts)
====================== ============================ ============================

So release 1.1's own netlists fail the same run at 1 GHz from seed 1, which
sign-off runs: no layout of either release passes this run at both periods
for certain, and which starts fail moves with the netlist and the period. The
random phase drives every input, ``s_child_tvalid`` and ``scan_en``
included, with ``rst_n`` high; the design, in whatever state that leaves, may
still be writing map words when the watch opens about 40 cycles after the
inputs stop, and whether a write falls on that one edge changes with the
netlist (the scan chains' order) and the period. The
design was not changed; the two rows of ``tb/pending`` stand, and the
testbench change above is the fix.

Figure record runs (fig1)
-------------------------

So that ``runs/signoff.csv`` holds the figures of the rebuilt layouts, the
four top configurations were run again with ``--record`` and only the checks
that give recorded figures (bench, size, placement, routing, power, the timing
group and goals).
Each took about 15 minutes on four cores and 8.0 GB; all 14 checks of each
passed, and ``runs/signoff.csv`` now holds the figures of all six
configurations on these layouts (bank rows from rec2):

======================= ============== ============== ============== ==============
figure                  base, 900 MHz  base, 1 GHz    ECO, 900 MHz   ECO, 1 GHz
======================= ============== ============== ============== ==============
setup func SS           +148.0 ps      +37.0 ps       +126.2 ps      +15.2 ps
setup func TT and FF    +263.9, +317.0 +152.9, +206.0 +230.0, +283.0 +119.0, +172.0
setup shift SS          +321.1 ps      +210.1 ps      +321.1 ps      +210.1 ps
hold SS and FF          +29.5, +6.8 ps +29.5, +6.8 ps +29.5, +6.8 ps +29.5, +6.8 ps
power, workload, TT     167.4 mW       185.6 mW       167.4 mW       185.6 mW
placed cells (top)      29,744         same layout    29,744         same layout
top wire length         572,346 um     same layout    581,846 um     same layout
bench cycles            28,814         28,899         28,814         28,899
======================= ============== ============== ============== ==============

The worst setup path at SS is ``u_map_stream.read_data[9]`` to
``u_map_stream.d_entries[10]`` at the base and ``m_feat_tready`` to the output
register's clock gate at the ECO; the worst hold at FF is ``pwdata[10]`` to
``u_apb.staging_probe_limit[2]`` (``pclk``). The SRAMs take 160.9 mW of the
900 MHz power and 178.5 mW of the 1 GHz power. The ECO's routed netlist was
proved equivalent again (eqcheck, exit 0, 28 s).

Own checks on the rebuilt layouts (own1)
----------------------------------------

``make own-bank``, ``make own-top`` and ``make eco-own`` on the rebuilt
layouts, with sign-off's netlists and extraction of rec2 (bank) and fig1
(tops): every check passes at every level, flat timing at both grades.

=============================== ================== ================== ==================
check                           bank               base top           ECO
=============================== ================== ================== ==================
flat setup SS, 900 MHz / 1 GHz  +153.5 / +42.5 ps  +148.0 / +37.0 ps  +130.9 / +19.9 ps
flat hold FF (both grades)      +9.5 ps            +6.8 ps            +6.8 ps
clock insertion SS, skew        236.0 to 261.5 ps, 482.8 to 555.7 ps  the same tree
                                25.5 ps            flat, 72.9 ps
SLVT share                      1.41%              1.91%              1.92%
release 1.1 floorplan           0 differences      0 differences      0 differences
scan shift                      12 chains, pass    64 chains, 0       64 chains, 0
                                                   mismatches         mismatches
ECO cells, flops, pins                                                267 changed, no new
                                                                      flop, pins in order
=============================== ================== ================== ==================

The grade cost SLVT: release 1.1 had 0.13% at the bank and 0.71% at the top.
The flat skew grew from 47.9 ps (release 1.1) to 72.9 ps; the cause was not
looked for (limit 100 ps).

Pictures of the rebuilt layouts (commit 87c18dd's flow, drawn by
``flow/routed_picture.tcl`` and scaled down with ImageMagick):
``grade_1ghz_vds_bank.png``, ``grade_1ghz_manisa_vds.png``,
``grade_1ghz_manisa_vds_eco.png`` and ``grade_1ghz_manisa_vds_eco_corner.png``
(the ECO's northeast corner with the feature pins on the east edge).

.. image:: grade_1ghz_manisa_vds.png
   :width: 600

Checks completed after the stop (whole1)
========================================

What the stopped whole runs had left out was run on the same layouts:

- ``manisa_vds_eco_1ghz`` whole (``signoff run``, four cores, 3,808 s, 13.0
  GB): **SIGNOFF PASS**, 31 passed (antenna, rebuilt and faults not
  applicable); the record check passed 20 of 20 against ``runs/signoff.csv``.
  Static drop VDD 2.042% at ``u_bank1`` and VSS 1.994% against the top's 2.1%
  share at 1 GHz: the review's estimate of about 2.04% held, with 0.06% left.
- DRC of the base top and of the ECO (``--only drc``, one GDS for both
  grades): pass at each (2,933 s on three cores and 1,591 s on eight).
- ``make handoff`` on the rebuilt layouts: the views of both revisions were
  built and checked, with Liberty and SDC for each grade; the ECO's SDCs time
  with four reference pins, functional setup +131.4 ps (900 MHz) and +20.4 ps
  (1 GHz) at the slow corner, hold +29.5 ps.

- ``manisa_vds_1ghz`` whole (ten jobs on twelve cores, 1,646 s, 14.6 GB):
  **SIGNOFF PASS**, 31 passed (frozen, antenna and rebuilt not applicable);
  the faults check caught both project faults (the map write delay and the
  repeated drain start), the record check passed 20 of 20, static drop 2.042%
  of 2.1%.

So four of the six configurations now have a whole SIGNOFF PASS on these
layouts: ``vds_bank``, ``vds_bank_1ghz``, ``manisa_vds_1ghz`` and
``manisa_vds_eco_1ghz``. Not run whole on
these layouts: ``manisa_vds`` and ``manisa_vds_eco`` at 900 MHz, which failed
only the listed gate simulation item as far as their stopped runs went, with
DRC passed since; the faults check of ``manisa_vds`` at 900 MHz (same RTL and
bench as at 1 GHz). No run was made with ``--release``.

The release run (rel12b)
========================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
b2ed758 rebuilt every level and gave SIGNOFF PASS with ``--release`` for
``vds_bank``, ``vds_bank_1ghz``, ``manisa_vds_1ghz`` and
``manisa_vds_eco_1ghz``, and SIGNOFF FAIL for ``manisa_vds`` and
``manisa_vds_eco`` on the listed reset_both gate simulation item alone (30
passed each). Every figure equals the rec2, fig1 and own1 figures above, since
the flow did not change between them. 186 minutes, at most 35.5 GB in use.
Verdicts, steps and the before-and-after table against release 1.1 are in
the release record (Release 1.2). Release 1.2 is not made.


The mended reset watch (release 1.2)
====================================

The chip testbench was unlocked for one change, made in commit 62c1396: the
map latency watch now skips every clk edge before ``core_reset_acted``, the
flag that the output scoreboards already wait for (set at the edge from
which the ports must be held low in core reset), besides the edges with ``rst_n`` low and the
random phase. The flag's declaration moved ahead of the watch, which reads
it. In every test but reset_both the first reset holds ``rst_n`` low from
time 0, so the watch opens at the same edge as before. ``git diff 7097130 --
tb/`` shows this change alone, since ``tb/pending`` is gone again (commit
992d5cc).

What was read for the same gap
------------------------------

Every watch, scoreboard and assertion switch of the chip testbench was read
for a window between the random start of reset_both and the act of its own
domain's reset. The window of the core is one rising clk edge: the random
phase ends at a falling clk edge and ``rst_n`` falls 0.37 of a period after
the next rising one. The window of APB runs from the same falling clk edge
to the fall of ``presetn`` at the same moment as ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 52 10

   * - watch or check
     - domain
     - why it is or is not on in the window
     - changed
   * - map latency watch
     - core
     - on at the one edge: it skipped only edges with ``rst_n`` low or in the random phase
     - yes
   * - feature and map stream scoreboards
     - core
     - off: they wait for ``core_reset_acted``
     - no
   * - ports low in core reset (``s_child_tready``, both valids)
     - core
     - off: on only from the second edge after ``rst_n`` falls (the reset's act itself)
     - no
   * - unknown values on the core's ports and ``m_map_tuser``
     - core
     - off: they wait for ``core_reset_done``, which needs ``core_reset_acted``
     - no
   * - stream stability assertions (``a_feat_*``, ``a_map_*``, ``a_child_*``)
     - core
     - off: they need the quiet flag at this edge and at the one before; the edge before is in the random phase, the edge after has ``rst_n`` low
     - no
   * - output valid before a tile's TLAST
     - core
     - off: no tile is open until 15 clk periods into the core reset
     - no
   * - ``pready`` low in APB reset
     - APB
     - off: on only from the second ``pclk`` edge after ``presetn`` falls
     - no
   * - ``pready``, ``pslverr`` and ``prdata`` unknown; APB protocol assertions (``a_apb_*``)
     - APB
     - off: no rising ``pclk`` edge falls in the window, which opens at most 1.1 ns after a falling ``pclk`` edge and closes at most 0.97 ns later, while the next rising edge comes 5 ns after the falling one (``pclk`` 10.000 to 10.007 ns); the assertions also need the quiet flag of the edge before
     - no
   * - CFG_BUSY length
     - APB
     - off: only CONFIG write pairs after the last reset and 1 us clear of its release count
     - no
   * - register read-backs after reset
     - both
     - run after the reset tasks return
     - no
   * - watchdog and cycle limit
     - both
     - liveness only; the idle count is cleared through the random phase
     - no
   * - the design's own assertion (``drain_start_idle``)
     - core
     - off: ``$assertoff`` at the random start, ``$asserton`` after the core reset pulse, and disabled while ``rst_n`` or the core's reset is low
     - no
   * - stray beats after the last tile
     - core
     - end of the run
     - no

So only the map latency watch had the gap, and only it changed.

The narrowed watch fails once (f21)
-----------------------------------

A fault (``tests/faults/map_write_after_reset.patch``, listed in
``signoff/manisa_vds_base.toml`` and so run by the faults check of every
sign-off of the top) writes word 0 of the first map macro in the fourth cycle
after every core reset, with no child in flight. Run f21
(``signoff run signoff/manisa_vds.toml --only faults`` on the mended
testbench, 202 s for the three faults) caught it, and the RTL bench's
reset_both run failed on it right after the random start's resets::

    tb   381.271 ns: both resets from a random start
    408.104 ns: map latency: u_map0 word 0x000 written for child 0, but only 0 children are in

So the watch still opens as soon as the core reset has acted.

The reset run from many starts, mended (seeds2)
-----------------------------------------------

``tests/reset_seeds.sh`` ran reset_both again from the same 25 starts at both
periods, with the mended testbench, on release 1.1's final netlists (rel3's
gate simulation builds) and on rel12b's, base and ECO. The bench binaries
were built by repeating sign-off's recorded build commands of those runs
(``gatesim/final/build.log.cmd`` and ``compile.log.cmd``) with the checkout's
root replaced by one holding the mended testbench: commit 7097130 for release
1.1, e2ccf7a for rel12b (the same RTL as both). rel12b's base and ECO give the
same flattened netlist for gate simulation, since that ECO only resizes and
moves cells, so their binaries are one.

====================== ================== ================== ================== ==================
final netlist          900 MHz, locked    900 MHz, mended    1 GHz, locked      1 GHz, mended
                       (seeds1)           (seeds2)           (seeds1)           (seeds2)
====================== ================== ================== ================== ==================
release 1.1, base      0 of 25 fail       0 of 25            9 of 25            0 of 25
release 1.1, ECO       0 of 25            0 of 25            7 of 25            0 of 25
rel12b, base           3 of 25            0 of 25            2 of 25            0 of 25
rel12b, ECO            3 of 25            0 of 25            2 of 25            0 of 25
====================== ================== ================== ================== ==================

All 200 starts pass with the mended watch.

The top's mutant score on the mended testbench (run m21, ``--only mutants``,
375 s) is 96.7% (29 of 30) and 100% of the control mutants (20 of 20), as in
rel12b, with the same survivor (``~start`` stuck at 1 in bank 0's
``rsp_idle``).

The top's clock tree since release 1.1
======================================

Two changes of the rebuilt top's tree were read against release 1.1's layout
(rel3): the tree's root buffer ``clkbuf_0_clk`` stands at (22.7, 50.8) um
(origin; centre (23.2, 50.9)) instead of (32.4, 10.8) um, about 40 um north of
the clock pin's corner, and the flat skew at SS grew from 47.9 ps to 72.9 ps.
The clock pin (22.6, 0.0 um) and the bank clock trunk, whose four buffers
stand FIRM at their stops, did not move. No tree change is made for release
1.2. Sources: the tree step's summary in both layouts (excerpt in
``tools/logs/top_clock_tree.txt``), the own clock script of both release runs,
a scratch OpenROAD session on each tree stage's database that followed the
root's loads, and a scratch OpenSTA session (run ct1) that loaded sign-off's
netlists and SS extraction of rel3 and rel12b as ``signoff/own/clock_tree.tcl``
does and walked each extreme clock pin back to the port. The scratch scripts
are not committed.

============================== ======================== ========================
tree step summary              release 1.1 (rel3)       rebuilt (rel12b)
============================== ======================== ========================
buffers on clk                 684                      761
levels, path depth             12, 5 to 12              16, 5 to 16
latency at the tree step       251.7 to 538.7 ps        275.9 to 545.6 ps
skew by the builder's balance  21.8 ps                  31.6 ps
clock gates ahead of their     175.3 ps                 206.2 ps
last register
============================== ======================== ========================

The root buffer
---------------

The tree builder puts the root among the cells that it drives. In release 1.1
it drove two: the trunk's first buffer at the pin's corner (25.6, 2.0 um) and
one branch buffer at (33.7, 89.0) um that fed all 2,601 of the top's own
loads (flops, 141 clock gates and three map macros, spread over the whole
die), so it stood next to the corner. In the rebuilt tree it drives three:
the trunk's first buffer, a west branch (a BUFx4 at (25.1, 1.5) um, 2,421
loads within x 5 to 90 um, behind a chain of five BUFx4 that delays them
towards the banks' insertion) and a north-east branch (a BUFx8 at (34.0,
146.7) um, 180 loads: 136 flops of ``u_rob``, ``u_return``, ``u_feat_out``,
``u_broadcast`` and the drain columns, and 43 of the 141 clock gates, within
(49, 137) to (358, 309) um). The north-east branch pulls the root 40 um up the
west edge. So the cause is the builder's split of the same loads into an
early north-east branch and a delayed west branch, which it made on the
rebuilt placement (closed at 1.000 ns); why that placement led it to split
was not traced further.

The root's place costs time: the port reaches the root's output at 58.8 ps
(release 1.1: 42.9 ps), over 51 um of wire from the pin and with an output
net that now runs down to the trunk and the west branch at the corner and up
to the north-east branch, and the bank's clock pin at 278.4 ps (259.2 ps).

The flat skew
-------------

The own clock script reads (SS, derated, every flop and macro of all
levels)::

    rel3:   latest 537.7 ps at u_rob.g_entry[19].u_alloc_reg.q[32]$_DFF_P_/CLK
            earliest 489.8 ps at u_bank1/u_feat0.u_ram/clk
    rel12b: latest 555.7 ps at u_rob.g_entry[17].u_alloc_reg.q[33]$_DFF_P_/CLK
            earliest 482.8 ps at u_bank1/u_feat3.u_ram/clk

Of the 25.0 ps, 18.0 ps are the latest top register later and 7.0 ps the
earliest bank macro sooner.

- The latest are in both layouts the reorder buffer's gated allocation
  registers, two buffer levels behind their clock gate. Their path has 16
  stages against 13 (ct1): the root's output is 15.9 ps later (above), the
  west branch starts with the five-BUFx4 chain (99.7 to 202.9 ps) where
  release 1.1 had fewer, wider stages with longer wires, and the gate is
  reached at 478.5 ps (463.7 ps). Below the gate the two levels take 75 ps in
  both. The builder's own skew grew from 21.8 to 31.6 ps, and clock gates are
  reached 206.2 ps before their last register (175.3 ps).
- The earliest is a feature SRAM's clock in bank 1 in both. The rebuilt bank
  reaches its macros 27 ps sooner (own clock script on the bank alone: 236.0
  ps, release 1.1 263.0 ps): release 1.1's bank had a delay buffer on that
  macro's branch (``clkbuf_delay_u_feat010284``), the rebuilt one has none.
  The later root gives 19 ps of that back.

The top's own registers (8,824 clock pins outside the banks) arrive within
480 to 560 ps in rel12b and 490 to 540 ps in rel3 (10 ps bins of ct1). The
top's registers are still balanced to the bank view's longest clock path, not
to the banks' mean; with the shorter bank the top's registers now stand later
against the banks than before. The flat skew stays within the 100 ps limit
and the flat hold at FF is +6.8 ps (own flat timing); neither change is a
miss of a limit, and both are in the README's open list.

The release run (rel12d)
========================

With the mended watch and an empty open list, ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit d49248d gave SIGNOFF
PASS with ``--release`` for all six configurations, rebuilt rel12b's layouts
byte for byte, and passed every own script at both grades, the ECO's proof
and the hand-off of both grades: release 1.2 (161 minutes, at most 36.6 GB
in use). The attempt before it, rel12c on commit 992d5cc, ran out of disk in
the top sign-offs' faults check and was stopped. Verdicts, steps and the
before-and-after table are in the release record (Release 1.2).
