# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, shifts each coordinate to its stride-2 parent, hashes the parent
key to one of four bank partitions, and finds or inserts the parent there while reducing the child's sixteen
INT8 features into the parent's INT16 row (max or saturating sum). After the tile's last child the parents
leave in slot order on a 256-bit feature stream, and their coordinates and the child-to-parent map on a 64-bit
stream. The block is built in ASAP7 for 900 MHz, with a 1 GHz speed grade of the same layouts, as a top
level (`manisa_vds`) with one hardened bank partition (`vds_bank`) placed four times, 27 SRAM macros in all.
It comes in two revisions: the base, and an ECO of the routed base that moves the feature stream to the east
edge for the next chip floorplan.

<img src="runs/manisa_vds_release12.png" width="540" alt="Routed top level of release 1.2 (base revision)">

## Release 1.2, the 1 GHz grade

**Release 1.2 is signed off: every level of both revisions passes sign-off with `--release` at both grades,
and every own script passes at both.** It is commit d49248d. One `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of that commit (run rel12d, 161 minutes, at most 36.6 GB in use) rebuilt every level of both
revisions to GDS once and gave SIGNOFF PASS with `--release` for all six configurations: `vds_bank` and
`vds_bank_1ghz` (29 checks each), `manisa_vds` and `manisa_vds_1ghz` (31 each, three faults caught),
`manisa_vds_eco` and `manisa_vds_eco_1ghz` (31 each). Its record check compared the figures with
`runs/signoff.csv` as record runs rec2 and fig1 wrote it on the same layouts. eqcheck proved the ECO's routed
netlist equivalent, and the hand-off views of both revisions were built and checked with Liberty and SDC for
each grade. Release 1.1 (commit 7097130, next section) is the previous release.

The release adds a 1 GHz speed grade of both revisions: clk at 1.000 ns, the port budgets at their absolute
delays, and one layout per revision that is signed off under both grades' limits (`vds_bank_1ghz`,
`manisa_vds_1ghz` and `manisa_vds_eco_1ghz` beside the 900 MHz configurations). The constraints of both grades
come from one source, since each mode's file takes the period from `constraints/clk_900mhz.sdc` or
`constraints/clk_1ghz.sdc`. The layout flow closes every level at 1.000 ns and keeps release 1.1's outline,
channels, macro places and signal pins. The specification's section "1 GHz grade" describes the grade,
[runs/grade_1ghz.rst](runs/grade_1ghz.rst) records its runs, and [runs/release.rst](runs/release.rst) its
release runs.

Closed in release 1.2:

- The 1 GHz grade at every level, with 0 differences from release 1.1's die, macro places and signal pins
  (own check). The bank's floorplan had sized its core from the smaller 1 GHz netlist (one row lower, shifting
  the top's north banks) and the top's pin placer had moved 589 of 737 pins along their edges; both now hold
  release 1.1's places.
- The chip testbench's map latency watch. In reset_both, which starts from a random state, it opened at the
  one clk edge between the end of the random phase and the fall of `rst_n`, and judged the map writes of a
  design that had not been reset: the 900 MHz tops of the first release run (rel12b, commit b2ed758) failed
  gate simulation there from seed 1 and from all ones, and release 1.1's own netlists fail the same edge at
  1 GHz from 9 of 25 starts. The watch now waits for the core reset to act, as the output scoreboards do
  (commit 62c1396, the one change to the testbench); every other watch and check was read for the same gap
  and has none. With the mended watch all 200 starts of the reset run pass on release 1.1's and rel12b's
  netlists at both periods (run seeds2), a planted map write after each core reset fails it (a third fault,
  run f21), and the top's mutant score is unchanged (96.7%, run m21).
- The release run fits a session: both grades' sign-offs of a level run side by side on four cores each.
  The first release run on the mended testbench (rel12c, commit 992d5cc) started with about 20 GB of free disk,
  and the top sign-offs' fault copies ran out of space (faults check ERROR at `manisa_vds` and
  `manisa_vds_1ghz`, 30 other checks passed at each); it was stopped. `make signoff` now stops at its start
  with under 45 GB free in `build/` or in the sign-off's scratch folder, and prints the least free space.

Figures of rel12d at both grades (one layout per level, the layouts of rel12b rebuilt unchanged; the 900 MHz
figures of release 1.1 are in the table of its section):

| target (the specification's) | limit | bank, 900 MHz / 1 GHz | top, base, 900 MHz / 1 GHz | top, ECO, 900 MHz / 1 GHz |
|---|---|---|---|---|
| verdict with `--release` | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| setup, func, SS, 30 ps uncertainty | slack >= 0 | +153.5 / +42.5 ps | +148.0 / +37.0 ps | +126.2 / +15.2 ps (`m_feat_tready` to `u_feat_out`'s gate) |
| setup, func, TT and FF | slack >= 0 | +322.6, +375.9 / +211.6, +264.9 ps | +263.9, +316.9 / +152.9, +205.9 ps | +230.0, +283.0 / +119.0, +172.0 ps |
| hold, func and shift, SS and FF (one layout) | slack >= 0 | +29.1 and +9.5 ps | +29.5 and +6.8 ps | +29.5 and +6.8 ps |
| flat timing across the hierarchy, setup SS (own script) | slack >= 0 | +153.5 / +42.5 ps | +148.0 / +37.0 ps | +130.9 / +19.9 ps |
| flat hold, FF (own script) | slack >= 0 | +9.5 ps | +6.8 ps | +6.8 ps |
| clock insertion and skew, SS, flat (own script) | 590 ps, 100 ps | 236.0 to 261.5 ps alone, 25.5 ps | 482.8 to 555.7 ps, 72.9 ps | the same tree (frozen) |
| SLVT share (own script); the grade's cost | 25% | 1.41% (release 1.1: 0.13%) | 1.91% (0.71%) | 1.92% (0.71%) |
| static IR drop, 3% per rail | 1.0% / 0.9% bank, 2.0% / 2.1% top | 0.458% / 0.509% | 1.842% / 2.042% | 1.842% / 2.042% |
| total power, workload at TT | | 35.3 / 39.2 mW | 167.4 / 185.6 mW (SRAMs 160.9 / 178.5) | 167.4 / 185.6 mW |
| map latency, child rate (bench) | 14 cycles, 97% | | 12 cycles, 100.0% | 12 cycles, 100.0% |
| placed cells | estimates | 18,549 | 29,744; 103,940 at all levels | 29,744 |
| ECO cells changed (own script) | 1,500 | | | 267: 9 resized, 265 moved (some both), no new flop |
| release 1.1 outline, macros and pins (own script) | unchanged | 0 differences | 0 differences | 0 differences |
| faults planted in a copy (sign-off faults check) | each caught | | 3 of 3 caught at both grades | |
| reset_both from 25 starts, mended testbench (seeds2) | no failure | | 0 of 25 at each period | 0 of 25 at each period |


Open: none of the specification's targets. Not misses of a limit:

- The top's clock tree root buffer `clkbuf_0_clk` stands at (22.7, 50.8) um, about 40 um north of the clock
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
- Surviving mutants are misses of the bench, each with its reason in [runs/mutants.rst](runs/mutants.rst): at
  the bank 2 of 30 and 1 of 20 control mutants with the bank testbench, and at the top 1 of 30 (`~start` stuck
  at 1 in bank 0's `rsp_idle`, which changes no port of the top). At a release sign-off counts the chip
  testbench alone, which leaves the bank at 3 of 30 and 2 of 20.
- The drain start assertion does not see a request that the bank took one cycle before `drn_start`.
- Sign-off's timer reads output ports that refer to a register up to 36 ps better than the layout tool does;
  the layout tool read the ECO's `m_feat_tdata[183]` at -19.3 ps at 1 GHz where sign-off reads +40.0 ps.
- DRC is judged on the windows that sign-off draws. Figures that rest on the SRAMs' typical-only views are
  estimates: SRAM paths, power and IR drop.
- The placed count of all levels (103,940) is 93.6% of the plan's 111,000, with `LANES` = 16; the counts are
  reported as they come.
- The ECO's own checks run alone for about 27 minutes at the end of `make signoff`, since they read the ECO
  sign-off's files.

## Release 1.1 (the previous release)

**Release 1.1 is signed off: every level of both revisions passes sign-off with `--release` and every own
script passes.** It is commit 7097130. One `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit (run rel3, 122 minutes, at most 24.3 GB in use) rebuilt every level of both revisions to GDS and
gave SIGNOFF PASS with `--release` for `vds_bank` (bank-s12, 29 checks), the base top `manisa_vds` (top-s14, 31
checks, the two faults included) and the ECO top `manisa_vds_eco` (eco-s8, 31 checks). Its record check
compared the figures with `runs/signoff.csv` as record runs bank-s10, top-s13 and eco-s7 wrote it on the same
layouts. Every own script passed, eqcheck proved the ECO's routed netlist equivalent, and the hand-off views of
both revisions were built and checked. The 1 GHz work after it changed the flow and the layouts (release 1.2);
release 1.1's layouts are rebuilt from commit 7097130.

