# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, shifts each coordinate to its stride-2 parent, hashes the parent
key to one of four bank partitions, and finds or inserts the parent there while reducing the child's sixteen
INT8 features into the parent's INT16 row (max or saturating sum). After the tile's last child the parents
leave in slot order on a 256-bit feature stream, and their coordinates and the child-to-parent map on a 64-bit
stream. The block is built in ASAP7 for 900 MHz as a top level (`manisa_vds`) with one hardened bank partition
(`vds_bank`) placed four times, 27 SRAM macros in all.

![Placed top level, run top-p10](runs/manisa_vds_placed.png)

The design is **not signed off**. This revision holds the trial netlist of both levels, placed. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the runs are recorded in [runs/](runs/runs.rst).

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`). Slacks after placement use ideal
clocks, estimated wires and typical-only SRAM views, so they are estimates; sign-off's own timing has not run.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.111 ns, slack >= 0 | bank +78.8 ps, top +97.1 ps after placement | bank-p5, top-p10 |
| hold, 10 ps uncertainty | slack >= 0 at SS and FF | +16.4 ps (bank), +19.8 ps (top) at SS, ideal clocks; FF not run | bank-p5, top-p10 |
| shift mode, both clocks at 10 ns | slack >= 0 | bank +5,648 ps, top +778.9 ps | bank-p5, top-p10 |
| child stream input, west edge | 445 ps | met at placement (+550 ps on the inputs) | top-p5 |
| feature stream output, north edge | 445 ps | met at placement (+391 ps) | top-p5 |
| coordinate and map stream, south edge | 500 ps | met at placement (+57 ps) | top-p5 |
| APB, south edge | 4 ns of 10 ns | constrained; no miss at placement | top-p10 |
| ECO budgets (child 555 ps, feature stream east at 580 ps) | | not yet timed | |
| clock insertion, corner to any flop or macro | 590 ps | no clock tree yet | |
| clock skew, all levels | 100 ps | no clock tree yet | |
| SLVT share | 25% of cells at each level | bank 2.4%, top 0.3% | bank-p5, top-p10 |
| top outline | 4:3 (1.327 to 1.340) | 425.682 x 319.140 um, 1.334 | top-p10 |
| channels between partitions | 12 um | 11.928 and 11.952 um | top-p10 |
| partition starting utilisation | 53% | 52.9% (160.488 x 134.460 um) | bank-p5 |
| routing layers | top M1 to M7, bank M1 to M6, M8 and M9 power | set in the flow; not routed yet | |
| static IR drop, 3% per rail (top 2.0%, bank 1.0%) | | estimates only: bank 0.42%, top 1.42% | bank-p3, top-p5 |
| throughput, children accepted per cycle | 97% | 100.0% | bench, test=workload |
| cells, bank (estimate 24,000, `LANES` = 16) | 48,000 | 13,726 synthesized | bank-p5 |
| cells, top's own (estimate 15,000) | 30,000 | 20,051 synthesized | top-p10 |
| RTL line and branch coverage | 90% | 100% lines, 99.8% branches | bench |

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
