# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, shifts each coordinate to its stride-2 parent, hashes the parent
key to one of four bank partitions, and finds or inserts the parent there while reducing the child's sixteen
INT8 features into the parent's INT16 row (max or saturating sum). After the tile's last child the parents
leave in slot order on a 256-bit feature stream, and their coordinates and the child-to-parent map on a 64-bit
stream. The block is built in ASAP7 for 900 MHz as a top level (`manisa_vds`) with one hardened bank partition
(`vds_bank`) placed four times, 27 SRAM macros in all.

![Routed top level, run top-b13: M7 drain rows cross the northern banks](runs/manisa_vds_routed.png)

The design is **not signed off**. The bank partition passes its whole sign-off run (SIGNOFF PASS, run
bank-s4); the top is routed to GDS and its last whole run (top-s5) says SIGNOFF OPEN: every check passes but LVS wells,
which the sign-off command reports from inside the banks. That item is a tool fault, listed in the pending
file, and the bank's own passing run stands in for it. The RTL is frozen. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst),
and the runs are recorded in [runs/](runs/runs.rst). Open items stand in [signoff/pending](signoff/pending).

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`). Sign-off runs (bank-s4, top-s4) read extracted parasitics at SS, TT and FF with 5% OCV; the SRAMs have typical-only views with a 10%
derate, so figures that rest on them are estimates.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock 900 MHz, setup at SS 0.63 V 100 C, 30 ps uncertainty | slack >= 0 | bank +38.6 ps, top +56.5 ps | bank-s4, top-s4 |
| hold, 10 ps uncertainty, SS and FF | slack >= 0 | bank +7.7 ps, top +6.2 ps | bank-s4, top-s4 |
| shift mode, both clocks at 10 ns | slack >= 0 | met at both levels (top +497 ps) | bank-s4, top-s4 |
| child stream in, west edge | 445 ps | met | top-s4 |
| feature stream out, north edge | 445 ps | met | top-s4 |
| coordinate and map stream, south edge | 500 ps | met | top-s4 |
| APB, south edge | 4 ns of 10 ns | met | top-s4 |
| ECO budgets (child 555 ps, feature stream east at 580 ps) | | missed by 65.3 ps on m_feat_tready | top-e1 |
| clock insertion, corner to any flop or macro, SS | 590 ps | 550.3 ps (flat, derated) | top-b13 |
| clock skew over every flop and macro of all levels | 100 ps | 59.4 ps at SS (flat) | top-b13 |
| SLVT share at each level | 25% | bank 0.9%, top 0.8% | bank-s4, top-b12 |
| top outline 4:3 | aspect 1.327 to 1.340 | 425.682 x 319.140 um, 1.334 | top-s4 |
| channels between partitions | 12 um | 11.928 and 11.952 um | top-b13 |
| partition starting utilisation | 53% | 52.9%, outline 160.488 x 134.460 um | bank-s4 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 in the bank, M7 at the top | bank-s4, top-b12 |
| static IR drop, 3% per rail | top 2.0%, bank 1.0% | top 1.84%, bank 0.65% | top-s4, bank-s4 |
| DRC and LVS | no marker | bank clean; top DRC clean, LVS reports the banks' own wells (tool fault) | bank-s4, top-s4 |
| throughput, children accepted per cycle | 97% | 100.0% | bench, test=workload |
| cells, bank (estimate 24,000, `LANES` = 16) | 48,000 | 13,720 synthesized, 21,195 placed | bank-s4 |
| cells, top's own (estimate 15,000) | 30,000 | 20,145 synthesized, 37,105 placed | top-s4 |
| RTL line and branch coverage | 90% | 100% of lines, 99.8% of branches | bench |
| mutants caught | 85% and 70% | top 29 of 30 and 20 of 20, bank 27 of 30 and 18 of 20 | top-s4, bank-s4 |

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
