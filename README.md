# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, shifts each coordinate to its stride-2 parent, hashes the parent
key to one of four bank partitions, and finds or inserts the parent there while reducing the child's sixteen
INT8 features into the parent's INT16 row (max or saturating sum). After the tile's last child the parents
leave in slot order on a 256-bit feature stream, and their coordinates and the child-to-parent map on a 64-bit
stream. The block is built in ASAP7 for 900 MHz as a top level (`manisa_vds`) with one hardened bank partition
(`vds_bank`) placed four times, 27 SRAM macros in all. It comes in two revisions: the base, and an ECO of the
routed base that moves the feature stream to the east edge for the next chip floorplan.

<img src="runs/manisa_vds_release.png" width="540" alt="Routed top level of release 1.0 (base revision)">

## Release 1.0

**Release 1.0 is signed off.** It is commit ab84c7a. One `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of that commit (run rel1, 104 minutes, at most 22.4 GB in use) rebuilt every level of both revisions to
GDS and gave SIGNOFF PASS for `vds_bank` (bank-s9), the base top `manisa_vds` (top-s7) and the ECO top
`manisa_vds_eco` (eco-s3), each with `--release`. Every own script of both revisions passed, eqcheck proved the
ECO's routed netlist equivalent to the RTL, and the hand-off views of both revisions were built and passed their
checks. signoff/pending is empty. Later commits change only records and documents.

Closed: every target of the specification at every level of both revisions (table below), the ECO within its
1,500-cell budget with the banks, clock tree, outline and other pins frozen, and the hand-off views.

Open, none of them a miss of a limit:

- ECO hold at FF on `u_feat_out.out_valid` is +4.9 ps, with the derate and the 10 ps hold uncertainty in it;
  that is met, but under the 10 ps margin that the ECO's repair aims at. The edit's own view read the end at
  +114.4 ps, since it times the moved input buffer's 75 um net on an estimate; no repair on the ECO's own
  extraction was added (specification, ECO plan).
- The layout stages time port budgets against the reference register that the sign-off helper finds inside
  laypnr, where the SRAMs' Liberty lacks the macro mark; the hand-off SDC sessions mark them, the layout stages
  do not. Sign-off times every budget itself.
- DRC is judged on the windows that sign-off draws (276 of 1,376 at the top).
- Figures that rest on the SRAMs' typical-only views are estimates: SRAM paths, power and IR drop.
- The placed count of all levels (99,578) is 89.7% of the plan's 111,000, and the bank is under its estimate;
  the counts are reported as they come, with `LANES` = 16.
- Surviving mutants are misses of the bench, and stand: at the bank 3 of 30 and 2 of 20 control mutants
  (in the reduce match, the replay select, the FIFO's busy flag, the issue hold and the feature write enable
  during a drain; each shows only on a request or drain start while the bank is busy, which the top never
  makes, see runs/bank_backend.rst), and at the top 1 of 30 (`~start` stuck at 1 in bank 0's `rsp_idle`),
  which has no analysis on record yet.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews are in [doc/design_review.rst](doc/design_review.rst),
the hand-off views are described in [doc/integration.rst](doc/integration.rst), and the runs are recorded in
[runs/](runs/runs.rst), the release run in [runs/release.rst](runs/release.rst).

## Targets and measured results

Every figure below comes from the release run rel1: one `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of commit ab84c7a (record in [runs/release.rst](runs/release.rst)). Its sign-off runs are bank-s9
(`vds_bank`), top-s7 (`manisa_vds`, base) and eco-s3 (`manisa_vds_eco`, ECO); the own scripts ran on the same
layouts. The ECO freezes the banks, so the bank column serves both revisions. Sign-off reads extracted
parasitics at SS, TT and FF with 5% OCV. The SRAMs have typical-only views with a 10% derate, so figures that
rest on them (SRAM paths, power, IR drop) are estimates.

