========
Releases
========

Release 1.3 (not yet released)
==============================

Release 1.3 adds spare cells at both levels, ID's revision byte from tie
cells and the top's clock root and balance (specification, Spare cells and
metal revisions; layouts in the release 1.3 layout record). Its release run
has not been made. Record run rec13 is its first whole run.

Record run rec13
----------------

Run rec13 cloned commit 88646f5 into an empty checkout under the project's
folder (``build/`` a link to an empty folder) and ran::

    make signoff SIGNOFF_ARGS=--record

with the two-grade schedule of ``signoff/all.sh``. Beside it, during the
bank's sign-offs and the first part of the top's, the landing checks of the
same commit ran on cores 12 and 13 at low priority (19 passed, 0 failed,
1,861 s). It started with 100 GB free.

All six configurations gave SIGNOFF PASS (bank 28 checks, each top 30; the
record check is not applicable under ``--record``, which wrote
``runs/signoff.csv``), every own script passed at both grades, the proof of
the ECO's routed netlist against the RTL passed (28 s), and the hand-off views of both
revisions were built and checked. The run failed one step, ``eco-except``:
the ECO's [frozen] exceptions that the run wrote from its change list differed
from the committed ones by one line, three hold buffer names that the commit
had taken from an ECO on an earlier base. The ECO's sign-offs used the list
that the run wrote, and commit aa48225 holds it.

================== ====== ======= ======= ==============================
step               result time    memory  runs beside
================== ====== ======= ======= ==============================
bank-layout        pass      76 s  0.9 GB
top-layout         pass     328 s  1.8 GB bank sign-offs
eco-layout         pass     168 s  1.7 GB bank sign-offs
eco-except         FAIL       0 s  0.0 GB
bank-signoff       pass    1223 s  4.3 GB bank-signoff-1ghz, top-layout,
                                          eco-layout
bank-signoff-1ghz  pass    1219 s  4.3 GB
bank-own           pass     256 s  0.6 GB top sign-offs
top-signoff        pass    3738 s 10.0 GB top-signoff-1ghz, bank-own
top-signoff-1ghz   pass    3737 s 10.6 GB
top-own            pass    1710 s  2.0 GB ECO sign-offs
eco-equiv          pass      28 s  0.6 GB ECO sign-offs
eco-signoff        pass    3842 s 13.2 GB eco-signoff-1ghz, top-own,
                                          eco-equiv
eco-signoff-1ghz   pass    3854 s 13.0 GB
eco-own            pass    1497 s  2.0 GB after the ECO's sign-offs
handoff            pass     497 s  1.3 GB
================== ====== ======= ======= ==============================

Whole run: 181 minutes, at most 38.0 GB in use (sampled every 10 s), and at
least 66 GB free in ``build/``. Against rel12d (161 minutes, 36.6 GB) the top
sign-offs took 3 to 4 minutes more each, the ECO's 11 minutes more, and the own
scripts of the top and the ECO 5 and 3 minutes more. These are the time and peak memory of each configuration that
release 1.4's ten-configuration run is to be planned from: a bank sign-off
about 20 minutes and 4.3 GB, a top sign-off 62 to 64 minutes and 10 to
13.2 GB.

Release 1.2
===========

Release 1.2 adds the 1 GHz grade (specification, 1 GHz grade): each
revision's one layout, closed at 1.000 ns, signed off with ``--release``
under both grades' configurations. **Release 1.2 is commit d49248d, signed
off by run rel12d.** Release 1.1 (commit 7097130) is the previous release.
The chip testbench of release 1.2 is the one of this commit; since release
1.1 it changed once, in commit 62c1396 (the map latency watch waits for the
core reset to act, 1 GHz grade record, "The mended reset watch").

Run rel12d cloned commit d49248d into an empty checkout under the project's
folder, so that the lock check compared the locked files (``build/`` a link to
an empty folder), and ran::

    make signoff SIGNOFF_ARGS=--release

with the two-grade schedule of ``signoff/all.sh``: each level's two sign-offs
side by side on four cores each (cores 0-3 and 4-7, four jobs each), layouts
and own checks on cores 8-11, the ECO's proof on 12-14. It started with 76 GB
free. Beside it, from the bank's sign-offs to the top's, the landing checks of
the same commit ran on cores 12-14 at low priority (18 passed, 0 failed,
1,481 s).

Verdicts of rel12d
------------------

========================= ====================================================
configuration             verdict (last line of the sign-off run)
========================= ====================================================
``vds_bank``              SIGNOFF PASS vds_bank: 29 passed; not applicable:
                          frozen, antenna, rebuilt, levels, faults
``vds_bank_1ghz``         SIGNOFF PASS vds_bank_1ghz: 29 passed; not
                          applicable: frozen, antenna, rebuilt, levels, faults
``manisa_vds``            SIGNOFF PASS manisa_vds: 31 passed; not applicable:
                          frozen, antenna, rebuilt
``manisa_vds_1ghz``       SIGNOFF PASS manisa_vds_1ghz: 31 passed; not
                          applicable: frozen, antenna, rebuilt
``manisa_vds_eco``        SIGNOFF PASS manisa_vds_eco: 31 passed; not
                          applicable: antenna, rebuilt, faults
``manisa_vds_eco_1ghz``   SIGNOFF PASS manisa_vds_eco_1ghz: 31 passed; not
                          applicable: antenna, rebuilt, faults
========================= ====================================================

Lines of the ``manisa_vds`` sign-off (build/signoff/top-signoff.log)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  gatesim      20 of 20 items passed, 1864 s
    PASS  mutants      2 of 2 items passed, 2634 s
    PASS  drc          3 of 3 items passed, 3370 s
    PASS  faults       3 of 3 items passed, 117 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS manisa_vds: 31 passed; not applicable: frozen, antenna, rebuilt

