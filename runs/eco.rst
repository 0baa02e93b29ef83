ECO runs on the signed-off base
===============================

The ECO ran on the closure base in ``build/manisa_vds`` (27,466 placed cells,
chains ordered by clock leaf). Each run is ``make eco`` with three threads,
which takes about two minutes: 22 s for the edit, 10 s for the route, 17 s for
fill and extraction, then the GDS.

Runs
----

eco-b1
  The edit stopped with ``clock net clknet_leaf_186_clk would be routed
  again``. The repair had resized a register on that leaf. The same run showed
  two more faults. The legalizer moved 262 cells up to 82.6 um (DPL-9537),
  because the port buffers were not in the ``output_stage`` group and the
  group's region covers the northeast corner. Hold repair with the 10 ps
  margin added 395 buffers and resized 186 cells on 58 ends of the base that
  sit between 5.8 and 10 ps in the layout tool's fast view, none of them on
  the ECO's paths.

  Fix: every cell on a clock net is frozen, registers included. The port
  buffers join the ``output_stage`` group. The repairs are confined to the
  nets that ``m_feat_tready`` reaches and the nets of the moved port buffers.

eco-b2
  Only the nets outside the ECO were closed. The run completed with 402
  changed cells, of which hold repair had resized 101 cells of the base (input
  buffers and hold buffers on scan paths) without gaining anything
  (RSZ-0064). Fix: the cells outside the ECO are closed as well.

eco-b3
  The signed-off run. The edit took out ``hold38340`` and ``hold38341``,
  moved the 259 pins onto tracks and the 259 port buffers beside them, and
  hold repair changed nothing (RSZ-0064 on the 58 ends of the base, which it
  may not touch). The router reported no violation.

Changes of eco-b3
-----------------

============================== =====
item                           count
============================== =====
cells added                    0
cells removed                  2
cells resized                  269
cells moved                    271
distinct cells changed         301
ports moved                    259
nets routed again              565
============================== =====

Of the resized cells, 215 are port buffers that ``repair_design`` swapped from
BUFx2 RVT to SLVT for slew, and 97 port buffers went to BUFx4.

Sign-off
--------

First, on the eco-b3 layout, ``signoff run signoff/manisa_vds_eco.toml
--only timing,frozen,electrical,clocks,routing,placement,sdc,constrained,
exceptions,antenna`` into ``build/signoff/manisa_vds_eco_try`` (no drc).
frozen failed there at first: ``28 frozen.except names that match no
change``. The generator had listed resized cells that kept their place. It
now lists only removed and moved cells and any new flop, and frozen then
passed alone (``--only frozen`` into
``build/signoff/manisa_vds_eco_try_frozen``, 6 of 6 items, 273 exceptions).

Then two whole runs with ``--record`` on the same layout:

eco-s1
  SIGNOFF FAIL on ``levels`` alone: the bank's sign-off folder in that build
  held an older failed bank run, so the level check failed and power counted
  the banks by their Liberty only (25.9 mW). Its records were not kept.

eco-s2
  After the bank was signed off again in the same build (bank-s8, SIGNOFF
  PASS on the unchanged bank): **SIGNOFF PASS manisa_vds_eco**, 30 checks
  passed, antenna, rebuilt, faults and record not applicable. Its figures
  are the ECO's rows of ``runs/signoff.csv``.

============ ============ ============ ===========================================
mode, corner setup (ps)   hold (ps)    worst hold end
============ ============ ============ ===========================================
func SS      +133.4       +26.5        ``u_apb.prdata_reg[29]/SI``
func TT      +227.9
func FF      +276.8       +4.9         ``u_feat_out.out_valid/D``
shift SS     +508.1       +26.5        ``u_apb.prdata_reg[29]/SI``
shift FF     +761.7       +4.9         ``u_feat_out.out_valid/D``
============ ============ ============ ===========================================

Other figures of eco-s2: power 167.28 mW (TT workload; SRAMs and banks by
their views, an estimate), IR drop 1.84%, 27,464 placed cells, wire length
604,173 um (base 592,336 um), DRC 0 on the sampled windows, router
violations 0, die aspect 1.3338, frozen 6 of 6 items with 273 exceptions.

- From ``m_feat_tready``, the worst setup at SS is +183.9 ps (clock gate
  enable of ``u_feat_out.u_out_reg``) and +186.3 ps on ``read_ptr[1]``
  (eco-b3, ``--only`` run). The feature outputs have +212.4 ps of setup at
  SS and +82.0 ps of hold at FF.
- Hold of ``u_feat_out.out_valid`` from ``m_feat_tready`` is +4.9 ps at FF.
  That is met, with the derate and the 10 ps hold uncertainty in it, but
  under the 10 ps that the repair aims at. The edit's own view read
  +114.4 ps for that end, since it times the moved input buffer's 75 um net
  on an estimate. No repair on the ECO's own extraction was added
  (specification, ECO plan).

Equivalence
-----------

``make eco-equiv`` did not decide at first: eqcheck ended INCONCLUSIVE (exit
2) after its 514 s share of the default 600 s budget, with no relation found
for ``u_broadcast.req_valid[0]`` (it suggests a complemented register). That
counted as a failure. Run alone on four cores with ``EQUIV_WALL=2400``, the
same proof ended EQUIVALENT (exit 0) after 25 s: the checker accepted the
certificate with registers free, ``scan_en`` held at 0 and the seven boxes
(banks and SRAMs) compared at their pins. ``make signoff`` runs it with the
2400 s budget.

Own checks
----------

``make eco-own`` with ``ECO_SIGNOFF_DIR=build/signoff/manisa_vds_eco_try``
passed every check.

============ ==========================================================
check        result
============ ==========================================================
cells        301 changed, the DEFs differ by exactly the change list
flops        no new flop
pins         259 pins on the east edge, 0 off track, 0 out of order
scan         64 chains shifted with 0 mismatches
clock        insertion 508.5 to 563.1 ps, skew 54.6 ps
flat, SS     func setup +60.1 ps, hold +26.5 ps
flat, FF     func setup +264.3 ps, hold +5.5 ps
============ ==========================================================

Each of the two changed checks was seen to fail on a bad input. The pin
check, given the ECO's DEF with ``m_feat_tdata[5]`` shifted by 10 nm and two
pins swapped, reported ``FIGURE eco_feature_pins_off_track 3`` and
``FIGURE eco_pin_order_mismatches 2`` and ended in CHECK FAIL. The cell check,
given the change list without the line of ``_22338_``, reported ``moved in the
layout, not in the change list: _22338_`` and ended in CHECK FAIL.

Not done
--------

- Hold repair on the ECO's own extraction, so that ``out_valid`` keeps
  10 ps at FF (reason in the specification, ECO plan).
