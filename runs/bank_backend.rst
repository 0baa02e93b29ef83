================================
Bank clock tree, routing and GDS
================================

Runs bank-b1 to bank-b7 start from the placed bank of bank-p5 and go through
the clock tree, global and detailed routing, fill and the GDS merge. The
stages load the SS and FF corners together and repair hold at both with a
10 ps margin. bank-b7 is the flow as committed, and the whole sign-off runs
bank-s1 to bank-s3 read its layout (bank-s3) or that of bank-b4. The picture
is ``vds_bank_routed.png``.

SRAM clock pins
===============

Most flops sit behind clock gates, so free-running leaves exist only near the
trunk, and the six SRAM clock pins cannot simply join the nearest leaf.

- bank-b1 hung each macro on the nearest free-running leaf after the tree.
  ``u_feat2.u_ram/clk`` arrived at 735 ps against 214 ps at the flops, setup
  fell to -98.7 ps and hold repair stopped at its buffer cap.
- bank-b2 put a BUFx12 at each channel mouth after the tree. The net feeding
  them ran 90 um west, and the macros came 100 to 130 ps late.
- bank-b4 took each SRAM clock pin off ``clk`` before the tree and hung it on
  its own BUFx12 at the channel mouth. The tree builder then balanced each
  macro branch like a gated branch. The feature macros still came 22 to 35 ps
  before the registers' mean, and the skew over flops and macros was 47.1 ps.
- bank-b7 adds one more BUFx12 in front of each macro that global routing
  shows more than 15 ps early. The macros then lie at 246 to 260 ps and the
  flops at 248 to 267 ps, and the skew is 32.2 ps at SS.

Results
=======

=============================== ==================== ====================
item                            bank-b7              sign-off, bank-s3
=============================== ==================== ====================
setup, func, SS                 +34.6 ps             +38.6 ps
hold, FF                        +8.7 ps              +7.7 ps
clock insertion at SS           235 to 267 ps        mean 254 ps
skew, flops and macros          32.2 ps (SS)         18.9 ps (registers)
clock slew at registers, TT                          23.7 ps (limit 60)
port skew                                            9.1 ps (limit 30)
global route                    no overflow, 12.9%
router and DRC markers          0                    0 and 0
cells, cell area                21,195, 3,310 um2    21,195, 3,310 um2
utilisation                                          56.2%
power on the workload                                35.3 mW (33.4 macros)
static IR drop                                       0.65% (limit 1.0%)
=============================== ==================== ====================

The tree has 309 LVT buffers in 7 levels, and hold repair added 3,463
buffers after the tree and 1,894 after global routing. A clean rebuild from
synthesis to GDS takes about 52 s and gives a byte-identical GDS.

Sign-off runs
=============

::

    bank-s1  FAIL  bench, coverage, mutants, gatesim, power, ir, record
    bank-s2  FAIL  record                                 9 min 10 s, 14.3 GB
    bank-s3  FAIL  record                                 9 min 8 s, 11.0 GB
    bank-s4  PASS  27 checks, figures recorded            10 min 8 s

bank-s1 could not build the bench, because the bank's configuration had no
entry for the top's fakeram7_2048x39, whose model the chip bench needs.
bank-s3 passed 27 checks. Its one failure is ``record``, since
``runs/signoff.csv`` held no row for the bank yet. bank-s4 is the same layout
run with ``--record``, after the bench's last changes, and says SIGNOFF PASS.
Its mutant check leaves five survivors (in the reduce match, the replay
select, the FIFO's busy flag, the issue hold at ``drn_start`` and the feature
write enable during a drain). Each shows only when the bank gets a request or
a drain start while busy, which the top never does, so no port of the chip
bench can see it. A side-by-side run of each mutant against the bank, driven
as the top drives it, gave identical outputs over 150 seeds. The DRC run sampled 48 of
238 windows and LVS traced metal only, as sign-off does for ASAP7. The bank
clock's insertion is 17 ps over the 250 ps that the specification's clock
budget gives the bank, although the flat limit of 590 ps is not at risk.
