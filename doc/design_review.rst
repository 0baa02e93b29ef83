=============
Design review
=============

The plan was reviewed before any design work, against the requirements and
the plan alone. The reviewers worked concrete cases through it and kept only
faults that they could show. The plan was then fixed, and no requirement was
eased. A second review of the fixed plan worked five further cases, which
changed the bank's lookup order, the reset scheme, the configuration after a
core reset and the rule for long tiles.

The last column names the test or run that covers each case. The Murphi
models of the bank pipeline and of the credit link have been run by
``make model``. A row that names one gives the switch that turns its fix off
and the counterexample that the model then reaches. The credit link model covers no
finding of these tables, and its runs are listed in the specification,
Verification plan. Every bench run named here passes on the RTL in the
sign-off bench check of this revision (ten runs, with coverage of 100% of
lines and 99.8% of branches). Items still to run are marked planned. Tags
such as **[F4]** refer to the rules of the Manisa-VDS specification.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Two new keys in one bucket row
     - Keys A and B, both new, hash to the same empty row of one bank one
       cycle apart. B reads the row before A's image reaches the insert
       buffer, takes the same bucket, and A is inserted again later under a
       new slot. A parent drains twice and later dense indices are off by
       one, about once a tile.
     - high
     - Row hazard check. A younger lookup compares against the newest image
       of its row, and insert-buffer entries of one row merge. Refined by
       case 1 of the second review.
     - Murphi model of the bank pipeline: ROW_HAZARD_CHECK off reaches two
       new keys in one bucket, and with KEY_CHECK also off a key inserted
       twice. Hazard run (pass)
   * - Feature pair write meets a read
     - Two children of one parent one idle cycle apart, so the write-back of
       the first and the read of the second fall on one pair in one cycle.
       The macro has one port and the second child reduces into a stale row.
       Also A, X, B to three parents of one pair.
     - high
     - The write goes first and the read is held one cycle. Children of a
       parent in the compute or write stage are forwarded. In this pipeline
       the fault is narrower than raised: same-parent children 0 to 3 cycles
       apart are covered by forwarding from C and W by slot and never read
       the pair. Only a read of another parent on the pair being written
       needs write-first.
     - Murphi model of the bank pipeline: WRITE_FIRST off reaches a reduced
       feature row that differs from the reference (A, B, D, B, A at gap 0,
       the second A read while D's new row is written). Hazard run (pass)
   * - Next tile admitted before the drain
     - The source offers the next tile's first child right after TLAST. The
       banks never go idle and the tile never drains, or the new tile
       overwrites map word 0 while the stream still owes it.
     - high
     - ``s_child_tready`` is low from the TLAST handshake until both streams
       have sent TLAST and every bank has cleared (F17, F18).
     - tiles run (pass)
   * - Configuration and status cross without a handshake
     - A probe-limit write lands just before the core edge that opens a
       tile, and the core captures a mix of old and new bits. Counts read
       over APB can be caught mid-increment.
     - high
     - Four-phase handshakes through two-flop synchronisers, with the
       registers qualified by the synchronised level (C1 to C4).
     - sign-off crossing check at the top (planned), apb, reset_core and reset_apb runs (pass)
   * - Ports accept while the reset synchronises
     - ``rst_n`` falls mid-tile and a synchronous synchroniser lowers
       ``s_child_tready`` only at the third edge, so children are accepted
       into a block already being reset. The same holds for PREADY.
     - high
     - Synchroniser output gates every port's ready and valid. Changed by
       case 3 of the second review.
     - reset_core, reset_apb and reset_both runs (pass)
   * - ECO output budget against the frozen tree
     - Counting 580 ps from the clock pin, an output stage clocked 450 ps
       late at the northeast corner misses by about 86 ps, and no clock
       buffer may change in the ECO.
     - medium
     - Partly a fault. Port budgets count from the mean clock arrival, so the
       tree's latency cancels. LVT clock buffers, port registers near the
       mean, and the base layout timed with the ECO budgets before the tree
       is frozen.
     - own timing run of the base layout with the ECO constraints, insertion
       and skew script (planned)
   * - Six bank macros do not fit the outer edges
     - With all 267 pins on one 84 um edge, the two outer edges of the bank
       hold two macros facing the logic. Four macros face another macro's
       back and 1,068 pins have no access.
     - high
     - Three face-to-face pairs on the outer long edge, each around a 14 um
       pin channel that opens toward the logic.
     - floorplan check in CI, bank global route without overflow (pass, runs bank-p5 and top-p10)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - case
     - failing case
     - severity
     - fix and outcome
     - covered by
   * - 1
     - A lookup on the row of an older lookup waits for that lookup's row
       image. When the older lookup probes on to the next row, or is dropped
       FULL, no image of this row is ever written, and the follower waits
       forever.
     - high
     - Fixed. Each bank resolves its lookups in order. A follower compares
       against the newest image of its row and never waits for one, and a
       follower of the same key takes the older lookup's result. A probing
       lookup squashes and replays the two lookups behind it.
     - Murphi model of the bank pipeline: WAIT_FREE off reaches a deadlock,
       and with deadlock detection off a violation of "every lookup
       resolves". Hazard and overflow runs (pass)
   * - 2
     - While one lookup probes, a younger lookup on another row can resolve
       first and take the next slot. Slot numbers, and with them the dense
       indices and the drain order, then depend on arrival timing, which
       the reference model cannot predict.
     - medium
     - Fixed. Slots are allocated in child order within each bank (F5), and
       the reference model computes in child order.
     - Murphi model of the bank pipeline: PROBE_SQUASH off reaches a slot or
       status that differs from the child-order reference. Hazard and
       overflow runs (pass)
   * - 3
     - A synchroniser with asynchronous clear drops ready and valid at any
       moment after the pin falls. The neighbours, which keep running, sample
       that edge on an untimed path into their handshake flops.
     - high
     - Fixed. The assertion is synchronised too, so ports fall at a clock
       edge two cycles after the pin, and the minimum reset length includes
       it (R1, R9, R10). The gating is now a register, so the normal port
       budgets time the reset path.
     - reset_core, reset_apb and reset_both runs (pass)
   * - 4
     - A core reset alone returns the core to the default configuration,
       while CONFIG still reads the value written before. Software and the
       core then disagree, and the next tile runs with the wrong setting.
     - high
     - Fixed. After its reset the core holds no configuration (CORE_READY 0,
       ``s_child_tready`` low) until the APB side has sent the staging
       register again (R5).
     - reset_core run (pass)
   * - 5
     - A tile of more than 12,288 children runs past the end of the map, and
       the plan does not say what happens to the extra children or to the
       map.
     - medium
     - Fixed. Children past 12,288 are counted at dispatch, never sent to a
       bank and get no map entry. They are reported in LAST_OVERFLOW and
       ERROR, and their TLAST still closes the tile (F20).
     - overflow run (pass)

Found during design
===================

The plan left the matrix of the H3 hash open, and our own work found a fault
in the first choice. The figures come from the reference model on the street
scenes of the case generator.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Hash matrix sends small regions to two banks
     - A first matrix chosen without a rule made h[0] XOR h[1] depend on
       nine key bits only, so small regions went to two banks. In the
       reference model 24 of 40 street-scene tiles of about 1,850 parents
       filled a bank and dropped children FULL.
     - high
     - A matrix whose bank rows Q[0], Q[1] and their sum each hold at least
       five of the low four bits of the three coordinates (specification,
       Parent key and hash). In the reference model none of the 40 tiles
       fills a bank, and 6 drop a child at PROBE_LIMIT 4.
     - workload and overflow runs (pass)

Review of the first full pass
=============================

The landed scripts, run records and pictures of the first full pass were
read against the requirements. Nothing was run for this review. Each finding
was then fixed at its cause and covered by run ms1 (the closure run record).

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - LVS wells row blamed the check
     - top-s5 reported 976 untapped n-wells in the banks' rows. The check
       counts only taps of masters that the level itself places, and the
       top placed the R tap while the bank places the L tap.
     - medium
     - The top places the bank's tap master. The pending row is removed.
     - ms1, top-s6 lvs wells (pass)
   * - Hold padding on the scan chains
     - Chains stitched before the tree put 5,923 of 8,919 top links on
       different leaves. 1,441 failed hold at FF before repair, and the top
       ended with 10,560 hold buffers (6,855 on scan paths), the bank with
       5,357.
     - medium
     - Each domain is ordered again by clock leaf after the tree. 434 and
       242 links remain across leaves, and 1,239 and 2,288 hold buffers.
     - ms1 scan shift through all 64 chains (pass), top-s6 and bank-s7
       hold (pass)
   * - Bank tree over its share
     - The bank's insertion was 267 ps against the plan's 250 ps share,
       while the flat insertion met 590 ps.
     - low
     - Split derived again from the measured trunk and bank tree
       (specification, Clock tree): 230, 280, 26 and 54 ps.
     - ms1 own clock script, bank 282.6 ps derated, flat 564.1 ps
   * - Figures from different layouts
     - The README's flat timing came from top-b12 and the scan and clock
       figures from top-b13.
     - low
     - Every README figure comes from ms1 and names it.
     - ms1
   * - No make signoff
     - Nothing rebuilt every level and ran sign-off and the own scripts in
       one command from a clean checkout.
     - medium
     - ``make signoff`` added. It fails unless every level says SIGNOFF
       PASS and every own script passes.
     - ms1 (51 minutes)

Review of the ECO plan
======================

The ECO plan (specification, ECO plan) and the changed parts of the plan it
rests on (Pin sides, ECO room, Clock tree) were reviewed against the
requirements and those sections alone. Every figure that the plan gives was
recomputed. The reviewer kept eight findings. Each was fixed at its cause
before the ECO layout of run eco-b3, and each row names the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - The ECO stops at GDS
     - The plan's steps ended at the stream-out. No LEF with the feature
       pins on the east edge, no Liberty, netlist, SPEF or SDC at the ECO
       budgets were planned, so an integrator would get the base LEF with
       north pins beside an ECO GDS with east pins. The options were timed
       in functional mode only; scan shift, DRC, LVS, IR drop, the SLVT
       share, port budgets and skew were never named for the ECO.
     - high
     - The ECO has its own sign-off configuration with every check in both
       modes at every corner under the same locked limits. ``make handoff``
       builds and checks the views of both revisions, and ``make signoff``
       runs layout, sign-off, own checks and equivalence of the ECO and the
       hand-off of both revisions.
     - eco-s2 (whole ECO sign-off, pass); rel1 (release 1.0: eco-s3 and hand-off pass)
   * - Skew split without derate
     - The split gave skew its whole 100 ps at SS with no share for the 5%
       derate. A bank sink at 500 ps and a top sink 100 ps earlier that
       share 44 ps of path give 1.05 x 456 - 0.95 x 356 = 140.6 ps.
     - medium
     - The Clock tree section budgets skew as nominal skew plus 5% of both
       non-common latencies, which caps the top-to-bank nominal skew at
       about 55 ps, and sign-off times every path with the derate.
     - eco-s2 timing (pass); rel1 ECO own clock script, flat skew 55.6 ps
   * - Buffer removal judged on the layout tool
     - The +5.1 ps hold margin at FF that the option rested on came from
       the layout tool, which read the same path 27.2 ps worse than
       sign-off's timer, and did not say whether it held the derate and the
       10 ps hold uncertainty.
     - medium
     - The option is judged on sign-off timing at FF with the ECO's own
       extraction, the derate and the 10 ps hold uncertainty. The repair
       aims at 10 ps of hold margin at the fast corner.
     - eco-s2 timing: hold at FF +4.9 ps on ``u_feat_out.out_valid``, met
       but under the 10 ps that the repair aimed at (see below)
   * - Frozen exceptions by hand
     - The exceptions named only the removed buffers of one base database.
       The 259 moved ports, any new or moved cell and any rename after a
       rebuild of the base would fail the frozen check, or pass on a stale
       list.
     - medium
     - The edit writes a change list, and a generator writes the
       exceptions from it (removed and moved cells, new flops). The buffers
       to remove are found by tracing from the ``m_feat_tready`` port.
       ``make signoff`` fails when a rebuild gives a list other than the
       committed one.
     - eco-s2 frozen (pass, 273 exceptions); ECO own cell check (the DEFs
       differ by exactly the list); the first eco-b3 attempt failed the
       frozen check on 28 names that matched no change
   * - Port buffers left at the north edge
     - With every unchanged cell locked, each port buffer stayed at its old
       north pin, 35 to 65 um from its new east pin: about 13 mm of new
       wire, partly on the ``m_feat_tready`` setup path.
     - low
     - The edit moves the 259 port buffers beside their new pins as
       counted moves, inside the output stage's placement group.
     - eco-b3 edit: 259 buffers moved, legalizer displacement at most
       2.0 um; eco-s2 timing (pass)
   * - Pin pitch off the routing grid
     - One pin every 0.116 um on alternating layers gives 4.83 M4 and 3.63
       M6 tracks per pin, so the pins could not stand on tracks.
     - low
     - 0.192 um per layer (4 M4 or 3 M6 tracks), the M6 pin on the track
       nearest halfway, read from the database's track grids. The pin check
       compares order and tracks.
     - ECO own pin check: 259 pins, 0 off track, 0 out of order
   * - Outline not exactly 4:3
     - 425.682 / 319.140 = 1.33384; 425.520 um would be exactly 4:3 on the
       site grid.
     - low
     - Not changed. The outline is frozen by the ECO, and the
       specification's aspect limit (1.327 to 1.340) holds it.
     - eco-s2 goals: die aspect 1.33384 (pass)
   * - Bank tree stage count
     - The plan named seven stages but listed six, so the 280 ps share was
       argued from an incomplete path.
     - low
     - The Clock tree section names the seven stages of the built bank
       tree.
     - ms1 own clock script: bank 282.6 ps derated, flat 564.1 ps

Review of release 1.0
=====================

Release 1.0 (run rel1) was read as a block owner reads it before chip
integration. Three findings remained. Each row names the fix and the run that
covers it. Runs rel2 and rel3 are the release runs of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Map latency not measured
     - The specification limits a first-probe, uncontended child to 14
       cycles from its handshake to its map write. The README gave 12 cycles
       by design, and no run measured it at the ports or at the macros.
     - medium
     - The testbench pairs each accepted child with its write at the map
       macro's write port, as the macro model sees it, and fails a counted
       child over 14 cycles (specification, Pipeline and latency). A fault of
       three register stages in the map write path must fail the bench.
     - lat-2 (12 cycles at most over 205 counted children); flt-1 (the
       delay caught); rel2 and rel3 goals and faults
   * - Surviving mutants without a test
     - The top's survivor (``~start`` stuck at 1 in bank 0's ``rsp_idle``)
       had no analysis. The bank's five showed only on a request or drain
       start while the bank was busy, and the interface did not say whether
       that stimulus is allowed.
     - medium
     - The interface notes (Bank link) allow a request during a drain and
       forbid ``drn_start`` while the bank holds work. A bank-level testbench
       drives the allowed case and catches two of the five. The top asserts
       the forbidden case at every bank's pins, and a fault that repeats
       ``drn_start`` must fail the bench. The top's survivor changes no port of
       the top, and a probe of our own caught it at the bank's pins. The rest
       stay listed misses (run record, Surviving mutants).
     - mut-b1 (3 survivors of 5); flt-1 (repeated drain start caught); CI
       runs the bank's coverage and mutants
   * - Layout timing views apart from sign-off
     - The ECO edit read hold on ``u_feat_out.out_valid`` at +114.4 ps and
       sign-off at +4.9 ps. The layout stages picked their port reference
       register with the SRAMs counted as registers and one register for both
       corners.
     - high
     - The moved nets of the ECO are estimated afresh after the move. Every
       layout stage reads the SRAM views with the macro mark and refers late
       budgets to the slow corner's register and early budgets to the fast
       corner's, as sign-off does one corner at a time.
     - bank-s10, top-s10, eco-s5 (correlation record); ECO hold at FF on
       ``out_valid`` +65.1 ps (eco-s5)

