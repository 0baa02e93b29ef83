Layout timing against sign-off
==============================

In release 1.0 the ECO edit read hold on ``u_feat_out.out_valid`` (from
``m_feat_tready``) at +114.4 ps, and sign-off read +4.9 ps at FF on the same
end. The layout stages also referred every port budget to a register that the
sign-off helper picked inside the layout tool, where the map SRAMs' views had no macro
mark. This record gives the cause of the gap, the fixes, and a port-by-port
correlation of the last layout stage with sign-off on the rebuilt layouts.

Cause of the 110 ps
-------------------

The required time of the end was the same in the edit and in the ECO's final
stage (322.3 ps at FF), so the reference register was not the cause. The
arrival differed:

======================================== ================= ==================
m_feat_tready to out_valid at FF         edit, in session  edit's database,
                                                           timed again
======================================== ================= ==================
wire on ``m_feat_tready``                35.0 fF           7.7 fF (base SPEF)
port pin to port buffer input            80.8 ps           3.6 ps
data arrival                             436.7 ps          327.9 ps
hold slack                               +114.4 ps         +5.6 ps
======================================== ================= ==================

Once ``place_pin`` had moved the port and the edit had moved its buffer beside
it (2.4 um apart), the timer kept a 35.0 fF wire on the port's net. A fresh
placement estimate of the same net gives 0.2 fF and the ECO's extraction
0.26 fF. The repair therefore saw the ready input arrive 80.8 ps late. It
asked for no hold buffer on ``out_valid``, and at SS it resized 269 cells
(mostly port buffers to SLVT) to win back setup that the real wire never cost.
Moving ``global_route -start_incremental`` after the pin moves changed nothing.

Fix (commit 36c53c4): after the moves the edit estimates every net from the
placement and then reads a copy of the base's extraction without the moved
buffers' nets and the removed buffers' nets (``eco/spef_without.py``). The
moved nets keep the fresh estimate and every other net the signed-off
extraction. On the base of release 1.1 the edit reads ``out_valid`` above
+76 ps, and sign-off +65.1 ps at FF (eco-s5).

Reference registers
-------------------

Sign-off times each corner in a session of its own, and the helper then refers
the budgets to the register nearest that corner's mean clock arrival, leaving
macros out. The layout loads the slow and fast corners together, where the
helper picks one register for both. Its macro test in the layout tool reads the
Liberty mark, which the SRAM views lacked, so the three map SRAMs' clock pins
counted among the 8,824 sinks. On the ECO top of release 1.0 the joint pick
(``u_map_writer.map_write_addr[7]``) launched ``m_feat_tready`` at 268.7 ps at
FF, where sign-off's FF register (``u_rob.g_entry[28].u_alloc_reg.q[26]``)
launched it at 275.2 ps.

Fixes (commits 36c53c4 and 7da84ce):

- Every layout stage, the ECO and the hand-off sessions read the SRAM views
  from run-time copies marked as macro cells.
- The SDCs take their references from ``port_reference``
  (constraints/port_reference.tcl). With several corners loaded, late budgets
  refer to the slow corner's own nearest register and early budgets to the fast
  corner's. With one corner loaded, as in sign-off, the helper's pick stands
  unchanged. The hand-off SDCs therefore carry two registers for each clock.

The base's hold repair, timed this way, put no buffer behind the
``m_feat_tready`` port buffer (release 1.0 had two), so the ECO has none to
remove.

Correlation
-----------

Each table compares the worst setup at SS and hold at FF of each port group in
the last layout stage (``make port-slack``, ``make eco-port-slack``) with
sign-off's on the same layout (record runs bank-s10, top-s10 and eco-s5, on the
layouts of release 1.1). Sign-off's figure is the worst of the
endpoint paths that start at the group's inputs or end at its outputs, from the
timing tables of its func mode (``flow/port_correlation.py``). Scan ports and
resets are left out: the layout times scan_en free, and the resets have no
hold check. Figures in ps.

Bank (``vds_bank``, bank-s10):

======== ================ ================== ========== =============== ================= ==========
group    setup SS, layout setup SS, sign-off difference hold FF, layout hold FF, sign-off difference
======== ================ ================== ========== =============== ================= ==========
request  +309.7           +308.0             -1.7       +9.1            +11.2             +2.1
response +157.9           +192.8             +34.9      +43.5           +59.1             +15.6
drain    +251.7           +282.9             +31.2      +14.4           +16.3             +1.9
config   +320.5           +319.2             -1.3       +14.9           +17.1             +2.2
======== ================ ================== ========== =============== ================= ==========

Base top (``manisa_vds``, top-s10):

======= ================ ================== ========== =============== ================= ==========
group   setup SS, layout setup SS, sign-off difference hold FF, layout hold FF, sign-off difference
======= ================ ================== ========== =============== ================= ==========
child   +121.7           +154.1             +32.4      +15.8           +17.6             +1.8
feature +198.6           +209.2             +10.6      +39.4           +37.6             -1.8
map     +104.9           +137.3             +32.4      +30.2           +31.4             +1.2
apb     +5259.1          +5283.9            +24.8      +10.7           +13.8             +3.1
======= ================ ================== ========== =============== ================= ==========

ECO top (``manisa_vds_eco``, eco-s5):

======= ================ ================== ========== =============== ================= ==========
group   setup SS, layout setup SS, sign-off difference hold FF, layout hold FF, sign-off difference
======= ================ ================== ========== =============== ================= ==========
child   +11.8            +43.1              +31.3      +14.7           +17.6             +2.9
feature +52.1            +56.9              +4.8       +48.7           +46.9             -1.8
map     +105.0           +136.3             +31.3      +29.1           +31.4             +2.3
apb     +5259.1          +5283.9            +24.8      +10.7           +13.8             +3.1
======= ================ ================== ========== =============== ================= ==========

