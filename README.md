# Manisa-VDS

Manisa-VDS is the hashed sparse voxel downsampling unit of our lidar detection NPU. It takes the children of a
tile on a 192-bit AXI4-Stream, one per cycle, hashes each child's stride-2 parent to one of four banks, finds or
inserts the parent there and reduces the child's sixteen INT8 features into the parent's INT16 row. After the
tile's last child the parents leave in slot order on a 256-bit feature stream, with their coordinates and the
child-to-parent map on a 64-bit stream. It is built in ASAP7 for 900 MHz, with a 1 GHz grade of the same
layouts, as a top (`manisa_vds`) with one hardened bank partition (`vds_bank`) placed four times, 27 SRAM macros
in all. There are two revisions: the base, and an ECO that moves the feature stream to the east edge.

<img src="runs/manisa_vds_release13.png" width="420" alt="Routed top level of release 1.3 (base revision)">

## Releases

| release | commit | signed off by | what it added |
|---|---|---|---|
| 1.3 | 345e11c | rel13, all six configurations with `--release` | spare cells at both levels, ID's revision byte from tie cells, the top's clock root and balance; the ECO signed off under its own port limits |
| 1.2 | d49248d | rel12d, all six configurations with `--release` | the 1 GHz grade |
| 1.1 | 7097130 | rel3 | map latency measured, mutants met, clock insertion |
| 1.0 | ab84c7a | rel1 | both revisions and their hand-off views |

Each release's record, its figures and what it closed are in [runs/release.rst](runs/release.rst).

## Release 1.3

Release 1.3 makes the base layers ready for metal-only fixes (specification, Spare cells and metal revisions).
**Release 1.3 is commit 345e11c, signed off by run rel13**: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout gave SIGNOFF PASS at all six configurations, passed every own script at both grades, proved the ECO's
routed netlist equivalent, and built and checked the hand-off views of both revisions with Liberty and SDC for
each grade. Every figure that sign-off records equals that of record run rec13 (commit 88646f5), the first whole
run of these layouts. Later commits change documents and run records only.

- Spare cells: 16 groups of 23 cells at the top (three in the APB block on `pclk`) and 8 in each bank, created
  after the first global placement in the logic of their units, gates tied and fixed dont_touch, flops on
  ungated leaves and on the scan chains. The CI floorplan check holds them and fails on planted faults (fp13).
- ID's revision byte (0x01) comes from eight tie cells that synthesis and layout keep. A check traces each bit
  to its tie in both revisions' final netlists (id2), a trial metal revision to 0x56445302 on copies of both
  routed tops routes two nets and is proved equal to the patched RTL (mt3, mt4), and change B maps onto 12 of
  the APB groups' 69 cells (cb2). Records: [runs/metal_revision.rst](runs/metal_revision.rst).
- The top's clock root stands at the pin's corner, and the top's registers are balanced to the banks' mean
  clock arrival: in rel13 flat skew 42.5 ps (release 1.2: 72.9 ps), flat hold at FF +7.5 ps (+6.8 ps). Record:
  [runs/release13.rst](runs/release13.rst).
- The ECO's two configurations include the ECO revision's own limits, which hold the child stream to 555 ps and
  the feature stream to 580 ps. Its SDC passes them; cut to 450 ps, either stream fails the port check (p30).

## Targets and measured figures

Figures of release run rel13 (commit 345e11c, sign-off at SS, TT and FF with 5% OCV, own scripts on the same
layouts); each equals record run rec13's. Release 1.2's (rel12d) are in brackets. The SRAMs have typical-only
views, so SRAM paths, power and IR drop are estimates.