Release run rel2
================

The first release run of release 1.1 (rel2, commit 86ff91a) passed sign-off at
every level and failed one own script. Two findings followed; the release was
made again from the fixed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Flat clock insertion over the limit
     - The own clock script read 551.9 to 639.1 ps at SS with the late
       derate against the specification's 590 ps (Clock tree). Legalisation
       had pushed two trunk buffers 37 and 22 um off their stops, and the
       placer had drawn 344 of the 1,028 drain column registers out of the
       north band, so that a column gate's subtree reached down to the bank
       channel.
     - high
     - The trunk buffers go on free legal sites at their stops, FIRM. The
       column registers and gates stand in regions of the north band's upper
       rows above their banks, as the plan places the drain.
     - top-s12 (own clock script 488.8 to 537.1 ps); rel3
   * - Flat hold at the scan inputs
     - With the faster trunk, the top's registers take the clock about 14 ps
       after the banks' on average (FF). Sign-off refers port budgets to the
       top's registers and passed (top-s12), but the own flat timing, which
       refers them to all registers, read -0.3 ps of hold from
       ``scan_in[55]``.
     - medium
     - The tree and global-route repairs keep 15 ps of hold on the inputs
       timed on clk.
     - top-s13 and the own flat timing on its layout; rel3

Review of the 1 GHz grade plan
==============================