| target (the specification's) | limit | bank (bank-s9) | top, base (top-s7) | top, ECO (eco-s3) |
|---|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 30 ps uncertainty | slack >= 0 | +38.8 ps | +116.6 ps | +133.4 ps |
| setup, func, TT and FF | slack >= 0 | +272.5 and +362.9 ps | +230.0 and +286.4 ps | +227.9 and +276.8 ps |
| setup, shift (10 ns), SS and FF | slack >= 0 | +5,648 and +5,817 ps | +507.6 and +761.3 ps | +508.1 and +761.7 ps |
| hold, 10 ps uncertainty, func and shift, SS | slack >= 0 | +33.8 ps | +26.5 ps | +26.5 ps |
| hold, func and shift, FF | slack >= 0 | +10.6 ps | +5.5 ps | +4.9 ps (`u_feat_out.out_valid`) |
| flat timing across the hierarchy, both modes, SS and FF (own script) | slack >= 0 | | setup +38.8 ps, hold +5.5 ps (worst of four) | setup +38.8 ps, hold +5.5 ps (worst of four) |
| child stream in, west edge | base 445 ps, ECO 555 ps | | met at 445 ps | met at 555 ps |
| feature stream out and `m_feat_tready` in | base 445 ps north, ECO 580 ps east | | met at 445 ps, north edge | met at 580 ps, east edge |
| coordinate and map stream, south edge | 500 ps | | met | met |
| APB, south edge | 4 ns of 10 ns | | met | met |
| clock insertion, corner to any flop or macro, SS, derated (own script) | 590 ps | 282.6 ps alone | 564.1 ps flat | 564.1 ps flat |
| clock skew over every flop and macro of all levels (own script) | 100 ps | 20.5 ps alone | 55.6 ps flat, 27,868 clock pins | 55.6 ps flat, 27,868 clock pins |
| SLVT share at each level (own script) | 25% | 0.32% | 0.74% | 1.60% |
| top outline 4:3 | aspect 1.327 to 1.340 | | 425.682 x 319.140 um, 1.3338 | same (frozen) |
| channels between partitions | 12 um | | 11.928 and 11.952 um | same (frozen) |
| partition starting utilisation | 53% | 52.92%, 160.488 x 134.460 um | | |
| die area goals | bank 21,360 to 21,800 um2, top 136,000 um2 | 21,579 um2 | 135,852 um2 | 135,852 um2 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 | no signal above M7 | no signal above M7 |
| static IR drop, 3% per rail, shared | bank 1.0%, top 2.0% | 0.66% | 1.84% | 1.84% |
| DRC (sampled windows, as sign-off draws them) and LVS | no marker | pass | pass | pass |
| ECO cells added, removed or moved at the top (own script) | 1,500 | | | 301 changed: 0 added, 2 removed, 269 resized, 271 moved; no new flop |
| ECO feature pins: east edge, on tracks, in order (own script) | all | | 259 on the north edge | 259 on the east edge, y 286.572 to 311.340 um, 0 off track, 0 out of order |
| ECO frozen banks, clock tree, outline and other pins | unchanged | | | pass (sign-off frozen check, 273 listed exceptions, 0 other changes) |
| ECO netlist equal to the RTL (eqcheck) | equivalent | | | EQUIVALENT (eqcheck, exit 0); sign-off equiv pass |
| throughput, children accepted per cycle | 97% | | 100.0% (bench, test=workload) | 100.0% |
| map write, child in to map write | 14 cycles | | 12 cycles (by design, not measured at the ports) | same RTL |
| cells against the estimates (24,000 a bank, 15,000 top's own, about 111,000 placed) | 48,000 and 30,000 | 13,720 synthesized, 18,028 placed | 20,118 synthesized, 27,466 placed; 99,578 placed at all levels | 20,118 synthesized, 27,464 placed |
| scan shift through every chain (own script) | no mismatch | 12 chains, 4,755 flops | 64 chains, 27,955 flops, longest 588 | 64 chains, 27,955 flops, longest 588 |
| four-state reset run, no unknown control output (own script) | none | | 0 unknown of 1,472 samples | same RTL |
| total power, workload at TT | | 35.3 mW | 167.3 mW | 167.3 mW |
| RTL line and branch coverage | 90% | 100% and 100% | 100% and 99.8% | same RTL |
| mutants caught | 85% and 70% (all, control) | 90.0% and 90.0% | 96.7% and 100% | 96.7% and 100% |

## Running

The project needs the tools of the `chip` machine and the `signoff` command, which is the project's sign-off
and the only judge of SIGNOFF PASS. The synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs are in [tools/README.rst](tools/README.rst); OpenROAD draws the pictures, KLayout merges
the GDS, Verilator and Python 3 run the bench and the own scripts, and `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make signoff` | every level of both revisions rebuilt from a clean checkout to GDS, signed off, checked by the own scripts, the ECO proved equal to the RTL, and the hand-off views of both revisions built and checked; `SIGNOFF_ARGS=--release` for a release (about 104 minutes and 22 GB, release run) |
| `make check` | the landing checks that CI runs: model self-test, cases up to date, bench and mutants, both levels through detailed placement, equivalence, floorplan check, early sign-off |
| `make bank-dpl`, `make top-dpl` | one level through detailed placement (other stages: synth, floorplan, pdn, scan, gpl, timing, picture, views) |
| `make eco`, `make eco-own`, `make eco-equiv` | the ECO revision on the routed base top, its own checks, and its equivalence proof |
| `make handoff` | the hand-off views of both revisions into `build/handoff/`, checked (`handoff-base` and `handoff-eco` build one; see [doc/integration.rst](doc/integration.rst)) |
| `make bench` | the testbench runs on the RTL through sign-off's bench check |
| `make cases`, `make model-test` | regenerate the bench cases from the reference model, and test the model |
| `make model` | the Murphi protocol models and their broken variants (outside CI) |

`build/` is a plain folder in a fresh checkout. A stage is rebuilt when the content of its inputs changes.