Gate simulation passed 20 of 20 items at each of the four top
configurations, reset_both from seeds 1 to 3 and all ones included. The three
faults were caught at both base configurations. The record check passed at
every level against ``runs/signoff.csv`` as rec2 and fig1 wrote it: no figure
moved, and every figure of the six reports equals rel12b's but the RTL
simulation time. The rebuilt DEF and GDS of every level are byte for byte
those of rel12b. The ECO's frozen check passed with its 265 listed changes at
both grades. Every own script passed at both grades with rel12b's figures;
the proof of the ECO's routed netlist passed (exit 0, 32 s); the
hand-off views of both revisions were built and checked with Liberty and SDC
for each grade (ECO functional SDC at the slow corner: setup +131.4 ps at
900 MHz and +20.4 ps at 1 GHz, hold +29.5 ps). ``make signoff`` ended with
``make signoff: every level signed off and every own check passed``.

Steps of rel12d
---------------

``build/signoff_steps.txt`` of rel12d (wall time, largest process's memory).
This is the first whole run with the time-file reading of commit a2dc1f3:
every row was compared with the last line of its step's time file (seconds
rounded, kilobytes divided by 1,048,576) and with the largest check time in
the sign-off's report (3 to 125 s less than the step, which also holds
the sign-off's start and its report), and all agree.

================== ====== ======= ======= ==============================
step               result time    memory  runs beside
================== ====== ======= ======= ==============================
bank-layout        pass      81 s  0.9 GB
bank-signoff       pass    1113 s  4.3 GB bank-signoff-1ghz, top-layout,
                                          eco-layout
bank-signoff-1ghz  pass    1120 s  4.3 GB
top-layout         pass     265 s  1.8 GB
eco-layout         pass     168 s  1.7 GB
eco-except         pass       0 s  0.0 GB
top-signoff        pass    3496 s 12.6 GB top-signoff-1ghz, bank-own
top-signoff-1ghz   pass    3560 s 10.7 GB
bank-own           pass     242 s  0.6 GB
eco-signoff        pass    3203 s 13.0 GB eco-signoff-1ghz, top-own,
                                          eco-equiv
eco-signoff-1ghz   pass    3218 s 13.0 GB
top-own            pass    1400 s  2.0 GB
eco-equiv          pass      32 s  0.6 GB
eco-own            pass    1336 s  2.0 GB after the ECO's sign-offs
handoff            pass     396 s  1.3 GB
================== ====== ======= ======= ==============================

Whole run: 161 minutes, at most 36.6 GB in use (sampled every 10 s), and at
least 46 GB free in ``build/``. It took 25 minutes less than rel12b, mostly
in the top and ECO sign-offs (58 and 53 against 62 and 65 minutes).