The first release run of release 1.1 (rel2, commit 86ff91a) passed sign-off at every level but failed the own
clock script: 639.1 ps of flat insertion at SS against 590 ps. The top was laid out again for it (below), and
rel3 reads 489.8 to 537.7 ps. Release 1.0 (commit ab84c7a, run rel1) and rel2 are recorded in
[runs/release.rst](runs/release.rst).

Closed in release 1.1:

- The map latency is measured. The testbench pairs every accepted child with its write at the map macros'
  write port and fails a first-probe, uncontended child over 14 cycles. The longest such child takes 12 cycles
  (205 children counted over the ten runs, run lat-2), and a fault that adds three cycles to the map write
  path fails the bench (run flt-1, and the faults check of every release run).
- The bank's request and drain interface now states that a request during a drain is allowed and that
  `drn_start` is not while the bank holds work. A bank testbench drives the allowed case and catches two of the
  bank's five surviving mutants. The top asserts the forbidden case at every bank's pins, and a fault that holds
  `drn_start` high fails the bench. CI runs the bank's coverage and mutants.
- The layout stages and the ECO time every port budget as sign-off does: the SRAM views carry the macro mark,
  and late budgets refer to the slow corner's own register, early ones to the fast corner's. The ECO's 110 ps
  gap on `u_feat_out.out_valid` came from a stale wire on the moved ready port, which the edit now estimates
  afresh. Sign-off reads that end at +43.3 ps at FF (aim 10 ps). The correlation of every port group is in
  [runs/layout_correlation.rst](runs/layout_correlation.rst).
