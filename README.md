# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, shifts each coordinate to its stride-2 parent, hashes the parent
key to one of four bank partitions, and finds or inserts the parent there while reducing the child's sixteen
INT8 features into the parent's INT16 row (max or saturating sum). After the tile's last child the parents
leave in slot order on a 256-bit feature stream, and their coordinates and the child-to-parent map on a 64-bit
stream. The block is built in ASAP7 for 900 MHz as a top level (`manisa_vds`) with one hardened bank partition
(`vds_bank`) placed four times, 27 SRAM macros in all.

![Placed top level, run top-p10](runs/manisa_vds_placed.png)

The design is **not signed off**. The bank partition passes its whole sign-off run (SIGNOFF PASS, run
bank-s4); the top is routed to GDS but its last whole run failed (see the table). The RTL is frozen. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst),
and the runs are recorded in [runs/](runs/runs.rst). Open items stand in [signoff/pending](signoff/pending).

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`). Sign-off runs (bank-s4, top-s2,
top-s3) read extracted parasitics at SS, TT and FF with 5% OCV; the SRAMs have typical-only views with a 10%
derate, so figures that rest on them are estimates.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock 900 MHz, setup at SS 0.63 V 100 C, 30 ps uncertainty | slack >= 0 | bank +38.6 ps, top +62.0 ps | bank-s4, top-s3 |
| hold, 10 ps uncertainty, SS and FF | slack >= 0 | bank +7.7 ps, top +8.2 ps | bank-s4, top-s3 |
| shift mode, both clocks at 10 ns | slack >= 0 | met at both levels | bank-s4, top-s3 |
| child stream in, west edge | 445 ps | met | top-s3 |
| feature stream out, north edge | 445 ps | met | top-s3 |
| coordinate and map stream, south edge | 500 ps | met | top-s3 |
| APB, south edge | 4 ns of 10 ns | met | top-s3 |
| ECO budgets (child 555 ps, feature stream east at 580 ps) | | see the ECO timing record | top-b12 |
| clock insertion, corner to any flop or macro, SS | 590 ps | 544.9 ps | top-b12 |
| clock skew over every flop and macro of all levels | 100 ps | 49.3 ps at SS, 43.9 ps at FF | top-b12 |
| SLVT share at each level | 25% | bank 0.9%; top in the own checks | bank-s4 |
| top outline 4:3 | aspect 1.327 to 1.340 | 425.682 x 319.140 um, 1.334 | top-s2 |
| channels between partitions | 12 um | 11.928 and 11.952 um | top-b12 |
| partition starting utilisation | 53% | 52.9%, outline 160.488 x 134.460 um | bank-s4 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 in the bank | bank-s4 |
| static IR drop, 3% per rail | top 2.0%, bank 1.0% | top 1.84%, bank 0.65% | top-s2, bank-s4 |
| DRC and LVS | no marker | bank clean; top 2,649 markers of M6.W.2 at the grid's via stacks, and the banks' own wells reported at the top | bank-s4, top-s2 |
| throughput, children accepted per cycle | 97% | 100.0% | bench, test=workload |
| cells, bank (estimate 24,000, `LANES` = 16) | 48,000 | 13,720 synthesized, 21,195 placed | bank-s4 |
| cells, top's own (estimate 15,000) | 30,000 | 20,145 synthesized | top-s2 |
| RTL line and branch coverage | 90% | 100% of lines, 99.8% of branches | bench |
| mutants caught | 85% and 70% | top 29 of 30 and 20 of 20, bank 27 of 30 and 18 of 20 | top and bank function runs |

## Running

The project needs the tools of the `chip` machine: the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Python 3, and the `signoff` command,
which is the project's sign-off. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs: model self-test, cases up to date, bench and mutants, both levels through detailed placement, equivalence, floorplan check, early sign-off |
| `make bank-dpl`, `make top-dpl` | one level through detailed placement (other stages: synth, floorplan, pdn, scan, gpl, timing, picture, views) |
| `make bench` | the testbench runs on the RTL through sign-off's bench check |
| `make cases`, `make model-test` | regenerate the bench cases from the reference model, and test the model |
| `make model` | the Murphi protocol models and their broken variants (outside CI) |

`build/` is a plain folder in a fresh checkout. A stage is rebuilt when the content of its inputs changes.