The attempt before it, rel12c (commit 992d5cc, the mended testbench with the
empty open list), started with about 20 GB free. Its bank sign-offs passed
(1,058 and 1,047 s) and its layouts were byte for byte rel12b's, but the top
sign-offs' faults checks ended in ERROR: the copies of the project in which
sign-off plants each fault ran out of space ("No space left on device" in
each fault's run), so ``manisa_vds`` and ``manisa_vds_1ghz`` failed with 30
checks passed each (3,466 and 3,436 s; their failed steps were timed, as
commit a2dc1f3 meant). The run was stopped during the ECO's sign-offs. The
space was freed, and commit d49248d makes ``make signoff`` stop at its start
with under 45 GB free in ``build/`` or in the sign-off's scratch folder.

Before and after, release 1.1, rel12b and rel12d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel12d rebuilt rel12b's layouts unchanged, so every layout figure is rel12b's
(table below, "Before and after, release 1.1 to rel12b"). What changed:

=============================== ================== ================== ==================
figure                          release 1.1 (rel3) rel12b             rel12d
=============================== ================== ================== ==================
verdicts with ``--release``     3 of 3 PASS        4 of 6 PASS        6 of 6 PASS
reset_both gate simulation,     pass               fails from seed 1  pass
900 MHz tops                                       and all ones
open list                       empty              two rows           empty
faults of the project           2, both caught     2, both caught     3, all caught
top mutants (chip testbench)    96.7%              96.7%              96.7%
make signoff                    122 min, 24.3 GB   186 min, 35.5 GB   161 min, 36.6 GB
                                (one grade)        (both grades)      (both grades)
=============================== ================== ================== ==================

The first release run, rel12b (not a release)
---------------------------------------------

Before the testbench was mended, rel12b would have made release 1.2. Both
900 MHz tops failed one gate simulation item, which the locked testbench
caused and which the release could not list, so release 1.2 was not made
from it.

Run rel12b cloned commit b2ed758 into an empty checkout (``build/`` a link to
an empty folder) and ran::

    make signoff SIGNOFF_ARGS=--release

with the two-grade schedule of ``signoff/all.sh``: each level's two sign-offs
side by side on four cores each (cores 0-3 and 4-7, four jobs each), layouts
and own checks on cores 8-11, the ECO's proof on 12-14.

Verdicts of rel12b
~~~~~~~~~~~~~~~~~~

========================= ====================================================
configuration             verdict (last line of the sign-off run)
========================= ====================================================
``vds_bank``              SIGNOFF PASS vds_bank: 29 passed; not applicable:
                          frozen, antenna, rebuilt, levels, faults
``vds_bank_1ghz``         SIGNOFF PASS vds_bank_1ghz: 29 passed; not
                          applicable: frozen, antenna, rebuilt, levels, faults
``manisa_vds``            SIGNOFF FAIL manisa_vds (not signed off): 30
                          passed; failed: gatesim; not applicable: frozen,
                          antenna, rebuilt
``manisa_vds_1ghz``       SIGNOFF PASS manisa_vds_1ghz: 31 passed; not
                          applicable: frozen, antenna, rebuilt
``manisa_vds_eco``        SIGNOFF FAIL manisa_vds_eco (not signed off): 30
                          passed; failed: gatesim; not applicable: antenna,
                          rebuilt, faults
``manisa_vds_eco_1ghz``   SIGNOFF PASS manisa_vds_eco_1ghz: 31 passed; not
                          applicable: antenna, rebuilt, faults
========================= ====================================================

The gatesim item that fails at both 900 MHz tops is the one that
``tb/pending`` lists: the reset_both run of the final netlist from seed 1 and
from all ones, at the testbench's map latency watch, which opens at one clk
edge after the random phase and before ``rst_n`` falls. With ``--release``
nothing may be open, so the listed item fails the run. Every other gate
simulation item passed (19 of 20 at each). Release 1.1's own final netlists
fail the same run at 1 GHz from seed 1 (run seeds1, 1 GHz grade record), so
the fix is the testbench's, which is locked.

Both faults of the project were caught at both base configurations; the
record check passed at every level against ``runs/signoff.csv`` (written by
rec2 and fig1 on the same layouts); the ECO's frozen check passed with the 265
listed changes at both grades. Every own script passed at both grades, the
proof of the ECO's routed netlist passed (exit 0, 34 s), and the hand-off
views of both revisions were built and checked with Liberty and SDC for each
grade (ECO functional SDC at the slow corner: setup +131.4 ps at 900 MHz and
+20.4 ps at 1 GHz, hold +29.5 ps). ``make signoff`` ended with
``make signoff: failed: eco-signoff top-signoff``.

Steps of rel12b
~~~~~~~~~~~~~~~

``build/signoff_steps.txt`` of rel12b (wall time, largest process's memory).
The two failed sign-off steps were printed as 0 s by that commit's script,
since their time files open with the exit status line; the figures below are
read from those files' last lines (fixed in commit a2dc1f3).

================== ====== ======= ======= ==============================
step               result time    memory  runs beside
================== ====== ======= ======= ==============================
bank-layout        pass      97 s  0.9 GB
bank-signoff       pass    1300 s  4.3 GB bank-signoff-1ghz, top-layout,
                                          eco-layout
bank-signoff-1ghz  pass    1321 s  4.3 GB
top-layout         pass     343 s  1.8 GB
eco-layout         pass     213 s  1.7 GB
eco-except         pass       0 s  0.0 GB
top-signoff        FAIL    3722 s 10.7 GB top-signoff-1ghz, bank-own
top-signoff-1ghz   pass    3773 s 10.5 GB
bank-own           pass     251 s  0.6 GB
eco-signoff        FAIL    3869 s 12.9 GB eco-signoff-1ghz, top-own,
                                          eco-equiv
eco-signoff-1ghz   pass    3891 s 15.3 GB
top-own            pass    1736 s  2.0 GB
eco-equiv          pass      36 s  0.6 GB
eco-own            pass    1635 s  2.0 GB after the ECO's sign-offs
handoff            pass     495 s  1.3 GB
================== ====== ======= ======= ==============================

Whole run: 186 minutes, at most 35.5 GB in use (sampled every 10 s), within
the plan's 4 hours and 40 GB. Two top sign-offs side by side took about 26 GB
with their tools; on four cores each a top sign-off takes 62 to 65 minutes
(rel3: 33 minutes on eight). The ECO's own checks (27 minutes) run after its
sign-offs because they read their files; they are the longest step that
runs alone.

An earlier attempt, rel12a (commit 8b02b64), hung after the bank's two
sign-offs (both SIGNOFF PASS; its checkout stood where the lock could not be
read, so the lock check was not applicable): the script's bare ``wait`` also
waited for the memory sampler, which never ends. It was stopped; commit
b2ed758 waits for the two sign-offs by process id.

Before and after, release 1.1 to rel12b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 figures are rel3's (one layout closed at 1.111 ns); rel12b's are
its layouts (closed at 1.000 ns) at each grade. Sign-off figures are from the
sign-off runs, flat timing, clock, SLVT and ECO figures from the own scripts.

=============================== ================== ================== ==================
figure                          release 1.1 (rel3) rel12b, 900 MHz    rel12b, 1 GHz
=============================== ================== ================== ==================
bank setup SS, hold FF          +56.0, +10.5 ps    +153.5, +9.5 ps    +42.5, +9.5 ps
base setup SS, hold FF          +112.0, +8.1 ps    +148.0, +6.8 ps    +37.0, +6.8 ps
ECO setup SS, hold FF           +41.0, +8.1 ps     +126.2, +6.8 ps    +15.2, +6.8 ps
ECO worst setup path, SS        m_feat_tready to   m_feat_tready to   m_feat_tready to
                                u_feat_out         u_feat_out gate    u_feat_out gate
flat timing base, ECO (setup    +56.0 / +50.7,     +148.0 / +130.9,   +37.0 / +19.9,
SS; hold FF, worst of all)      +8.1 ps            +6.8 ps            +6.8 ps
ECO cells changed               262 (3 removed,    267 (9 resized,    the same layout
                                259 moved)         265 moved)
flat clock insertion, SS        489.8 to 537.7 ps  482.8 to 555.7 ps  the same tree
flat clock skew                 47.9 ps            72.9 ps            the same tree
SLVT share bank, base, ECO      0.13, 0.71, 0.71%  1.41, 1.91, 1.92%  the same cells
static drop bank, top           0.65, 1.84%        0.458, 1.842%      0.509, 2.042%
                                                                      (limits 0.9, 2.1%)
power at the workload, TT       35.3 mW bank,      35.3 mW bank,      39.2 mW bank,
                                167.5 mW top       167.4 mW top       185.6 mW top
placed cells bank, top, all     17,992, 28,713,    18,549, 29,744,    the same layout
levels                          100,681            103,940
die bank, top                   160.488 x 134.460, the same           the same
                                425.682 x 319.140
                                um
map latency (P1), child rate    12 cycles, 100.0%  12 cycles, 100.0%  12 cycles, 100.0%
faults of the project           2, both caught     2, both caught     2, both caught
reset_both gate simulation      pass               fails (listed)     pass
make signoff                    122 min, 24.3 GB   186 min, 35.5 GB   (one run, both
                                (one grade)                           grades)
=============================== ================== ================== ==================

What release 1.2 closed
-----------------------

- The 1 GHz grade at every level, with 0 differences from release 1.1's die, macro places and signal pins
  (own check). The bank's floorplan had sized its core from the smaller 1 GHz netlist (one row lower, shifting
  the top's north banks) and the top's pin placer had moved 589 of 737 pins along their edges; both now hold
  release 1.1's places.
- The chip testbench's map latency watch. In reset_both, which starts from a random state, it opened at the
  one clk edge between the end of the random phase and the fall of ``rst_n``, and judged the map writes of a
  design that had not been reset: the 900 MHz tops of the first release run (rel12b, commit b2ed758) failed
  gate simulation there from seed 1 and from all ones, and release 1.1's own netlists fail the same edge at
  1 GHz from 9 of 25 starts. The watch now waits for the core reset to act, as the output scoreboards do
  (commit 62c1396, the one change to the testbench); every other watch and check was read for the same gap
  and has none. With the mended watch all 200 starts of the reset run pass on release 1.1's and rel12b's
  netlists at both periods (run seeds2), a planted map write after each core reset fails it (a third fault,
  run f21), and the top's mutant score is unchanged (96.7%, run m21).
- The release run fits a session: both grades' sign-offs of a level run side by side on four cores each.
  The first release run on the mended testbench (rel12c, commit 992d5cc) started with about 20 GB of free disk,
  and the top sign-offs' fault copies ran out of space (faults check ERROR at ``manisa_vds`` and
  ``manisa_vds_1ghz``, 30 other checks passed at each); it was stopped. ``make signoff`` now stops at its start
  with under 45 GB free in ``build/`` or in the sign-off's scratch folder, and prints the least free space.


Targets and figures of rel12d
-----------------------------

Figures of rel12d at both grades, one layout per level (the layouts of rel12b
rebuilt unchanged). This table stood in the README of release 1.2.

.. list-table:: Targets and figures of rel12d, 900 MHz / 1 GHz
   :header-rows: 1

   * - target (the specification's)
     - limit
     - bank, 900 MHz / 1 GHz
     - top, base, 900 MHz / 1 GHz
     - top, ECO, 900 MHz / 1 GHz
   * - verdict with ``--release``
     - SIGNOFF PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - setup, func, SS, 30 ps uncertainty
     - slack >= 0
     - +153.5 / +42.5 ps
     - +148.0 / +37.0 ps
     - +126.2 / +15.2 ps (``m_feat_tready`` to ``u_feat_out``'s gate)
   * - setup, func, TT and FF
     - slack >= 0
     - +322.6, +375.9 / +211.6, +264.9 ps
     - +263.9, +316.9 / +152.9, +205.9 ps
     - +230.0, +283.0 / +119.0, +172.0 ps
   * - hold, func and shift, SS and FF (one layout)
     - slack >= 0
     - +29.1 and +9.5 ps
     - +29.5 and +6.8 ps
     - +29.5 and +6.8 ps
   * - flat timing across the hierarchy, setup SS (own script)
     - slack >= 0
     - +153.5 / +42.5 ps
     - +148.0 / +37.0 ps
     - +130.9 / +19.9 ps
   * - flat hold, FF (own script)
     - slack >= 0
     - +9.5 ps
     - +6.8 ps
     - +6.8 ps
   * - clock insertion and skew, SS, flat (own script)
     - 590 ps, 100 ps
     - 236.0 to 261.5 ps alone, 25.5 ps
     - 482.8 to 555.7 ps, 72.9 ps
     - the same tree (frozen)
   * - SLVT share (own script); the grade's cost
     - 25%
     - 1.41% (release 1.1: 0.13%)
     - 1.91% (0.71%)
     - 1.92% (0.71%)
   * - static IR drop, 3% per rail
     - 1.0% / 0.9% bank, 2.0% / 2.1% top
     - 0.458% / 0.509%
     - 1.842% / 2.042%
     - 1.842% / 2.042%
   * - total power, workload at TT
     - 
     - 35.3 / 39.2 mW
     - 167.4 / 185.6 mW (SRAMs 160.9 / 178.5)
     - 167.4 / 185.6 mW
   * - map latency, child rate (bench)
     - 14 cycles, 97%
     - 
     - 12 cycles, 100.0%
     - 12 cycles, 100.0%
   * - placed cells
     - estimates
     - 18,549
     - 29,744; 103,940 at all levels
     - 29,744
   * - ECO cells changed (own script)
     - 1,500
     - 
     - 
     - 267: 9 resized, 265 moved (some both), no new flop
   * - release 1.1 outline, macros and pins (own script)
     - unchanged
     - 0 differences
     - 0 differences
     - 0 differences
   * - faults planted in a copy (sign-off faults check)
     - each caught
     - 
     - 3 of 3 caught at both grades
     - 
   * - reset_both from 25 starts, mended testbench (seeds2)
     - no failure
     - 
     - 0 of 25 at each period
     - 0 of 25 at each period

Open at release 1.2
-------------------

None of the specification's targets was open. Not misses of a limit:

- The top's clock tree root buffer ``clkbuf_0_clk`` stands at (22.7, 50.8) um, about 40 um north of the clock
  pin's corner (release 1.1: (32.4, 10.8) um). The tree builder split the top's own 2,601 loads, which release
  1.1 fed from one branch, into a delayed west branch and an early north-east branch (136 flops and 43 of the
  141 clock gates), and put the root among its three loads; the root's output is reached 15.9 ps later. The
  clock pin, the tree's entry, is on its released shape. Why the rebuilt placement led the builder to split was
  not traced. Record: the 1 GHz grade's "The top's clock tree since release 1.1".
- The flat clock skew is 72.9 ps (release 1.1: 47.9 ps, limit 100 ps): the latest top register, a gated
  reorder-buffer register, is 18.0 ps later (the later root and three more tree stages, 16 against 13), and the
  earliest bank macro 7.0 ps sooner (the rebuilt bank reaches its macros 27 ps sooner, with no delay buffer on
  that branch). No tree change was made for release 1.2.
- The top's registers are balanced to the bank view's longest clock path, not to the banks' mean; the 15 ps
  input margin stands in for that gap at the ports, and the own flat timing is the check that sees it (flat
  hold at FF +6.8 ps).
- Surviving mutants are misses of the bench, each with its reason in runs/mutants.rst: at
  the bank 2 of 30 and 1 of 20 control mutants with the bank testbench, and at the top 1 of 30 (``~start`` stuck
  at 1 in bank 0's ``rsp_idle``, which changes no port of the top). At a release sign-off counts the chip
  testbench alone, which leaves the bank at 3 of 30 and 2 of 20.
- The drain start assertion does not see a request that the bank took one cycle before ``drn_start``.
- Sign-off's timer reads output ports that refer to a register up to 36 ps better than the layout tool does;
  the layout tool read the ECO's ``m_feat_tdata[183]`` at -19.3 ps at 1 GHz where sign-off reads +40.0 ps.
- DRC is judged on the windows that sign-off draws. Figures that rest on the SRAMs' typical-only views are
  estimates: SRAM paths, power and IR drop.
- The placed count of all levels (103,940) is 93.6% of the plan's 111,000, with ``LANES`` = 16; the counts are
  reported as they come.
- The ECO's own checks run alone for about 27 minutes at the end of ``make signoff``, since they read the ECO
  sign-off's files.


Release 1.1
===========

Release 1.1 is commit 7097130. Run rel3 cloned that commit into an empty
checkout (``build/`` a link to an empty folder) and ran::

    make signoff SIGNOFF_ARGS=--release

on eight pinned cores with eight jobs, as rel1 and rel2 did. Its sign-off runs
are bank-s12, top-s14 and eco-s8. The first release run of this release, rel2
on commit 86ff91a, failed the own clock script; it is recorded below, with the
runs that led from it to rel3.

Verdicts of rel3
----------------

===================== ========================================================
configuration         verdict (last line of the sign-off run)
===================== ========================================================
``vds_bank``          bank-s12: SIGNOFF PASS vds_bank: 29 passed; not
                      applicable: frozen, antenna, rebuilt, levels, faults
``manisa_vds``        top-s14: SIGNOFF PASS manisa_vds: 31 passed; not
                      applicable: frozen, antenna, rebuilt
``manisa_vds_eco``    eco-s8: SIGNOFF PASS manisa_vds_eco: 31 passed; not
                      applicable: antenna, rebuilt, faults
===================== ========================================================

The top's faults check caught both faults (the map write delay and the
repeated drain start). The record check passed at every level against
``runs/signoff.csv`` of commit 7097130. ``make signoff`` ended with
``make signoff: every level signed off and every own check passed``.

Steps of rel3
-------------

``build/signoff_steps.txt`` of rel3 (wall time, largest process's memory):

============== ====== ======= =======
step           result time    memory
============== ====== ======= =======
bank-layout    pass      81 s  0.9 GB
bank-signoff   pass     641 s  4.2 GB
bank-own       pass     168 s  0.6 GB
top-layout     pass     306 s  1.8 GB
top-signoff    pass    2024 s 10.6 GB
top-own        pass     892 s  2.0 GB
eco-layout     pass     170 s  1.7 GB
eco-except     pass       0 s  0.0 GB
eco-signoff    pass    1982 s 13.2 GB
eco-own        pass     819 s  2.0 GB
eco-equiv      pass      27 s  0.6 GB
handoff        pass     220 s  1.3 GB
============== ====== ======= =======

Whole run: 122 minutes, at most 24.3 GB in use.

Before and after
----------------

Release 1.0 figures are from rel1, release 1.1 figures from rel3, and the
middle column from the first release run of release 1.1.

=============================== ================== ================== ==================
figure                          release 1.0 (rel1) rel2               release 1.1 (rel3)
=============================== ================== ================== ==================
bank setup SS, hold FF          +38.8, +10.6 ps    +56.0, +10.5 ps    +56.0, +10.5 ps
base setup SS, hold FF          +116.6, +5.5 ps    +104.0, +8.3 ps    +112.0, +8.1 ps
ECO setup SS, hold FF           +133.4, +4.9 ps    +43.1, +8.3 ps     +41.0, +8.1 ps
ECO hold FF on out_valid        +4.9 ps            +65.1 ps           +43.3 ps
ECO cells changed               301 (2 removed,    259 (259 moved)    262 (3 removed,
                                269 resized, 271                      259 moved)
                                moved)
flat clock insertion, SS        564.1 ps           639.1 ps (missed)  537.7 ps
flat clock skew                 55.6 ps            87.2 ps            47.9 ps
flat timing, top, worst         +38.8 / +5.5 ps    +56.0 / +8.3 ps    +56.0 / +8.1 ps
SLVT share bank, base, ECO      0.32, 0.74, 1.60%  0.13, 1.35, 1.35%  0.13, 0.71, 0.71%
placed cells bank, top          18,028, 27,466     17,992, 30,527     17,992, 28,713
top wire length                                    742,788 um         612,681 um
power, workload at TT           167.3 mW           167.5 mW           167.5 mW
map latency (P1)                not measured       12 cycles          12 cycles
faults of the project           none               2, both caught     2, both caught
bank mutants (with bank bench)  90.0 and 90.0%     90.0 and 90.0%     90.0 and 90.0%
                                                   (93.3 and 95.0%)   (93.3 and 95.0%)
=============================== ================== ================== ==================

First release run, rel2
-----------------------

Run rel2 cloned commit 86ff91a the same way. Its sign-off runs are bank-s11,
top-s11 and eco-s6.


===================== ========================================================
configuration         verdict (last line of the sign-off run)
===================== ========================================================
``vds_bank``          bank-s11: SIGNOFF PASS vds_bank: 29 passed; not
                      applicable: frozen, antenna, rebuilt, levels, faults
``manisa_vds``        top-s11: SIGNOFF PASS manisa_vds: 31 passed; not
                      applicable: frozen, antenna, rebuilt
``manisa_vds_eco``    eco-s6: SIGNOFF PASS manisa_vds_eco: 31 passed; not
                      applicable: antenna, rebuilt, faults
===================== ========================================================

The top's faults check caught both faults (the map write delay and the
repeated drain start). The record check passed at every level against
``runs/signoff.csv`` of commit 86ff91a. ``make signoff`` ended with
``make signoff: failed: top-own eco-own``: of the own scripts only the clock
script failed, at both tops, with 639.1 ps of flat insertion at SS with the
late derate against the specification's 590 ps (latest sink
``u_column1.u_upper_reg.q[242]``, earliest ``u_bank0/u_feat0.u_ram/clk`` at
551.9 ps, skew 87.2 ps). signoff/pending listed it until the top was laid
out again (runs top-s12 and top-s13 below; the causes are in the top back-end
record, Trunk and drain columns).

``build/signoff_steps.txt`` of rel2 (wall time, largest process's memory):

============== ====== ======= =======
step           result time    memory
============== ====== ======= =======
bank-layout    pass      69 s  0.9 GB
bank-signoff   pass     582 s  4.2 GB
bank-own       pass     143 s  0.6 GB
top-layout     pass     306 s  2.1 GB
top-signoff    pass    1711 s 14.2 GB
top-own        FAIL
eco-layout     pass     149 s  1.8 GB
eco-except     pass       0 s  0.0 GB
eco-signoff    pass    1734 s 13.9 GB
eco-own        FAIL
eco-equiv      pass      24 s  0.7 GB
handoff        pass     224 s  1.3 GB
============== ====== ======= =======

Whole run: 107 minutes, at most 23.6 GB in use. The step table records no
time for a failed own step, because the timing file then opens with the exit
status line.

Runs of release 1.1
-------------------

The layouts of both levels were rebuilt in this release (the port reference
registers, the ECO's moved nets, the drain repeaters), so the record of
``runs/signoff.csv`` was renewed before rel2. Sign-off refuses ``--record``
together with ``--release``, so the record runs came first.

bank-s10
  The bank's whole record run, SIGNOFF FAIL on gate simulation alone: the new
  drain start assertion of the top fired in the reset_both run, whose random
  phase runs the bank's netlist from a random state with ``rst_n`` high before
  any reset. The testbench now turns the design's assertions off from the
  random start until the core reset has been pulsed (commit 80e13a9). A gate
  simulation of the bank then passed 20 of 20. The layout did not change, so
  the figures of bank-s10 stand.

top-s8
  The top's whole record run, SIGNOFF FAIL on electrical (and levels, for the
  bank's failed run): eight pins over the 320 ps slew limit at SS, up to
  380 ps, all at the band repeaters of drain rows that cross a bank. The tree
  stage's hold repair had shrunk 910 of the 1,032 channel repeaters, which
  drive those rows, from BUFx4 to BUFx2. Closing them to the repairs in the
  tree stage moved the banks' clock trunk by 30 ps and doubled the hold
  buffers, so that change was taken back, and the global-route stage gives
  the repeaters their BUFx4 back instead.

top-s9, eco-s4
  Figure checks only (bench, size, placement, routing, power, slack,
  exceptions, electrical). Five pins were still over, up to 368 ps. The band
  repeater of those rows had been legalised up to 35 um off its pin's column,
  and the wire sets the slew: timed on sign-off's extraction, a BUFx6f gave
  340 ps, a BUFx8 327 ps and a BUFx12f 314 ps on the worst row.

elec-1
  Sign-off's electrical check alone on the top, after every channel
  repeater whose row reaches further than 160 um got a BUFx12f (687 of
  1,032, commit 0239793): 13 of 13 items pass.

top-s10, eco-s5
  The figure checks again on the final layouts, with ``--record``: every
  check passed. Setup at SS +104.0 ps (base) and +43.1 ps (ECO), hold at FF
  +8.3 ps, power 167.5 mW.

After rel2 the top was laid out again: the bank clock trunk's buffers FIRM
at their stops and the drain column registers held in the north band
(commit 1b5a10b), then 15 ps of hold kept on the inputs timed on clk
(commit 1556266). The bank did not change, so bank-s10's record stands.

top-s12
  The top's whole record run on the layout of 1b5a10b: 29 checks pass and
  levels fails in the working folder only, on the bank report of bank-s10.
  The own clock script reads 488.8 to 537.1 ps, but the own flat timing
  fails at FF with -0.3 ps of hold from ``scan_in[55]`` to
  ``u_rob.done[18]/SI`` (sign-off +9.4 ps): the top's registers now take the
  clock about 14 ps after the banks' on average, and the flat timing refers
  the port budgets to the mean of all registers.

top-s13, eco-s7
  Whole record runs on the layouts of 1556266: 29 checks pass at each, levels
  as in top-s12. Setup at SS +112.0 ps (base) and +41.0 ps (ECO), hold at FF
  +8.1 ps, power 167.5 mW. Every own script passes at both tops (clock 489.8
  to 537.7 ps, skew 47.9 ps; flat hold +8.1 ps at FF). The ECO took out the
  three hold buffers that the input margin had put behind ``m_feat_tready``
  and moved the 259 port buffers; ``u_feat_out.out_valid`` reads +43.3 ps of
  hold at FF.

What release 1.1 closed
-----------------------

- The map latency is measured. The testbench pairs every accepted child with its write at the map macros'
  write port and fails a first-probe, uncontended child over 14 cycles. The longest such child takes 12 cycles
  (205 children counted over the ten runs, run lat-2), and a fault that adds three cycles to the map write
  path fails the bench (run flt-1, and the faults check of every release run).
- The bank's request and drain interface now states that a request during a drain is allowed and that
  ``drn_start`` is not while the bank holds work. A bank testbench drives the allowed case and catches two of the
  bank's five surviving mutants. The top asserts the forbidden case at every bank's pins, and a fault that holds
  ``drn_start`` high fails the bench. CI runs the bank's coverage and mutants.
- The layout stages and the ECO time every port budget as sign-off does: the SRAM views carry the macro mark,
  and late budgets refer to the slow corner's own register, early ones to the fast corner's. The ECO's 110 ps
  gap on ``u_feat_out.out_valid`` came from a stale wire on the moved ready port, which the edit now estimates
  afresh. Sign-off reads that end at +43.3 ps at FF (aim 10 ps). The correlation of every port group is in
  runs/layout_correlation.rst.
- Clock insertion, missed in rel2. Legalisation had pushed two buffers of the bank clock trunk 37 and 22 um
  off their stops, and the placer had drawn 344 of the 1,028 drain column registers out of the north band, so
  that a column gate's subtree reached down to the bank channel. The trunk buffers now stand FIRM on free sites
  at their stops, and the column registers in regions of the band's upper rows above their banks. Flat
  insertion at SS is 489.8 to 537.7 ps, skew 47.9 ps (rel2: 551.9 to 639.1 ps, 87.2 ps).
- The faster trunk left the top's own registers about 14 ps after the banks' on average, which the own flat
  timing read as -0.3 ps of hold at a scan input (top-s12), while sign-off, which refers port budgets to the
  top's own registers, passed. The repairs now keep 15 ps of hold on the inputs timed on clk; flat hold at FF
  is +8.1 ps.

None of the specification's targets was open at release 1.1. Its items that were not misses of a limit (the
surviving mutants, the drain start assertion's blind cycle, the timer difference at output ports, the top's
balance to the bank view's longest clock path, DRC on sampled windows and the SRAM-based estimates) stand in
release 1.2's list above; its placed count was 100,681 of all levels.


Targets and figures of rel3
---------------------------

Every figure below comes from the release run rel3 on commit 7097130. Its sign-off runs are bank-s12 (``vds_bank``), top-s14 (``manisa_vds``,
base) and eco-s8 (``manisa_vds_eco``, ECO); the own scripts ran on the same layouts. The ECO freezes the banks,
so the bank column serves both revisions. Sign-off reads extracted parasitics at SS, TT and FF with 5% OCV. The
SRAMs have typical-only views with a 10% derate, so figures that rest on them (SRAM paths, power, IR drop) are
estimates. This table stood in the README of releases 1.1 and 1.2.

.. list-table:: Release 1.1 targets and figures of rel3
   :header-rows: 1

   * - target (the specification's)
     - limit
     - bank (bank-s12)
     - top, base (top-s14)
     - top, ECO (eco-s8)
   * - setup, func, SS 0.63 V 100 C, 30 ps uncertainty
     - slack >= 0
     - +56.0 ps
     - +112.0 ps
     - +41.0 ps (``m_feat_tready`` to ``u_feat_out.out_last``)
   * - setup, func, TT and FF
     - slack >= 0
     - +284.4 and +360.8 ps
     - +240.2 and +293.7 ps
     - +185.4 and +264.4 ps
   * - setup, shift (10 ns), SS and FF
     - slack >= 0
     - +5,647 and +5,815 ps
     - +280.8 and +613.8 ps
     - +280.8 and +613.8 ps
   * - hold, 10 ps uncertainty, func and shift, SS
     - slack >= 0
     - +33.6 ps
     - +27.6 ps
     - +27.6 ps
   * - hold, func and shift, FF
     - slack >= 0
     - +10.5 ps
     - +8.1 ps
     - +8.1 ps (``u_feat_out.out_valid`` +43.3 ps)
   * - flat timing across the hierarchy, both modes, SS and FF (own script)
     - slack >= 0
     - setup +56.0 ps, hold +8.9 ps (worst of four)
     - setup +56.0 ps, hold +8.1 ps (worst of four)
     - setup +50.7 ps, hold +8.1 ps (worst of four)
   * - child stream in, west edge
     - base 445 ps, ECO 555 ps
     - 
     - met at 445 ps
     - met at 555 ps
   * - feature stream out and ``m_feat_tready`` in
     - base 445 ps north, ECO 580 ps east
     - 
     - met at 445 ps, north edge
     - met at 580 ps, east edge
   * - coordinate and map stream, south edge
     - 500 ps
     - 
     - met
     - met
   * - APB, south edge
     - 4 ns of 10 ns
     - 
     - met
     - met
   * - clock insertion, corner to any flop or macro, SS, derated (own script)
     - 590 ps
     - 283.1 ps alone
     - 537.7 ps flat (earliest 489.8 ps)
     - 537.7 ps flat (tree frozen)
   * - clock skew over every flop and macro of all levels (own script)
     - 100 ps
     - 20.0 ps alone
     - 47.9 ps flat, 27,868 clock pins
     - 47.9 ps flat, 27,868 clock pins
   * - SLVT share at each level (own script)
     - 25%
     - 0.13%
     - 0.71%
     - 0.71%
   * - top outline 4:3
     - aspect 1.327 to 1.340
     - 
     - 425.682 x 319.140 um, 1.3338
     - same (frozen)
   * - channels between partitions
     - 12 um
     - 
     - 11.928 and 11.952 um
     - same (frozen)
   * - partition starting utilisation
     - 53%
     - 52.92%, 160.488 x 134.460 um
     - 
     - 
   * - die area goals
     - bank 21,360 to 21,800 um2, top 136,000 um2
     - 21,579 um2
     - 135,852 um2
     - 135,852 um2
   * - routing layers
     - bank M1 to M6, top M1 to M7, M8 and M9 power
     - no signal above M6
     - no signal above M7
     - no signal above M7
   * - static IR drop, 3% per rail, shared
     - bank 1.0%, top 2.0%
     - 0.65%
     - 1.84%
     - 1.84%
   * - DRC (sampled windows, as sign-off draws them) and LVS
     - no marker
     - pass
     - pass (276 of 1,376 windows)
     - pass
   * - ECO cells added, removed or moved at the top (own script)
     - 1,500
     - 
     - 
     - 262 changed: 0 added, 3 removed, 0 resized, 259 moved; no new flop
   * - ECO feature pins: east edge, on tracks, in order (own script)
     - all
     - 
     - 259 on the north edge
     - 259 on the east edge, y 286.572 to 311.340 um, 0 off track, 0 out of order
   * - ECO frozen banks, clock tree, outline and other pins
     - unchanged
     - 
     - 
     - pass (sign-off frozen check, 262 listed exceptions, 0 other changes)
   * - ECO netlist equal to the RTL (equivalence proof)
     - equivalent
     - 
     - 
     - equivalent (exit 0); sign-off equiv pass
   * - throughput, children accepted per cycle
     - 97%
     - 
     - 100.0% (bench, test=workload)
     - 100.0%
   * - map write, first-probe uncontended child in to map write (bench)
     - 14 cycles
     - 
     - 12 cycles (205 children counted in ten runs, lat-2; goal met in top-s14)
     - same RTL
   * - cells against the estimates (24,000 a bank, 15,000 top's own, about 111,000 placed)
     - 48,000 and 30,000
     - 13,720 synthesized, 17,992 placed
     - 20,395 synthesized, 28,713 placed; 100,681 placed at all levels
     - 20,395 synthesized, 28,710 placed
   * - scan shift through every chain (own script)
     - no mismatch
     - 12 chains, 4,755 flops
     - 64 chains, 27,955 flops, longest 588
     - 64 chains, 27,955 flops, longest 588
   * - four-state reset run, no unknown control output (own script)
     - none
     - 
     - 0 unknown of 1,472 samples
     - same RTL
   * - total power, workload at TT
     - 
     - 35.3 mW
     - 167.5 mW
     - 167.5 mW
   * - RTL line and branch coverage
     - 90%
     - 100% and 100%
     - 100% and 99.8%
     - same RTL
   * - mutants caught, chip testbench (with the bank testbench)
     - 85% and 70% (all, control)
     - 90.0% and 90.0% (93.3% and 95.0%, mut-b1)
     - 96.7% and 100%
     - same RTL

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
--------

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
-----

``build/signoff_steps.txt`` of rel1 (wall time, largest process's memory):

============== ====== ======= ======
step           result time    memory
============== ====== ======= ======
bank-layout    pass      67 s  0.9 GB
bank-signoff   pass     471 s  4.4 GB
bank-own       pass     114 s  0.6 GB
top-layout     pass     198 s  1.9 GB
top-signoff    pass    1490 s 15.2 GB
top-own        pass     670 s  2.0 GB
eco-layout     pass     152 s  1.7 GB
eco-except     pass       0 s  0.0 GB
eco-signoff    pass    1905 s 14.2 GB
eco-own        pass     889 s  2.0 GB
eco-equiv      pass      35 s  0.6 GB
handoff        pass     278 s  1.3 GB
============== ====== ======= ======

Whole run: 104 minutes, at most 22.4 GB of the machine's memory in use
(sampled every 10 s). Its last line: ``make signoff: every level signed off
and every own check passed``.

Own scripts
-----------

============================= ======================== ======================== ========================
check                         bank                     top, base                top, ECO
============================= ======================== ======================== ========================
scan shift, every chain       12 chains, 4,755 flops,  64 chains, 27,955 flops, 64 chains, 27,955 flops,
                              0 mismatches             longest 588; no mismatch longest 588; no mismatch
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
ECO equivalence proof                                                           equivalent, exit 0
============================= ======================== ======================== ========================

The hand-off step built and checked the views of both revisions: for the ECO
the pin table and netlist agree on 737 ports, each Liberty corner has the same
737 ports, the LEF is 425.682 x 319.140 um with 737 signal pins, and its SDCs
time with two reference pins (functional setup +134.3 ps at the slow corner).