- Clock insertion, missed in rel2. Legalisation had pushed two buffers of the bank clock trunk 37 and 22 um
  off their stops, and the placer had drawn 344 of the 1,028 drain column registers out of the north band, so
  that a column gate's subtree reached down to the bank channel. The trunk buffers now stand FIRM on free sites
  at their stops, and the column registers in regions of the band's upper rows above their banks. Flat
  insertion at SS is 489.8 to 537.7 ps, skew 47.9 ps (rel2: 551.9 to 639.1 ps, 87.2 ps).
- The faster trunk left the top's own registers about 14 ps after the banks' on average, which the own flat
  timing read as -0.3 ps of hold at a scan input (top-s12), while sign-off, which refers port budgets to the
  top's own registers, passed. The repairs now keep 15 ps of hold on the inputs timed on clk; flat hold at FF
  is +8.1 ps.

Open at release 1.1: none of the specification's targets. Its items that were not misses of a limit (the
surviving mutants, the drain start assertion's blind cycle, the timer difference at output ports, the top's
balance to the bank view's longest clock path, DRC on sampled windows and the SRAM-based estimates) stand in
release 1.2's list above; its placed count was 100,681 of all levels.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews are in [doc/design_review.rst](doc/design_review.rst),
the hand-off views are described in [doc/integration.rst](doc/integration.rst), and the runs are recorded in
[runs/](runs/runs.rst), the release runs in [runs/release.rst](runs/release.rst).