Differences over 10 ps
----------------------

Every difference over 10 ps is on the sign-off side, so the layout reads
these groups pessimistically. We split each into three parts by timing the
last stage in the layout tool again: with sign-off's reference registers forced in, and
then also with sign-off's own extraction (its SS and FF SPEF files). What is
left is the two timers' own difference.

======================= ======== ========= ========== ======= ============================
group, check            total    registers extraction timers  worst end, layout / sign-off
======================= ======== ========= ========== ======= ============================
bank response, setup    +34.9    +4.5      +6.9       +23.5   output / output
bank drain, setup       +31.2    -1.3      +3.4       +29.1   output / output
bank response, hold     +15.6    +4.7      0.0        +10.9   output / output
top child, setup        +32.4    +23.2     -14.2      +23.4   output / output
top feature, setup      +10.6    +4.3      +6.4       -0.1    input / input
top map, setup          +32.4    +23.2     -14.0      +23.2   output / output
top apb, setup          +24.8    -0.2      +7.7       +17.3   input / input
ECO child, setup        +31.3    +9.2      -13.5      +35.6   output / output
ECO map, setup          +31.3    +9.3      -13.5      +35.5   output / output
ECO apb, setup          +24.8    -0.2      +7.7       +17.3   input / input
======================= ======== ========= ========== ======= ============================

- Timers. The large remainders are at output ports. For an output delay that
  refers to a register, sign-off's timer
  takes that register's clock arrival on the same side as the data, the late
  arrival for setup and the early one for hold, with no reconvergence credit.
  The layout tool takes the opposite side and credits part of the shared clock path. On
  ``rsp_slot[3]`` of the bank, with the same register and extraction, sign-off's
  timer put the reference edge at 274.5 ps and the layout tool at 234.2 ps plus 15.3 ps of
  credit. Timed again in OpenROAD with sign-off's extraction, that end reads
  +192.8 ps, as sign-off does. The layout's view is the pessimistic one, so no
  change followed.
- Registers. Each tool picks the register nearest the mean under its own
  parasitics. Several registers lie within a picosecond of the mean, and the two
  extractions disagree on their clock paths by up to 23 ps on the top's gated
  branches, so the register that sign-off picks can sit well off the layout's
  mean, and the reverse. The registers and extraction columns largely cancel
  (top child: +23.2 and -14.2).
- Extraction. Sign-off extracts afresh with its own via resistances. The parts
  above stay within 15 ps.
- APB inputs. The one remainder on an input (+17.3 ps on ``paddr[9]`` to a
  pclk register, with 5.26 ns of slack) was not analysed further. The clk
  inputs show none (top feature setup: -0.1 ps).

The other rows differ by less than 10 ps: the bank's request and config
groups, and every hold check but the bank's response.

On the rebuilt tops (top-s13, eco-s7)
-------------------------------------

After rel2 the top was laid out again (trunk and drain columns, 15 ps of hold
kept on the clk inputs; top back-end record). The bank is unchanged, so its
table above stands. The same comparison on the rebuilt tops, from
``make port-slack`` and ``make eco-port-slack`` against record runs top-s13
and eco-s7 (``flow/port_correlation.py``):

Base top (``manisa_vds``, top-s13):

======= ================ ================== ========== =============== ================= ==========
group   setup SS, layout setup SS, sign-off difference hold FF, layout hold FF, sign-off difference
======= ================ ================== ========== =============== ================= ==========
child   +219.8           +254.9             +35.1      +33.3           +29.6             -3.7
feature +107.9           +112.0             +4.1       +35.3           +54.6             +19.3
map     +158.5           +164.9             +6.4       +31.0           +31.5             +0.5
apb     +5260.4          +5283.3            +22.9      +8.6            +8.1              -0.5
======= ================ ================== ========== =============== ================= ==========

ECO top (``manisa_vds_eco``, eco-s7):

======= ================ ================== ========== =============== ================= ==========
group   setup SS, layout setup SS, sign-off difference hold FF, layout hold FF, sign-off difference
======= ================ ================== ========== =============== ================= ==========
child   +109.9           +144.9             +35.0      +33.3           +29.6             -3.7
feature +41.1            +41.0              -0.1       +42.7           +43.3             +0.6
map     +158.5           +164.9             +6.4       +31.0           +31.5             +0.5
apb     +5260.4          +5283.3            +22.9      +8.6            +8.1              -0.5
======= ================ ================== ========== =============== ================= ==========

Every difference over 10 ps is again on sign-off's side. The child setup
(+35.1 and +35.0 ps) and APB setup (+22.9 ps) rows are the output-port and
APB-input cases split above. The base's feature hold (+19.3 ps) is new: the
layout reads its worst feature end at +35.3 ps, sign-off at +54.6 ps; it was
not split into its parts. The ECO's hold on ``u_feat_out.out_valid`` reads
+43.3 ps at FF in eco-s7 (aim 10 ps): the ECO took out the three hold buffers
that the base's 15 ps input margin had put behind ``m_feat_tready``.

What was not done
-----------------

- The decomposition times the last stage again in the layout tool with sign-off's files
  forced in. It is our own probe, not part of ``make signoff``, and its script
  is not kept.
- The correlation covers the func mode only. The shift mode's port budgets are
  4 ns and were not compared.