The plan for a 1 GHz grade of both revisions (specification, 1 GHz grade) was
reviewed against the requirements, the grade's limits and release 1.1's
records. Five findings remained. Each row names its fix and the run that
covers it. The first release run of the grade, rel12b, signed off the bank and
the 1 GHz tops with ``--release`` and failed the 900 MHz tops on one listed
gate simulation item (second row), which a watch of the chip testbench caused
(last row). With the watch mended, release run rel12d signed off all six
configurations with ``--release``: release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - The ECO's ready path left to an ECO with nothing left to spend
     - At 1.111 ns the ECO's ``m_feat_tready`` to ``u_feat_out.out_last``
       path takes about 460 ps (+41.0 ps, rel3). At 1.000 ns 390 ps remain
       after the 580 ps budget and 30 ps uncertainty, about -70 ps, and the
       ECO has spent its pin move and its hold-buffer removal with the tree
       frozen.
     - high
     - The base is laid out and its tree built at 1.000 ns, so that its
       repairs close the ready's cone before the ECO runs; a registered ready
       would go to review before its RTL if that failed.
     - eco-g1: +17.3 ps at SS on the ECO's 580 ps east budget, no RTL change;
       whole1: ``manisa_vds_eco_1ghz`` SIGNOFF PASS on the rebuilt layouts,
       +15.2 ps on the same path; rel12b: ``manisa_vds_eco_1ghz`` SIGNOFF
       PASS with ``--release``, +15.2 ps
   * - A 900 MHz miss parked in the open list
     - The locked row ``*`` admits any item, so a grade change that cost the
       map latency (12 to 15 cycles against 14) would leave every run OPEN and
       CI green.
     - high
     - No item of ``vds_bank``, ``manisa_vds`` or ``manisa_vds_eco`` is
       listed, other than a 'tool:' row; no change for 1 GHz touches the RTL
       or the bench.
     - tb/pending listed the 900 MHz tops' reset_both gate simulation from
       commit eaca095 (a watch of the then locked testbench that opened
       before the reset, grade record fig1), and rel12b failed
       ``manisa_vds`` and ``manisa_vds_eco`` on that item alone under
       ``--release``, as the rule means. With the watch mended (last row)
       the rows were removed (commit 992d5cc), and rel12d signed off every
       configuration with ``--release`` and an empty open list
   * - The release run does not fit a session
     - Rel3 took 122 minutes in series; three more sign-offs (about 641,
       2,024 and 1,982 s) make about 200 minutes before the 1 GHz own scripts
       and hand-off. Two top sign-offs together need about 2 x 14 GB, and two
       8-job runs want 16 of 15 cores.
     - high
     - make signoff runs each level's two sign-offs side by side on four
       cores each, the layout and own checks of the other levels on the
       remaining cores, and never more than two top sign-offs at once. The
       record runs of the six configurations come before the release run.
     - rel12b: 186 minutes, at most 35.5 GB in use, time and memory by
       step in the release record; its first attempt rel12a hung on a bare
       ``wait`` (fixed in b2ed758); rel12c ran out of disk in the top
       sign-offs' fault copies (``make signoff`` now needs 45 GB free,
       d49248d); rel12d: 161 minutes, at most 36.6 GB, at least 46 GB free
   * - The 1 GHz limits kept the 900 MHz SRAM power
     - SRAM power rises with the clock. With the 900 MHz macro figures the
       top's drop would read about 1.94%; scaled (93.3 mW of macros) about
       2.04%, over the top's 2.0% share.
     - high
     - The 1 GHz limits take 3.333 mW per 256x128 and 4.444 mW per 2048x39
       and share the 3% per rail as 2.1% (top) and 0.9% (bank).
     - rec2: ``vds_bank_1ghz`` 0.509% of 0.9%; whole1:
       ``manisa_vds_eco_1ghz`` 2.042% of 2.1%; rel12b: 0.509% and 2.042% at
       1 GHz, ir passed at all six configurations
   * - Two copies of the ECO's generated exceptions
     - ``make eco`` rewrote the [frozen] list in one configuration; the list
       changed from 273 to 262 entries between releases, and the frozen check
       fails on an exception that names no change, so a second copy would go
       stale after the next ECO run.
     - low
     - Both ECO configurations include one file with the [frozen] table,
       which ``make eco`` writes and ``make signoff`` compares with the
       committed one.
     - eco-g1 wrote the list (262 cells); the rebuilt ECO wrote it again (265);
       the frozen check passed in ``manisa_vds_eco`` (rec2, stopped run) and
       ``manisa_vds_eco_1ghz`` (whole1); rel12b: the rebuild wrote the
       committed list (eco-except pass) and the frozen check passed at both
       ECO configurations