## Release 1.1 targets and measured results

Every figure below comes from the release run rel3 on commit 7097130 (record in
[runs/release.rst](runs/release.rst)). Its sign-off runs are bank-s12 (`vds_bank`), top-s14 (`manisa_vds`,
base) and eco-s8 (`manisa_vds_eco`, ECO); the own scripts ran on the same layouts. The ECO freezes the banks,
so the bank column serves both revisions. Sign-off reads extracted parasitics at SS, TT and FF with 5% OCV. The
SRAMs have typical-only views with a 10% derate, so figures that rest on them (SRAM paths, power, IR drop) are
estimates.

| target (the specification's) | limit | bank (bank-s12) | top, base (top-s14) | top, ECO (eco-s8) |
|---|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 30 ps uncertainty | slack >= 0 | +56.0 ps | +112.0 ps | +41.0 ps (`m_feat_tready` to `u_feat_out.out_last`) |
| setup, func, TT and FF | slack >= 0 | +284.4 and +360.8 ps | +240.2 and +293.7 ps | +185.4 and +264.4 ps |
| setup, shift (10 ns), SS and FF | slack >= 0 | +5,647 and +5,815 ps | +280.8 and +613.8 ps | +280.8 and +613.8 ps |
| hold, 10 ps uncertainty, func and shift, SS | slack >= 0 | +33.6 ps | +27.6 ps | +27.6 ps |
| hold, func and shift, FF | slack >= 0 | +10.5 ps | +8.1 ps | +8.1 ps (`u_feat_out.out_valid` +43.3 ps) |
| flat timing across the hierarchy, both modes, SS and FF (own script) | slack >= 0 | setup +56.0 ps, hold +8.9 ps (worst of four) | setup +56.0 ps, hold +8.1 ps (worst of four) | setup +50.7 ps, hold +8.1 ps (worst of four) |
| child stream in, west edge | base 445 ps, ECO 555 ps | | met at 445 ps | met at 555 ps |
| feature stream out and `m_feat_tready` in | base 445 ps north, ECO 580 ps east | | met at 445 ps, north edge | met at 580 ps, east edge |
| coordinate and map stream, south edge | 500 ps | | met | met |
| APB, south edge | 4 ns of 10 ns | | met | met |
| clock insertion, corner to any flop or macro, SS, derated (own script) | 590 ps | 283.1 ps alone | 537.7 ps flat (earliest 489.8 ps) | 537.7 ps flat (tree frozen) |
| clock skew over every flop and macro of all levels (own script) | 100 ps | 20.0 ps alone | 47.9 ps flat, 27,868 clock pins | 47.9 ps flat, 27,868 clock pins |
| SLVT share at each level (own script) | 25% | 0.13% | 0.71% | 0.71% |
| top outline 4:3 | aspect 1.327 to 1.340 | | 425.682 x 319.140 um, 1.3338 | same (frozen) |
| channels between partitions | 12 um | | 11.928 and 11.952 um | same (frozen) |
| partition starting utilisation | 53% | 52.92%, 160.488 x 134.460 um | | |
| die area goals | bank 21,360 to 21,800 um2, top 136,000 um2 | 21,579 um2 | 135,852 um2 | 135,852 um2 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 | no signal above M7 | no signal above M7 |
| static IR drop, 3% per rail, shared | bank 1.0%, top 2.0% | 0.65% | 1.84% | 1.84% |
| DRC (sampled windows, as sign-off draws them) and LVS | no marker | pass | pass (276 of 1,376 windows) | pass |
| ECO cells added, removed or moved at the top (own script) | 1,500 | | | 262 changed: 0 added, 3 removed, 0 resized, 259 moved; no new flop |
| ECO feature pins: east edge, on tracks, in order (own script) | all | | 259 on the north edge | 259 on the east edge, y 286.572 to 311.340 um, 0 off track, 0 out of order |
| ECO frozen banks, clock tree, outline and other pins | unchanged | | | pass (sign-off frozen check, 262 listed exceptions, 0 other changes) |
| ECO netlist equal to the RTL (eqcheck) | equivalent | | | EQUIVALENT (eqcheck, exit 0); sign-off equiv pass |
| throughput, children accepted per cycle | 97% | | 100.0% (bench, test=workload) | 100.0% |
| map write, first-probe uncontended child in to map write (bench) | 14 cycles | | 12 cycles (205 children counted in ten runs, lat-2; goal met in top-s14) | same RTL |
| cells against the estimates (24,000 a bank, 15,000 top's own, about 111,000 placed) | 48,000 and 30,000 | 13,720 synthesized, 17,992 placed | 20,395 synthesized, 28,713 placed; 100,681 placed at all levels | 20,395 synthesized, 28,710 placed |
| scan shift through every chain (own script) | no mismatch | 12 chains, 4,755 flops | 64 chains, 27,955 flops, longest 588 | 64 chains, 27,955 flops, longest 588 |
| four-state reset run, no unknown control output (own script) | none | | 0 unknown of 1,472 samples | same RTL |
| total power, workload at TT | | 35.3 mW | 167.5 mW | 167.5 mW |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 99.8% | same RTL |
| mutants caught, chip testbench (with the bank testbench) | 85% and 70% (all, control) | 90.0% and 90.0% (93.3% and 95.0%, mut-b1) | 96.7% and 100% | same RTL |

## Running

The project needs the tools of the `chip` machine and the `signoff` command, which is the project's sign-off
and the only judge of SIGNOFF PASS. The synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs are in [tools/README.rst](tools/README.rst); OpenROAD draws the pictures, KLayout merges
the GDS, Verilator and Python 3 run the bench and the own scripts, and `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make signoff` | every level of both revisions rebuilt once from a clean checkout to GDS, each layout signed off at both grades (two sign-offs side by side), checked by the own scripts, the ECO proved equal to the RTL, and the hand-off views of both revisions built and checked; `SIGNOFF_ARGS=--release` for a release (rel12d, both grades: 161 minutes, at most 36.6 GB in use, time and memory by step in build/signoff_steps.txt); it stops at its start with under 45 GB free in `build/` or in the scratch folder (`SIGNOFF_MIN_FREE_GB`) |
| `make check` | the landing checks that CI runs: model self-test, cases and 1 GHz design files up to date, lock, bench and mutants, both levels through detailed placement, equivalence, floorplan check, early sign-off at both grades |
| `make bank-dpl`, `make top-dpl` | one level through detailed placement (other stages: synth, floorplan, pdn, scan, gpl, timing, picture, views) |
| `make eco`, `make eco-own`, `make eco-equiv` | the ECO revision on the routed base top, its own checks, and its equivalence proof |
| `make handoff` | the hand-off views of both revisions into `build/handoff/`, checked (`handoff-base` and `handoff-eco` build one; see [doc/integration.rst](doc/integration.rst)) |
| `make bench` | the testbench runs on the RTL through sign-off's bench check |
| `make cases`, `make model-test` | regenerate the bench cases from the reference model, and test the model |
| `make model` | the Murphi protocol models and their broken variants (outside CI) |

`build/` is a plain folder in a fresh checkout. A stage is rebuilt when the content of its inputs changes.