| target (the specification's) | limit | bank | top, base | top, ECO |
|---|---|---|---|---|
| sign-off, 900 MHz / 1 GHz | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| setup, func, SS, ps, 900 MHz / 1 GHz | >= 0 | +177.2 / +66.2 (+153.5 / +42.5) | +176.0 / +65.0 (+148.0 / +37.0) | +128.0 / +17.0 (+126.2 / +15.2) |
| hold, FF, ps | >= 0 | +9.4 (+9.5) | +7.5 (+6.8) | +7.5 (+6.8) |
| port budgets, func: child, feature, map (sign-off sdc check) | 445, 445, 500 ps; ECO 555, 580, 500 ps | | pass | pass at the ECO's own limits |
| flat clock at SS, own script | 590 ps, 100 ps | alone 235.0 to 272.8 ps, 37.8 ps (25.5) | 477.7 to 520.2 ps, skew 42.5 ps (72.9) | same tree |
| static IR drop, 900 MHz / 1 GHz | 1.0 / 0.9 %, 2.0 / 2.1 % | 0.448 / 0.498 % | 1.845 / 2.046 % | 1.845 / 2.046 % |
| power, workload at TT, 900 MHz / 1 GHz | | 35.4 / 39.2 mW | 167.5 / 185.8 mW | 167.5 / 185.8 mW |
| SLVT share, own script | 25% | 4.84% (1.41%) | 3.04% (1.91%) | 3.05% (1.92%) |
| DRC on sign-off's windows, LVS | clean | pass | pass | pass |
| cells: synthesized; placed with spares (without) | estimates | 13,676; 18,846 (18,662) | 20,870; 29,058 (28,690) | 29,058 (28,690) |
| all levels, placed with spares (without) | about 111,000 | | 104,442 (103,338) | |
| scan shift, own script | no mismatch | 12 chains, 4,771 flops | 64 chains, 28,051 flops | 64 chains, 28,051 flops |
| spare groups, floorplan check (fp13) | 8 and 16 | 8, pass | 16, pass | unchanged |
| ID bits from their tie cells (own script) | 8 of 8 | | 8 | 8 |
| release 1.1's outline, macros and pins | 0 differences | 0 | 0 | 0 |
| ECO cells changed (own script) | 1,500 | | | 267 |
| map latency, child rate (bench) | 14 cycles, 97% | | 12 cycles, 100% | same RTL |
| mutants, chip testbench (all, control) | 85%, 70% | 93.3%, 95.0% | 96.7%, 100% | same RTL |

## Open

None of the specification's targets is open in rel13. Not misses of a limit:

- Each bank's own clock arrivals span 37.8 ps (release 1.2: 25.5 ps), since its macros take the clock about
  20 ps before its flops; the top alone cannot bring the flat skew much below 40 ps.
- Change B is mapped but not built, routed, timed or proved; `pwdata[3]` would reach its gate unbuffered over
  about 13 um. The trial metal revision of ID was not extracted, timed or signed off.
- Surviving mutants are misses of the bench, each with its reason in [runs/mutants.rst](runs/mutants.rst): at
  the bank 2 of 30 and 1 of 20 control mutants, at the top 1 of 30.
- The drain start assertion does not see a request that the bank took one cycle before `drn_start`.
- Sign-off's timer reads output ports that refer to a register up to 36 ps better than the layout tool does.
- DRC is judged on the windows that sign-off draws.
- The placed count of all levels (104,442 with spares) is 94.1% of the plan's 111,000, with `LANES` = 16; the
  counts are reported as they come.
- The ECO's own checks run alone for about 25 minutes at the end of `make signoff`.
- The ECO's sign-off notes that the design's flow SDC (`design.json`, shared by both revisions) names the base's
  functional SDC; the ECO's layout stages read the ECO's own SDC.

## Running

The project needs the tools of the `chip` machine and the `signoff` command, the project's sign-off and the only
judge of SIGNOFF PASS. [tools/README.rst](tools/README.rst) lists the synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers [doc/interface.rst](doc/interface.rst), the reviews
[doc/design_review.rst](doc/design_review.rst), the hand-off [doc/integration.rst](doc/integration.rst), and the
runs [runs/runs.rst](runs/runs.rst).

| command | what it does |
|---|---|
| `make signoff` | both levels and both revisions to GDS from a clean checkout, sign-off at both grades, own checks, the ECO's proof and the hand-off views; `SIGNOFF_ARGS=--release` for a release; time and memory by step in `build/signoff_steps.txt` |
| `make check` | the landing checks that CI runs |
| `make bank-dpl`, `make top-dpl` | one level through detailed placement (stages synth to final, gds, views) |
| `make eco`, `make eco-own`, `make eco-equiv` | the ECO revision, its own checks and its proof |
| `make metal` | the trial metal revision of ID to 0x02 on copies of both routed tops, with its proofs |
| `make handoff` | the hand-off views of both revisions, checked |
| `make bench`, `make cases`, `make model` | the testbench on the RTL, the cases from the reference model, the protocol models |

`make model` also needs Debian's `rumur`. `make signoff` stops at its start with under 45 GB free in `build/` or in the
scratch folder. `build/` is a plain folder in a fresh checkout, and a stage is rebuilt when its inputs' content changes.