Two more findings came from the record and release runs of the grade, not from the review:

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - The bank's outline followed its netlist
     - The bank's floorplan sized its core from the synthesised cells at
       53%. The 1 GHz netlist is 44 cells smaller, so the die came out
       160.488 x 134.190 um against the released 134.460, and the top's north
       banks stood 0.27 um lower. No check failed: the die area goal and the
       starting utilisation both still held.
     - high
     - The bank keeps release 1.1's core and fails if the sizing asks for
       more; an own check compares every level's die, macros and signal
       pins (the clk pin, the tree's entry, among them) with release 1.1's
       layout. The tree's root buffer is not compared.
     - fp1 (the check on the rebuilt layouts); rel12b's own checks: 0
       differences at the bank, the base and the ECO
   * - The chip testbench's map latency watch opened before the reset
     - reset_both starts from a random state with both resets high. The
       watch skipped only edges with ``rst_n`` low or in the random phase, so
       it opened at the one rising clk edge between the end of the random
       phase and the fall of ``rst_n``, and judged map writes of a design
       that had not been reset. The 900 MHz final netlists of the rebuilt
       layouts failed there from seed 1 and all ones ("u_map1 word 0x123
       written for child 7017, but only 0 children are in"), and release
       1.1's own netlists fail the same edge at 1 GHz from 9 (base) and 7
       (ECO) of 25 starts (seeds1).
     - high
     - The watch also waits for ``core_reset_acted``, as the output
       scoreboards do (commit 62c1396, the one change to the testbench,
       unlocked for it). Every other watch, scoreboard and assertion switch
       was read for the same gap and has none (grade record). A fault that
       writes a map word after each core reset shows the narrowed watch
       still failing.
     - f21 (the fault caught, reset_both fails on it at 408.104 ns); seeds2
       (0 of 200 starts fail on release 1.1's and rel12b's netlists at both
       periods); m21 (mutants 96.7%, as before); rel12d (gatesim 20 of 20
       at all four top configurations, SIGNOFF PASS with ``--release``)

Review of the spare-cell and metal-only plan
============================================

The plan for release 1.3 (spare cells and a revision byte set by metal ties)
and release 1.4 (the metal-only fix of change B) was reviewed against the
requirements, the plan and the tool notes. Five findings remained, and each
was taken into the plan before the first change of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 25 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - dont_touch spare flops stop the tree builder
     - With every spare dont_touch, the 32 top and 16 bank spare flops on
       ungated leaves stop the tree builder at the first of them, and the
       chain stitch and hold repair in shift cannot reach their SI, QN and
       clock pins. The layout stops at the tree at both levels.
     - high
     - Spares are created after the first global placement. Gates and tie
       cells are fixed and dont_touch, flops fixed only.
     - The layouts of both levels and the ECO through the tree and routing
       (commit 57a2d11 on); fp13 (floorplan check: every spare flop fixed,
       not dont_touch, on a chain of its clock); rec13 (scan shift through
       every chain at both levels)
   * - A metal-only reroute moves untouched wires, and hold has no metal
       remedy
     - A full reroute of the metal fix also moves neighbouring wires and
       clock trunks, which moved slack by up to 7 ps, against +6.8 ps of hold
       at FF at the tops. Antenna repair on a rerouted net adds diodes, which
       are new instances.
     - high
     - Only the changed nets are routed, with every other net held as
       special wiring, and antennas are mended by layer changes. Sign-off's
       frozen check with ``keep = ["base_layers"]`` judges the base layers.
     - mt3, mt4 (the ID trial on both revisions: two nets routed, every other
       net's wiring unchanged); the metal configurations of release 1.4
       (planned)
   * - Nothing in release 1.3 shows that the release 1.4 fix fits
     - The only test of ID passes whether the read logic takes its bits
       from the tie nets or from a constant. Change B's gate count assumes
       decode nets that may not exist in the netlist.
     - high
     - A check traces each ID bit to its tie cell in the final netlist of
       both revisions, a trial rewires the ties on copies of both routed
       tops to 0x02 with a proof against the patched RTL, and change B is
       mapped onto named nets and spare cells.
     - id1 (the check failed on release 1.2's netlist and, before the ties
       were held, on 2 of 8 bits of the first 1.3 base); id2, mt3, mt4 (8 of
       8 bits on both revisions, the trial proved equal to the patched RTL);
       cb2 (12 of the APB groups' 69 cells, checked on both netlists); the own
       checks of rec13
   * - The release 1.4 run has no measured budget
     - Release 1.2's six configurations took 161 minutes. Four more top
       configurations and about 1,100 more cells had no measured time or
       memory.
     - medium
     - The release run of 1.3 records each configuration's run time and
       peak memory, and release 1.4's run is scheduled from them.
     - rec13 and rel13 (steps with time and memory)
   * - The tie rule contradicts the spare flops' connections
     - "Every spare input tied, every output open" ties SI, SE and the clock
       of each spare flop, which then never shifts, and every chain through
       one fails the scan shift.
     - low
     - The rule is stated per pin: gates tied and open, flops with D tied,
       the clock on an ungated leaf, SE on ``scan_en`` and SI and QN on
       their chain.
     - fp13 (the spare gates and flops verdicts, and the planted faults);
       rec13 (scan shift through every chain at both levels)
