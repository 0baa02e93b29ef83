# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, shifts each coordinate to its stride-2 parent, hashes the parent
key to one of four bank partitions, and finds or inserts the parent there while reducing the child's sixteen
INT8 features into the parent's INT16 row (max or saturating sum). After the tile's last child the parents
leave in slot order on a 256-bit feature stream, and their coordinates and the child-to-parent map on a 64-bit
stream. The block is built in ASAP7 for 900 MHz as a top level (`manisa_vds`) with one hardened bank partition
(`vds_bank`) placed four times, 27 SRAM macros in all.

![Routed top level of run ms1: M7 drain rows cross the northern banks](runs/manisa_vds_routed.png)

The base revision is **signed off**: one `make signoff` from a clean checkout of commit 2236697 (run ms1)
rebuilt both levels to GDS and gave SIGNOFF PASS for `vds_bank` (bank-s7) and for `manisa_vds` (top-s6), and
every own script passed. signoff/pending is empty. The run's own wrapper still exited with a failure, because it
compared the verdict line whole and the line goes on after SIGNOFF PASS; that comparison is fixed, and the
release run repeats the sequence. The ECO revision and the release are not yet signed off.
The RTL is frozen. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews are in [doc/design_review.rst](doc/design_review.rst),
the hand-off views are described in [doc/integration.rst](doc/integration.rst), and the runs are recorded in
[runs/](runs/runs.rst).

## Targets and measured results

Every figure comes from run ms1, built from commit 2236697 (record in `runs/closure.rst`). Sign-off reads
extracted parasitics at SS, TT and FF with 5% OCV. The SRAMs have typical-only views with a 10% derate, so
figures that rest on them are estimates. Flat figures come from the own scripts on the same layouts.

| target (the specification's) | limit | bank | top |
|---|---|---|---|
| setup, func, SS 0.63 V 100 C, 30 ps uncertainty | slack >= 0 | +38.8 ps | +116.6 ps |
| setup, func, FF | slack >= 0 | +362.9 ps | +286.4 ps |
| setup, shift (10 ns), SS and FF | slack >= 0 | +5,648 and +5,817 ps | +507.6 and +761.3 ps |
| hold, 10 ps uncertainty, func and shift, SS | slack >= 0 | +33.8 ps | +26.5 ps |
| hold, func and shift, FF | slack >= 0 | +10.6 ps | +5.5 ps |
| flat timing across the hierarchy, SS and FF, both modes | slack >= 0 | | setup +38.8 ps, hold +5.5 ps (worst of the four runs) |
| child stream in, west edge | 445 ps | | met (sign-off port budgets) |
| feature stream out, north edge | 445 ps | | met |
| coordinate and map stream, south edge | 500 ps | | met |
| APB, south edge | 4 ns of 10 ns | | met |
| clock insertion, corner to any flop or macro, SS, derated | 590 ps | 282.6 ps alone | 564.1 ps flat |
| clock skew over every flop and macro of all levels | 100 ps | 20.5 ps alone | 55.6 ps flat (27,868 clock pins) |
| SLVT share at each level | 25% | 0.32% | 0.74% |
| top outline 4:3 | aspect 1.327 to 1.340 | | 425.682 x 319.140 um, 1.3338 |
| channels between partitions | 12 um | | 11.928 and 11.952 um |
| partition starting utilisation | 53% | 52.92%, 160.488 x 134.460 um | |
| die area goals | bank 21,360 to 21,800 um2, top 136,000 um2 | 21,579 um2 | 135,852 um2 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 | no signal above M7 |
| static IR drop, 3% per rail, shared | bank 1.0%, top 2.0% | 0.66% | 1.84% VDD, 1.80% VSS |
| DRC and LVS | no marker | pass | pass |
| throughput, children accepted per cycle | 97% | | 100.0% (bench, test=workload) |
| map write, child in to map write | 14 cycles | | 12 cycles (specification, by design; not measured at the ports) |
| cells against the estimates (24,000 a bank, 15,000 top's own, about 111,000 placed) | 48,000 and 30,000 | 13,720 synthesized, 18,028 placed | 20,118 synthesized, 27,466 placed; 74,929 at all levels after synthesis, 99,578 placed (4 x 18,028 + 27,466) |
| scan shift through every chain | no mismatch | 12 chains, 4,755 flops | 64 chains, 27,955 flops, longest 588 |
| four-state reset run, no unknown control output | none | | 0 unknown of 1,472 samples |
| total power, workload at TT | | 35.3 mW | 167.3 mW |
| RTL line and branch coverage | 90% | | 100% of lines, 99.8% of branches |
| mutants caught | 85% and 70% | 27 of 30, 18 of 20 | 29 of 30, 20 of 20 |

The placed cell count of all levels is 89% of the plan's 111,000, and the bank is 25% under its estimate
after synthesis; the counts are reported as they come, with `LANES` = 16.

## Running

The project needs the tools of the `chip` machine: the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Python 3, and the `signoff` command,
which is the project's sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make signoff` | both levels rebuilt from a clean checkout to GDS, signed off and checked by the own scripts; about 51 minutes and 29 GB (run ms1) |
| `make check` | the landing checks that CI runs: model self-test, cases up to date, bench and mutants, both levels through detailed placement, equivalence, floorplan check, early sign-off |
| `make bank-dpl`, `make top-dpl` | one level through detailed placement (other stages: synth, floorplan, pdn, scan, gpl, timing, picture, views) |
| `make bench` | the testbench runs on the RTL through sign-off's bench check |
| `make cases`, `make model-test` | regenerate the bench cases from the reference model, and test the model |
| `make model` | the Murphi protocol models and their broken variants (outside CI) |
| `make handoff` | the hand-off views of both revisions into `build/handoff/`, checked (`handoff-base` and `handoff-eco` build one; see [doc/integration.rst](doc/integration.rst)) |

`build/` is a plain folder in a fresh checkout. A stage is rebuilt when the content of its inputs changes.
