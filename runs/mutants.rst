Surviving mutants
=================

Release 1.0 left five mutants of the bank and one of the top alive. The bank's
five showed only when a bank got a request or a drain start while busy, which
the top never does, and the interface did not say whether a bank may get
either. The top's one had no analysis.

The interface notes (Bank link) now settle both cases. A request during a
drain or clear is allowed, and the bank holds it until the clear and the last
drain row are done. ``drn_start`` is not allowed while the bank holds a
request or an earlier drain. The bank's configuration gained a testbench of
its own (``vds_bank_tb``), which drives the allowed case: each tile starts in
the ``drn_start`` cycle of the one before. The top asserts the forbidden case
at every bank's pins (``drn_start`` only while ``rsp_idle`` is 1), and a
fault that holds ``drn_start`` high fails every run of the chip testbench
(run flt-1, faults check).

Runs
----

mut-b0, mut-t0
  Mutants and coverage of both configurations before the change, with the
  same draw as release 1.0: bank 27 of 30 and 18 of 20 (survivors 6, 18, 20,
  95 and 103), top 29 of 30 and 20 of 20 (survivor 6).

mut-b1, mut-t1
  The same after the change. The bank testbench catches two bank mutants, and
  the bank now has 28 of 30 and 19 of 20. The top is unchanged.

====================== ============== ==============
configuration          before         after
====================== ============== ==============
bank, all              27 of 30       28 of 30
bank, control          18 of 20       19 of 20
top, all               29 of 30       29 of 30
top, control           20 of 20       20 of 20
====================== ============== ==============

The bank testbench counts for the bank's coverage and mutant checks, and
sign-off does not count it at a release, where only the chip testbench binds.
At a release the bank therefore reads 27 of 30 and 18 of 20, as before.

Caught by the bank testbench
----------------------------

- Bank 95, ``rtl/vds_bank.v:115``, ``~start`` stuck at 1 in the logic of
  ``u_lookup.issue_enable``. A request taken in the ``drn_start`` cycle starts
  its lookup against the old buckets. Caught by ``test=overlap,seed=1``.
- Bank 20, ``rtl/vds_bank_fifo.v:93``, ``~empty`` stuck at 0 in the logic of
  ``u_fifo.busy``. ``rsp_idle`` reads 1 for one cycle at the end of the clear
  while requests still wait. Caught by the same run.

Listed misses
-------------

Each of these needs a stimulus that the interface forbids, so no testbench of
the chip or of the bank may make it.

- Bank 6, ``rtl/vds_bank_reduce.v:143``, ``u_reduce.c_valid`` stuck at 1 in
  ``c_valid & (c_slot == r0_slot)``. When stage C is empty its stale slot
  belongs to the last beat, which stage W has already written, so forwarding
  from W gives the macro's own row. It differs only after a W write was lost
  to a drain read, which needs ``drn_start`` while the reduce side is busy.
- Bank 18, ``rtl/vds_bank_lookup.v:139``, bit 67 of the replay select stuck at
  0 in the logic of ``u_lookup.squash_second``. It acts only when a lookup
  probes again with L0 and L1 empty and two lookups waiting for replay, which
  needs issue to stop for the two cycles after a squash. Only a low issue
  enable can do that, which means a drain during lookups. This rests on
  reasoning and a probe: a display probe on a scratch copy of the RTL saw the
  condition 0 times against about 1,400 squashes with two entries, and
  directed stall patterns did not reach it either. No proof was run.
- Bank 103, ``rtl/vds_bank.v:265``, ``~drain_ce[1]`` stuck at 1 in the logic of
  ``u_feat3.we``. It acts only when a reduce write and a drain read meet on
  feature pair 1. The bank holds every lookup from ``drn_start`` until the
  drain is done, so this needs ``drn_start`` while the reduce side is busy.
- Top 6, ``rtl/vds_bank.v:276``, ``~start`` stuck at 1 in the logic of
  ``u_bank0.rsp_idle``. Bank 0's ``rsp_idle`` falls one edge late after
  ``drn_start``, because the clear's busy flag takes over one edge later. Only
  ``u_return``'s ``bank_idle[0]`` and ``u_drain_control.busy_seen[0]`` see it,
  each one cycle late. The top counts a bank as cleared only after it has seen
  the flag low and then high again, so tile end, drain order and the status
  snapshot do not change, and no port of the top shows it. The bank testbench
  checks the ``rsp_idle`` rule at the bank's pins in every cycle. Planted by
  hand in a scratch copy, this mutant failed all three of its runs with
  "rsp_idle is 1 while the bank holds work". That was our own probe: the bank
  configuration's draw does not hold this mutant, and the top configuration
  cannot take a bank-level testbench.

What was not done
-----------------

- The drain start assertion does not see a request that the input register
  took one cycle before ``drn_start``, while ``rsp_idle`` still reads 1.
- The bank testbench checks the bank against a small model written in the
  testbench, not the Python reference model. Its keys carry their home row in
  bits 8:0, since the bank does not compute the hash.
- The bank testbench runs in the coverage and mutant checks only, not in the
  bench check and not on netlists.
