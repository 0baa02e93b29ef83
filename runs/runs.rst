=========
Run table
=========

Every run is at the slow corner (SS libraries, 0.63 V, 100 C) with the
functional constraints, 5% OCV and 30 ps setup uncertainty. Placement runs use
ideal clocks and estimated wires, and the SRAMs have typical-only views, so
their slacks are estimates. Cell counts leave out taps, end caps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
     - record
   * - bank-p1
     - bank
     - detailed placement
     - -46.4
     - -347.1
     - +17.8
     - not run
     - not run
     - 14,106 synthesized
     - 53% start
     - `Bank placement`_
   * - bank-p5
     - bank
     - detailed placement
     - +78.8
     - 0
     - +16.4
     - 0 (one global route)
     - not run
     - 15,480
     - 52.9% start, 54.1% placed
     - `Bank placement`_
   * - bank-b7
     - bank
     - GDS, sign-off bank-s3
     - +38.6 (sign-off)
     - 0
     - +7.7 at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 21,195
     - 3,310 um2, 56.2%
     - `Bank back end`_
   * - top-p3
     - top
     - detailed placement
     - -412.9
     - -61,427
     - +21.3
     - not run
     - not run
     - 19,445 synthesized
     - 76% of core
     - `Top placement`_
   * - top-p5
     - top
     - global route probe
     - -63.2
     - -2,143
     - +19.8
     - 0
     - not run
     - 19,445 synthesized
     - 76% of core
     - `Top placement`_
   * - top-p6
     - top
     - global route probe
     - +64.2
     - 0
     - not recorded
     - 787 edges
     - not run
     - 20,051 synthesized
     - 76% of core
     - `Top placement`_
   * - top-p10
     - top
     - global route probe
     - +97.1
     - 0
     - +19.8
     - 0
     - not run
     - 23,526 placed
     - 76.0% of core
     - `Top placement`_
   * - top-b12
     - top
     - GDS, sign-off top-s3 (electrical, slack)
     - +62.0 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0 router; 2,649 DRC in top-s2 (top-b11)
     - 43,500 placed
     - 6,566 um2, 77%
     - `Top back end`_
   * - top-b13
     - top
     - GDS, sign-off top-s4
     - +56.5 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 37,105 placed
     - 6,039 um2, 76.7%
     - `Top back end`_
   * - top-e1
     - top
     - ECO budgets on top-b13
     - -65.3
     - 
     - +11.3
     - 
     - 
     - 
     - 
     - `ECO budgets`_
   * - bank-b8
     - bank
     - GDS, chains by leaf (first attempt)
     - +58.1 (layout)
     - 0
     - +10.6 (layout)
     - 0
     - 0 router
     - 17,996 placed
     - 3,063 um2
     - `Closure`_
   * - bank-s6
     - bank
     - sign-off of bank-b8, failed rtl and gatesim
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Closure`_
   * - bank-b9
     - bank
     - GDS, chains by leaf, sign-off bank-s7
     - +38.8 (sign-off)
     - 0
     - +10.6 at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 18,028 placed
     - 3,061 um2, 55.1%
     - `Closure`_
   * - top-b14
     - top
     - GDS, chains by leaf, sign-off top-s6
     - +116.6 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 27,466 placed
     - 5,335 um2, 76.2%
     - `Closure`_
   * - ms1
     - both
     - make signoff: bank-s7 and top-s6 SIGNOFF PASS, own scripts pass
     - +38.8 bank, +116.6 top
     - 0
     - +10.6 bank, +5.5 top
     - 0
     - 0
     - 18,028 and 27,466
     - 
     - `Closure`_

   * - top-e2
     - top
     - ms1's routed base timed flat at SS with the ECO budgets (``make own-eco-budgets``)
     - -38.5 (``read_ptr[1]`` from ``m_feat_tready``)
     - not reported
     - +26.5 at SS
     - 
     - 
     - 27,466 placed
     - 
     - `ECO runs`_
   * - eco-b3
     - top, ECO
     - ECO edit, route, fill, GDS on the routed base; sign-off eco-s2
     - +133.4 (sign-off)
     - 0
     - +4.9 at FF (sign-off)
     - 0
     - 0 router, 0 DRC
     - 27,464 placed; 301 changed
     - 5,336 um2, 76.2%
     - `ECO runs`_
   * - bank-s8
     - bank
     - sign-off of the unchanged bank-b9 layout, SIGNOFF PASS
     - +38.8
     - 0
     - +10.6 at FF
     - 0
     - 0
     - 18,028 placed
     - 
     - `ECO runs`_

   * - rel1
     - both, both revisions
     - release 1.0 from a clean checkout of ab84c7a: bank-s9, top-s7 and eco-s3 SIGNOFF PASS with --release, own scripts, ECO equivalence and hand-off pass (104 min, 22.4 GB)
     - +38.8 bank, +116.6 base, +133.4 ECO
     - 0
     - +10.6 bank, +5.5 base, +4.9 ECO (FF)
     - 0
     - 0
     - 18,028, 27,466 and 27,464
     - 
     - `Release 1.0`_

   * - lat-2
     - top
     - bench: map latency at the map macros, 205 counted children
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - spec, Map latency
   * - flt-1
     - top
     - faults: the map write delay and the repeated drain start both fail the bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Surviving mutants`_
   * - mut-b1
     - bank
     - mutants with the bank testbench: 28 of 30, 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Surviving mutants`_
   * - bank-s10
     - bank
     - record run, SIGNOFF FAIL on gatesim only (assertion in the random start of reset_both)
     - +56.0
     - 0
     - +10.5 at FF
     - 0
     - 0
     - 17,992 placed
     - 3,060 um2
     - `Releases`_
   * - top-s8
     - top, base
     - record run, SIGNOFF FAIL on electrical: 8 slew pins up to 380 ps on drain rows
     - +110.9
     - 0
     - +8.0 at FF
     - 0
     - 0
     - 30,628 placed
     - 5,624 um2
     - `Releases`_
   * - top-s9, eco-s4
     - top, both
     - figure checks, FAIL electrical: 5 slew pins up to 368 ps
     - +88.0 base, +23.6 ECO
     - 0
     - +8.4 at FF
     - 0
     - not run
     - 30,536 placed
     - 5,517 um2
     - `Releases`_
   * - elec-1
     - top, base
     - electrical alone after the BUFx12f drain repeaters: pass
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - `Releases`_
   * - top-s10, eco-s5
     - top, both
     - figure checks with --record on the final layouts: pass
     - +104.0 base, +43.1 ECO
     - 0
     - +8.3 at FF
     - 0
     - not run
     - 30,527 placed
     - 5,624 um2
     - `Layout timing`_
   * - rel2
     - both, both revisions
     - release 1.1 from a clean checkout of 86ff91a: bank-s11, top-s11 and eco-s6 SIGNOFF PASS with --release; own scripts pass but the clock script at both tops (639.1 ps against 590); ECO equivalence and hand-off pass (107 min, 23.6 GB)
     - +56.0 bank, +104.0 base, +43.1 ECO
     - 0
     - +10.5 bank, +8.3 base and ECO (FF)
     - 0
     - 0
     - 17,992 and 30,527 placed
     - 
     - `Releases`_
   * - top-s12
     - top
     - layout of 1b5a10b (trunk FIRM, drain columns in the band), whole sign-off with --record: 29 pass, levels fails on a stale bank report in the working folder; own flat timing fails at FF (-0.3 ps hold from scan_in[55]), own clock script 488.8 to 537.1 ps
     - +127.4
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 28,660 placed
     - 5,398 um2
     - `Top back end`_
   * - top-s13
     - top
     - layout of 1556266 (15 ps of hold kept on clk inputs), whole sign-off with --record: 29 pass, levels as in top-s12; every own script passes (clock 489.8 to 537.7 ps, skew 47.9 ps; flat hold +8.1 ps at FF)
     - +112.0
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 28,713 placed
     - 5,407 um2
     - `Top back end`_
   * - eco-s7
     - top, ECO
     - ECO on the base layout of 1556266 (3 hold buffers behind m_feat_tready removed, 259 port buffers moved), whole sign-off with --record: 29 pass (frozen included), levels as in top-s12
     - +41.0
     - 0
     - +8.1 at FF
     - 0
     - 0
     - 28,710 placed
     - 5,407 um2
     - `ECO runs`_
   * - rel3
     - both, both revisions
     - release 1.1 from a clean checkout of 7097130: bank-s12, top-s14 and eco-s8 SIGNOFF PASS with --release; every own script passes (clock 489.8 to 537.7 ps, skew 47.9 ps); ECO equivalence and hand-off pass (122 min, 24.3 GB)
     - +56.0 bank, +112.0 base, +41.0 ECO
     - 0
     - +10.5 bank, +8.1 base and ECO (FF)
     - 0
     - 0
     - 17,992, 28,713 and 28,710 placed
     - 
     - `Releases`_
   * - g1
     - both, both revisions
     - every level laid out at 1.000 ns with release 1.1's flow (commit 88520be); sign-off --only timing under the 1 GHz configurations (bank-g1, top-g1, eco-g1): 8 of 8 timing checks pass at each; own clock 497.5 to 562.6 ps, skew 65.1 ps
     - +64.7 bank, +34.8 base, +17.3 ECO (1 GHz)
     - 0
     - +9.7 at each (FF)
     - not run
     - not run
     - 18,206 bank and 29,044 base placed; SLVT 4.38% and 1.59%
     - 
     - `1 GHz grade`_
   * - bank-g1
     - bank
     - whole 900 MHz sign-off of the g1 bank: FAIL, ir alone (VDD 1.023% against 1.0%, twelve BUFx12 macro clock buffers packed in the bottom rows); record taken back
     - +176.0 (900 MHz)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 18,206 placed
     - 
     - `1 GHz grade`_
   * - ir1
     - bank
     - BUFx12 tree buffers padded by 12 sites and placed again; --only ir: 0.798% at 900 MHz, 0.887% at 1 GHz (limit 0.9%)
     - +29.8 (1 GHz, --only timing)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 18,310 placed
     - 
     - `1 GHz grade`_
   * - ir1 top and ECO
     - top, both revisions
     - base and ECO laid out again on the ir1 bank; sign-off --only timing at 1 GHz, 8 of 8 pass at each; ECO 279 cells changed
     - +36.7 base, +35.6 ECO (1 GHz)
     - 0
     - +4.4 at both (FF)
     - not run
     - not run
     - 28,449 base, 28,444 ECO (layout tool)
     - 
     - `1 GHz grade`_
   * - ir1-flat
     - top
     - own flat timing of the ir1 base and bank at both grades: 8 of 8 pass; the base timed flat under the ECO's 1 GHz budgets (a measurement) -94.3 ps on m_feat_tready through the hold buffers that the ECO removes
     - +29.8 (1 GHz), +140.8 (900 MHz)
     - 0
     - +4.4 (FF)
     - 
     - 
     - 
     - 
     - `1 GHz grade`_
   * - rec1
     - bank
     - make signoff --record on the ir1 layouts, stopped after the bank: both bank sign-offs SIGNOFF PASS, but the bank die was 134.190 um high against the released 134.460 (one row lower, from the smaller netlist); record taken back
     - +140.8 (900 MHz), +29.8 (1 GHz)
     - 0
     - +9.3 (FF)
     - 
     - 
     - 18,310 placed
     - 
     - `1 GHz grade`_
   * - fp1
     - all, both revisions
     - bank keeps the released core, top pins put back on their released shapes; own floorplan check against release 1.1: 0 differences at bank, base and ECO (589 pin differences on the ir1 top before the fix)
     - 
     - 
     - 
     - 
     - 
     - 18,549 bank, 29,744 top placed
     - 52.8% start
     - `1 GHz grade`_
   * - rec2
     - bank, both grades
     - whole record runs side by side: SIGNOFF PASS for vds_bank and vds_bank_1ghz; static drop 0.458% and 0.509%; the top and ECO whole runs started after were stopped before their verdicts (900 MHz tops fail gatesim reset_both, a bench watch that opens before the reset)
     - +153.5 (900 MHz), +42.5 (1 GHz)
     - 0
     - +9.5 (FF)
     - 
     - pass
     - 18,549 placed
     - 
     - `1 GHz grade`_
   * - p1
     - ECO
     - sign-off --only timing of the rebuilt ECO at 1 GHz: 8 of 8 pass; the layout tool read -19.3 ps on an output that sign-off reads at +40.0 ps
     - +15.2 (1 GHz)
     - 0
     - +6.8 (FF)
     - 
     - 
     - 29,744 placed
     - 
     - `1 GHz grade`_
   * - fig1
     - top, both revisions, both grades
     - figure record runs (bench, size, placement, routing, power, timing, goals): 14 of 14 pass at each of the four configurations; runs/signoff.csv renewed
     - +148.0 and +37.0 base, +126.2 and +15.2 ECO (900 MHz, 1 GHz)
     - 0
     - +6.8 (FF)
     - 
     - 
     - 29,744 placed
     - 5,417 um2
     - `1 GHz grade`_
   * - whole1
     - top, both revisions
     - manisa_vds_1ghz and manisa_vds_eco_1ghz whole runs SIGNOFF PASS (31 passed each, record 20 of 20, faults caught at the base; static drop 2.042% of 2.1%); DRC of the base and ECO GDS pass; hand-off of both revisions at both grades built and checked
     - +37.0 base, +15.2 ECO (1 GHz)
     - 0
     - +6.8 (FF)
     - 
     - pass
     - 29,744 placed
     - 
     - `1 GHz grade`_
   * - seeds1
     - top, both revisions
     - gate simulation of the locked testbench's reset_both test from 25 starts at both periods (tests/reset_seeds.sh): release 1.1's final netlists fail 0 of 25 at 900 MHz and 9 (base) and 7 (ECO) of 25 at 1 GHz, seed 1 among them; the rebuilt netlists fail 3 and 2 of 25; every failure at the map watch's edge before rst_n falls
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `1 GHz grade`_
   * - rel12a
     - all levels
     - make signoff --release on commit 8b02b64 (two-grade schedule): bank sign-offs of both grades SIGNOFF PASS (lock not applicable: the checkout could not see the lock), then hung: the script's bare wait also waited for the memory sampler; stopped, fixed in b2ed758
     - +153.5 (900 MHz), +42.5 (1 GHz), bank
     - 0
     - +9.5 (FF)
     - 
     - 
     - 18,549 placed (bank)
     - 
     - `Releases`_
   * - rel12b
     - all levels, both revisions, both grades
     - make signoff --release on commit b2ed758: SIGNOFF PASS for vds_bank, vds_bank_1ghz, manisa_vds_1ghz, manisa_vds_eco_1ghz; SIGNOFF FAIL for manisa_vds and manisa_vds_eco on the listed reset_both gate simulation item only (30 passed each); every own script, the ECO's proof and the hand-off of both grades pass; 186 min, at most 35.5 GB; release 1.2 not made
     - +148.0 / +37.0 base, +126.2 / +15.2 ECO (900 MHz / 1 GHz)
     - 0
     - +6.8 (FF)
     - 
     - pass
     - 29,744 placed (top); 103,940 all levels
     - 
     - `Releases`_

   * - f21
     - top
     - faults check on the mended chip testbench (``--only faults``): the planted map write after each core reset is caught, reset_both fails on it at 408.104 ns; 3 of 3 faults, 202 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `1 GHz grade`_
   * - m21
     - top
     - mutants on the mended chip testbench (``--only mutants``): 96.7% (29 of 30), control 100% (20 of 20), as rel12b; 375 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `1 GHz grade`_
   * - seeds2
     - top, both revisions
     - reset_both in gate simulation from 25 starts at both periods with the mended testbench (tests/reset_seeds.sh) on release 1.1's and rel12b's final netlists: 0 of 200 starts fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `1 GHz grade`_
   * - ct1
     - top
     - scratch OpenSTA session on rel3's and rel12b's sign-off netlists and SS extraction: clock paths of the latest and earliest sinks (16 stages against 13, root output 58.8 against 42.9 ps) and the top's arrivals
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `1 GHz grade`_
   * - rel12c
     - all levels, both revisions, both grades
     - make signoff --release on commit 992d5cc (mended testbench, empty open list): bank sign-offs of both grades SIGNOFF PASS; manisa_vds and manisa_vds_1ghz SIGNOFF FAIL on the faults check alone (ERROR: the fault copies ran out of disk, about 20 GB free at the start); stopped during the ECO's sign-offs; layouts byte for byte rel12b's
     - +148.0 / +37.0 base (900 MHz / 1 GHz)
     - 0
     - +6.8 (FF)
     - 
     - 
     - 29,744 placed (top)
     - 
     - `Releases`_

   * - rel12d
     - all levels, both revisions, both grades
     - release 1.2: make signoff --release on commit d49248d: SIGNOFF PASS for all six configurations (29, 29, 31, 31, 31, 31 passed), gatesim 20 of 20 at each top, three faults caught, record check passed; every own script, the ECO's proof (32 s) and the hand-off of both grades pass; 161 min, at most 36.6 GB, at least 46 GB free
     - +148.0 / +37.0 base, +126.2 / +15.2 ECO (900 MHz / 1 GHz)
     - 0
     - +6.8 (FF)
     - 
     - pass
     - 29,744 placed (top); 103,940 all levels
     - 
     - `Releases`_
   * - fp13
     - both levels
     - floorplan check with the spare verdicts on the placed databases: both levels pass (top: 16 groups, centres within 15.9 um of their shares; bank: 8 groups, 5.1 um); make top-spare-faults fails exactly the three planted faults
     - 
     - 
     - 
     - 
     - 
     - 28,690 + 368 spares placed (top)
     - 
     - `Own checks`_
   * - id1
     - top
     - ID trace check: 0 of 8 bits on release 1.2's routed top (ID folded); 2 of 8 on the first 1.3 base and ECO (the placement repair had merged or replaced six revision ties); 8 of 8 with the ties held
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Metal revision`_
   * - mt0 to mt2
     - top, both revisions
     - trial metal revision of ID to 0x02: stopped on the first 1.3 layouts (tie missing); on a base with the ties held and its ECO, two nets routed, proved equal to the patched RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Metal revision`_
   * - ct2-a to ct2-e
     - top
     - tree stage with the root at the pin corner and the banks' mean arrival against release 1.2's, on one bank and synthesis: flat skew 78.5 to 42.2 ps and 70.4 to 45.0 ps on two placements; FF hold 7.5 to 9.4 ps (own scripts on the layout's extraction)
     - 
     - 
     - +7.5 to +9.4 (FF)
     - 
     - 
     - 
     - 
     - `Release 1.3 layouts`_
   * - id2, mt3, mt4
     - top, both revisions
     - on the release candidate (commit 88646f5): ID 8 of 8 on both; trial to 0x02 on both, two nets routed, every other net unchanged, proved equal to the patched RTL (43.2 and 39.4 s), unpatched RTL not equal
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Metal revision`_
   * - cb2
     - top, both revisions
     - change B mapped onto 12 of the APB groups' 69 cells and checked on both netlists (names, spares unused, counts, function over 44,576 states); fails on each of six bad maps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Metal revision`_
   * - rec13
     - all levels, both revisions, both grades
     - make signoff --record on commit 88646f5: SIGNOFF PASS for all six configurations (28, 28, 30, 30, 30, 30 passed), every own script, the ECO's proof (28 s) and the hand-off pass; the eco-except step failed (three stale hold buffer names in the committed [frozen] list, fixed in aa48225); own flat clock 477.7 to 520.2 ps, skew 42.5 ps; 181 min, at most 38.0 GB
     - +176.0 / +65.0 base, +128.0 / +17.0 ECO (900 MHz / 1 GHz)
     - 0
     - +7.5 (FF)
     - 
     - pass
     - 29,058 placed (top, 368 spares); 104,442 all levels
     - 
     - `Releases`_
   * - rel13
     - all levels, both revisions, both grades
     - make signoff --release on commit 345e11c (release 1.3): SIGNOFF PASS for all six configurations (29, 29, 31, 31, 31, 31 passed), the ECO's under its own port limits; record check passed everywhere, every figure equal to rec13's; every own script, the ECO's proof (25 s) and the hand-off pass; 165 min, at most 44.9 GB with p30 beside it (42.0 GB without)
     - +176.0 / +65.0 base, +128.0 / +17.0 ECO (900 MHz / 1 GHz)
     - 0
     - +7.5 (FF)
     - 
     - pass
     - 29,058 placed (top, 368 spares); 104,442 all levels
     - 
     - `Releases`_
   * - p30
     - top, ECO
     - sign-off check sdc alone on the ECO layout of rel13 under the ECO's own limits: committed SDC passes (21 of 21); child budgets cut to 450 ps fail input_delay/func and output_delay/func (900 MHz), feature budgets cut to 450 ps fail both (1 GHz); the same child cut passes with the base limits included, as before commit 345e11c
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `Releases`_

.. _Bank placement: bank_placement.rst
.. _Top placement: top_placement.rst
.. _Bank back end: bank_backend.rst
.. _Top back end: top_backend.rst
.. _ECO budgets: eco_budgets.rst
.. _Closure: closure.rst
.. _ECO runs: eco.rst
.. _Release 1.0: release.rst
.. _Releases: release.rst
.. _Layout timing: layout_correlation.rst
.. _Surviving mutants: mutants.rst
.. _1 GHz grade: grade_1ghz.rst
.. _Own checks: own_checks.rst
.. _Metal revision: metal_revision.rst
.. _Release 1.3 layouts: release13.rst
