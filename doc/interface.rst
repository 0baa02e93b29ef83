==================================
Manisa-VDS interface specification
==================================

Manisa-VDS takes children on a 192-bit AXI4-Stream slave port and sends
parents on two AXI4-Stream master ports, a 256-bit feature stream and a 64-bit
coordinate and map stream. It is configured over APB on its own clock. Inside,
the top talks to each ``vds_bank`` over a credit link with registers at both
ends. The behaviour behind these ports (hash, lookup, reduction, drain order,
tile boundary and resets) is in the Manisa-VDS specification, and its tagged
rules such as **[F4]** are not repeated here.

Ports of manisa_vds
===================

Every output of the block comes from a flop, gated by the synchronised reset
for ready and valid. "Not reset" means that the output holds whatever its
flop holds, and is only meaningful with its valid. Before the first reset has
been synchronised, ready and valid outputs are undefined too.

Clock and reset
---------------

=========== === ===== ===== =============================================== ===========
name        dir width clock meaning                                         reset value
=========== === ===== ===== =============================================== ===========
``clk``     in  1           core clock, 1.111 ns
``rst_n``   in  1     async core reset, active low, at least 16 ``clk``
                            cycles
``pclk``    in  1           APB clock, 10 ns, asynchronous to ``clk``
``presetn`` in  1     async APB reset, active low, at least 4 ``pclk``
                            cycles
=========== === ===== ===== =============================================== ===========

Child stream (slave)
--------------------

==================== === ===== ===== ====================================== ===========
name                 dir width clock meaning                                reset value
==================== === ===== ===== ====================================== ===========
``s_child_tdata``    in  192   clk   child beat
``s_child_tvalid``   in  1     clk   beat valid
``s_child_tlast``    in  1     clk   last child of the tile
``s_child_tready``   out 1     clk   the block accepts a beat               0
==================== === ===== ===== ====================================== ===========

Feature stream (master)
-----------------------

==================== === ===== ===== ====================================== ===========
name                 dir width clock meaning                                reset value
==================== === ===== ===== ====================================== ===========
``m_feat_tdata``     out 256   clk   parent feature row                     not reset
``m_feat_tvalid``    out 1     clk   beat valid                             0
``m_feat_tlast``     out 1     clk   last parent of the tile                not reset
``m_feat_tready``    in  1     clk   the sink accepts a beat
==================== === ===== ===== ====================================== ===========

Coordinate and map stream (master)
----------------------------------

==================== === ===== ===== ====================================== ===========
name                 dir width clock meaning                                reset value
==================== === ===== ===== ====================================== ===========
``m_map_tdata``      out 64    clk   coordinate or map beat                 not reset
``m_map_tuser``      out 2     clk   1 coordinate beat, 2 map beat          not reset
``m_map_tvalid``     out 1     clk   beat valid                             0
``m_map_tlast``      out 1     clk   last map beat of the tile              not reset
``m_map_tready``     in  1     clk   the sink accepts a beat
==================== === ===== ===== ====================================== ===========

APB (slave)
-----------

==================== === ===== ===== ====================================== ===========
name                 dir width clock meaning                                reset value
==================== === ===== ===== ====================================== ===========
``paddr``            in  12    pclk  byte address, decoded on [11:2]
``psel``             in  1     pclk  select
``penable``          in  1     pclk  access phase
``pwrite``           in  1     pclk  1 write, 0 read
``pwdata``           in  32    pclk  write data
``prdata``           out 32    pclk  read data                              not reset
``pready``           out 1     pclk  transfer completes                     0
``pslverr``          out 1     pclk  unmapped address                       0
==================== === ===== ===== ====================================== ===========

Scan
----

==================== === ===== ======== ================================== ===========
name                 dir width clock    meaning                            reset value
==================== === ===== ======== ================================== ===========
``scan_en``          in  1     both     shift enable, 0 in ``func``
``scan_in``          in  64    clk,     chain inputs: [12k+11:12k] bank k,
                               pclk     [62:48] top ``clk`` chains, [63]
                                        top ``pclk`` chain
``scan_out``         out 64    clk,     chain outputs in the same order,   0 in RTL
                               pclk     stitched in layout
==================== === ===== ======== ================================== ===========

Ports of vds_bank
=================

Every input goes straight to a flop and every output comes from a flop.

=================== === ===== ===== ========================================================== ===========
name                dir width clock meaning                                                    reset value
=================== === ===== ===== ========================================================== ===========
``clk``             in  1           core clock
``rst_n``           in  1     clk   synchronous reset, active low, registered before use
``scan_en``         in  1     clk   shift enable
``scan_in``         in  12    clk   chain inputs
``scan_out``        out 12    clk   chain outputs, stitched in layout                          0 in RTL
``req_valid``       in  1     clk   request valid
``req_key``         in  33    clk   parent key
``req_row``         in  9     clk   home row
``req_feat``        in  128   clk   sixteen INT8 features, feature k at [8k+7:8k]
``req_tag``         in  6     clk   ROB tag, returned with the result
``req_credit``      out 1     clk   one-cycle pulse when an entry leaves the input FIFO        0
``rsp_valid``       out 1     clk   result valid, one per request, in request order            0
``rsp_tag``         out 6     clk   tag of the request                                         not reset
``rsp_slot``        out 9     clk   parent slot (MAPPED), 0 for a dropped child                not reset
``rsp_new``         out 1     clk   1 when this child inserted its parent, 0 when dropped      not reset
``rsp_status``      out 2     clk   0 MAPPED, 1 FULL, 2 PROBE                                  not reset
``rsp_idle``        out 1     clk   FIFO, pipelines and insert buffer empty, no drain or clear 0
``cfg_op``          in  1     clk   0 MAX, 1 SUM
``cfg_probe_limit`` in  4     clk   probe limit, 0 to 15
``drn_start``       in  1     clk   one-cycle pulse: drain slots 0 to n-1, then clear
``drn_credit``      in  1     clk   one-cycle pulse: the top freed one drain buffer entry
``drn_valid``       out 1     clk   drain row valid                                            0
``drn_data``        out 256   clk   parent row, lane k at [16k+15:16k]                         not reset
``drn_last``        out 1     clk   row of slot n-1                                            not reset
=================== === ===== ===== ========================================================== ===========

Registers
=========

The registers are 32 bits wide in the ``pclk`` domain. Addresses are byte
addresses decoded on ``paddr[11:2]``, so ``paddr[1:0]`` is ignored. Bits not
listed read 0 and ignore writes.

======= ============= ======= ====== ========== =============================================
address register      bits    access reset      meaning
======= ============= ======= ====== ========== =============================================
0x000   CONFIG        [0]     RW     0          REDUCE_OP: 0 MAX, 1 SUM
                      [11:8]  RW     4          PROBE_LIMIT: extra rows a lookup may probe
0x004   STATUS        [0]     RO     0          CFG_BUSY: a configuration transfer to the
                                                core is in flight
                      [1]     RO     0          CORE_READY: the core holds a configuration
0x008   ERROR         [0]     W1C    0          a FULL drop was seen
                      [1]     W1C    0          a PROBE drop was seen
                      [2]     W1C    0          a map overflow was seen
0x00C   TILES         [15:0]  RO     0          tiles completed, wraps at 65,536
0x010   LAST_CHILDREN [13:0]  RO     0          children accepted in the last completed
                                                tile, overflow included
0x014   LAST_PARENTS  [11:0]  RO     0          parents of the last completed tile
0x018   LAST_DROPPED  [13:0]  RO     0          FULL and PROBE drops of the last completed
                                                tile
0x01C   LAST_OVERFLOW [13:0]  RO     0          children past 12,288 in the last completed
                                                tile
0x020   ID            [31:8]  RO     0x564453   identification ("VDS")
                      [7:0]   RO     0x01       revision, set by metal ties
======= ============= ======= ====== ========== =============================================

Register rules:

- **[A1]** PREADY is 1 in the access phase of every transfer except a CONFIG
  write that waits under C2 of the specification and a transfer held across
  an APB reset (specification, R7). Reads do not wait otherwise.
- **[A2]** An address above 0x023 completes with PSLVERR = 1 and PRDATA = 0,
  and a write to it has no effect. PSLVERR is 0 for every mapped address.
- **[A3]** A write to a read-only register has no effect and completes with
  PSLVERR = 0.
- **[A4]** CONFIG reads back the last value written, or the defaults after an
  APB reset, whether or not the core has taken it yet.
- **[A5]** ERROR bits are set from the snapshot of each completed tile and
  stay set until written with 1. When a snapshot sets a bit in the same cycle
  as a write clears it, the bit ends set.
- **[A6]** LAST_CHILDREN and LAST_OVERFLOW saturate at 16,383. A tile may
  hold any number of children, and every child past 12,287 is an overflow
  child, however many there are.
- **[A7]** A read of several of TILES, the LAST registers and ERROR can
  straddle a snapshot update (specification, C3). Software that needs a
  consistent set reads TILES before and after.
- ID reads 0x56445301. Its revision byte comes from tie cells, one a bit, so a
  metal-only revision of the chip changes it (specification, Spare cells and
  metal revisions). Software tells the revisions apart by this byte.
- STATUS.CFG_BUSY is 1 for 5 to 6 ``pclk`` cycles after the edge that
  completes each CONFIG write, after an APB reset while the defaults are
  sent, and after a core reset while CONFIG is sent again. How it follows a
  core reset, and when a CONFIG write waits, is stated with C2 in the
  specification, Configuration and status.
  STATUS.CORE_READY is 0 from a core reset until the core has received a
  configuration.

Stream beats
============

Child beat
----------

=============== ============================
bits            field
=============== ============================
[11:0]          x
[15:12]         ignored
[27:16]         y
[31:28]         ignored
[43:32]         z
[63:44]         ignored
[64+8k+7:64+8k] feature k, INT8, k = 0 to 15
=============== ============================

Feature beat
------------

One beat per parent in dense index order. Bits [16k+15:16k] hold lane k of
the parent's row as INT16, for k = 0 to 15. TLAST is set on the last parent
of the tile.

Coordinate beat (TUSER = 1)
---------------------------

One beat per parent in dense index order, before any map beat. TLAST is 0.

======== ===================
bits     field
======== ===================
[10:0]   px
[15:11]  0
[26:16]  py
[31:27]  0
[42:32]  pz
[63:43]  0
======== ===================

Map beat (TUSER = 2)
--------------------

Map beat j carries the entries of children 4j to 4j+3. Bits [16e+15:16e]
hold the entry of child 4j+e. TLAST is set on the last map beat only.

======== ===============================================================
bits     field of one entry
======== ===============================================================
[10:0]   dense index of the parent, or 11'h7FF for a FULL or PROBE child
[13:11]  0
[15:14]  status: 0 MAPPED, 1 FULL, 2 PROBE
======== ===============================================================

Entries past the last mapped child in the last beat are 16'hFFFF. TUSER is
never 0 or 3.

Handshake rules
===============

Streams
-------

The three streams follow AXI4-Stream:

- A beat is transferred at a rising edge of ``clk`` at which TVALID and TREADY
  are both 1.
- Once TVALID is 1, TDATA, TUSER and TLAST hold until the transfer. The block
  expects the same of the child source, and its own TVALID never waits for
  TREADY.
- ``s_child_tready`` is a flop and may be 1 while ``s_child_tvalid`` is 0.
  After the TLAST transfer it may stay 1 for one more cycle, in which one more
  child can be accepted (see the specification, Tile boundary).
- A reset is the only case in which a valid output falls before its transfer.

Bank link
---------

- The top sends ``req_valid`` to a bank only while it holds a credit for it.
  It starts with 8 credits, spends one per request and gets one back per
  ``req_credit`` pulse, so at most 8 requests are in the bank's input register
  and FIFO. A request and a returning pulse of one bank in the same cycle
  both count. ``req_credit`` pulses one edge after the input register when
  the FIFO is empty.
- The bank returns exactly one ``rsp_valid`` cycle per request, in request
  order, a dropped child included. ``rsp_slot`` and ``rsp_new`` are
  meaningful only with status MAPPED. With a first-row hit or insert and an
  empty FIFO, ``rsp_valid`` comes three edges after the input register.
- ``cfg_op`` and ``cfg_probe_limit`` change only while the top's tile state is
  free, and reach the bank no later than the tile's first request.
- ``drn_start`` is sent once per tile to every bank, after every bank has
  reported idle with the tile closed. The banks are started one after
  another in bank order: bank k+1 only when bank k has no parents, or when
  its ``drn_last`` row has entered the top's row buffer and the buffer is
  empty. The bank then reads its n rows and presents them with
  ``drn_valid``, one per cycle at most, while it holds a drain credit. It
  starts with 8 drain credits after reset and gains one per ``drn_credit``
  pulse. ``drn_last`` marks the row of slot n-1, and a bank with n = 0 sends
  nothing.
- ``rsp_idle`` is 0 from reset until the bucket clear is done, and from a
  request or ``drn_start`` until the bank is empty again and both the drain
  and the clear are done. It falls one edge after the input register takes
  ``req_valid`` or ``drn_start``, so it still reads 1 in the cycle after that
  edge, and the top must not take that cycle as idle.
- While the bank is in reset, ``req_credit``, ``rsp_valid``, ``rsp_idle`` and
  ``drn_valid`` are 0. The top relies on this after a core reset.

A request or a drain start can reach a bank that still has work. The two
cases are treated differently:

- A request while the bank drains or clears is allowed, including a request
  in the same cycle as ``drn_start``. The bank holds it in the input register
  and FIFO and starts no lookup until the 256-cycle bucket clear and the last
  drain row are done. The request then belongs to the next tile, since
  ``drn_start`` has cleared the slot counter. Its ``req_credit`` pulse comes
  when it leaves the FIFO, and ``rsp_idle`` stays 0 until its result is out.
  The top itself never does this, because the next tile opens only after tile
  end.
- ``drn_start`` is not allowed while a request is in the bank, that is from
  the edge at which the input register takes it until ``rsp_idle`` reads 1 in
  a cycle after its ``rsp_valid``. A second ``drn_start`` before the clear of
  the first is done is not allowed either. The outcome is undefined, because
  ``drn_start`` clears the slot counter under the lookups in flight, a drain
  read takes the feature macro from a reduce write in the same cycle (the
  write is lost), and a second start cuts the drain short. The top asserts at
  each bank's pins that ``drn_start`` comes only while ``rsp_idle`` is 1, so
  every simulation of the top checks the rule. The assertion does not see a
  request that the input register took in the cycle before, while
  ``rsp_idle`` still reads 1.

APB
---

The APB port follows AMBA APB with PREADY and PSLVERR. PREADY, PRDATA and
PSLVERR are flops loaded in the setup phase and again in every access cycle
that waits, and PREADY is gated by the synchronised APB reset. A write returns
PRDATA = 0.

Where requests meet
===================

For each place where two requests can meet on one address or resource, the
table gives the outcome or says that the order is free. "In child order"
means that the result equals processing every child of the bank one after
another in child order, as the reference model does.

Bucket rows
-----------

Two lookups of one bank meet on one bucket row when the younger one reads the
row before the older one's row image has reached the macro.

================================= ====================================================
case                              outcome
================================= ====================================================
same key, parent new              the older inserts (slot s, new = 1), the younger
                                  hits with slot s and new = 0
different keys, row has two free  the older takes bucket 0 and slot s, the younger
buckets                           bucket 1 and slot s+1
different keys, row has one free  the older takes it, the younger probes the next row
bucket                            and takes slot s+1 if it inserts
older lookup probes               the two lookups behind it are squashed and issued
                                  again behind it in child order, ahead of any later
                                  request. Every result is in child order
older lookup dropped FULL         nothing was written. A younger lookup of another key
                                  compares against the current row image and, if it
                                  needs an insert, is also dropped FULL
older lookup dropped PROBE        nothing was written. A younger lookup of another key
                                  compares against the current row image
same key as the lookup directly   takes that lookup's result with new = 0 and no
ahead, which resolved             re-read: its slot and MAPPED after a hit or insert,
                                  FULL or PROBE with no slot after a drop
================================= ====================================================

Slots are allocated in child order in all cases, and slot numbers do not
depend on arrival timing. Lookups of different banks do not meet. Inside the
bank the insert buffer holds one entry per row, and a newer image of a row
replaces the buffered one.

Feature pairs
-------------

================================= ====================================================
case                              outcome
================================= ====================================================
read of one parent meets a write  the write goes first, the read is held one cycle
of another on one pair            and then reads the written row. A child of the
                                  parent being written is forwarded and never reads
older child of the parent in C    the younger takes the row from the W register
older child of the parent in W    the younger takes the copy of the W register
new parent                        written from the child without a read
drain read                        only after the bank is idle, and meets no reduce
                                  access
================================= ====================================================

Every child reduces into the row as left by all older children of its
parent. The bucket clear writes the bucket macros while the drain reads the
feature macros, and the two do not meet.

Map and coordinate macros
-------------------------

- The map macros take one write per retired child, the whole 39-bit word
  holding that child's entry and the earlier entries of the same word. They
  are read only in the drain state, when no child retires, and a read does
  not meet a write.
- The latency from a child's handshake to its map write, taken at the
  macro's write port, and the children that its limit applies to are stated
  with P1 in the Manisa-VDS specification, Pipeline and latency. How the
  testbench measures it is given there under Map latency.
- The coordinate macro is written when a child that created its parent
  retires, at address {bank, slot}, and read only in the drain state.
- The next tile writes neither macro before the current tile has ended
  (specification, Tile boundary), and no beat still owed is overwritten.

Configuration during a tile
---------------------------

================================= ====================================================
case                              outcome
================================= ====================================================
CONFIG write while a tile is open the tile keeps its configuration. The new value
                                  applies at the next tile opening once CFG_BUSY has
                                  cleared (C1)
CONFIG write still in flight when it applies to that tile or to the next one. The
a tile's first child is offered   order is free (C1)
second CONFIG write while         waits with PREADY low until CFG_BUSY is 0, then
CFG_BUSY is 1                     completes and starts a new transfer (C2)
CONFIG read during a transfer     returns the value written last
================================= ====================================================

Status snapshots
----------------

================================= ====================================================
case                              outcome
================================= ====================================================
tile end                          TILES counts one, the LAST registers take the tile's
                                  counts and ERROR ORs in its flags, in one ``pclk``
                                  cycle
read in the update cycle          returns the value held at the end of its setup
                                  phase, old or new. The order is free
W1C in the update cycle           a bit that the snapshot sets ends set
next tile end before the previous the tile end waits for the handshake (C4), and
snapshot completes                this does not happen
================================= ====================================================

Resets during a transfer
------------------------

================================= ====================================================
case                              outcome
================================= ====================================================
``rst_n`` during a child transfer beats accepted up to and at the synchronised edge
                                  belong to the aborted tile. ``s_child_tready`` is 0
                                  from then on until the block is ready again
``rst_n`` during an output beat   TVALID falls at the synchronised edge without a
                                  transfer. The sink discards the aborted tile's
                                  beats. The model lists none
``rst_n`` during a configuration  if ``cfg_req`` is still high after the reset the
transfer                          core takes staging again, otherwise the APB side
                                  re-sends CONFIG. CORE_READY is 0 and CFG_BUSY is 1
                                  until then
CONFIG write while the core is    waits with PREADY low under C2 once CFG_BUSY has
held in reset                     risen, until the core is out of reset and the
                                  transfer in flight is acknowledged. One that
                                  completes before CFG_BUSY rises is taken by the
                                  core after the reset (specification,
                                  Configuration and status)
``rst_n`` during a snapshot       the snapshot is delivered at most once, complete,
                                  possibly after the reset, and TILES then counts it.
                                  The aborted tile is not reported (R6)
``presetn`` during an APB         PREADY is 0 until ``apb_rst_n`` is released. A
transfer                          transfer held across the reset then completes after
                                  one wait cycle as a normal transfer. A CONFIG write
                                  completed just before the port was gated is undone
                                  by the reset (R7)
``presetn`` during a              CONFIG reads the defaults at once. The transfer being
configuration transfer            acknowledged completes, then the defaults are sent
``presetn`` during a snapshot     the snapshot is delivered at most once, into the
                                  cleared registers, so TILES may read 1 for a tile
                                  that ended before the reset (R6)
APB access in the first ``pclk``  PREADY stays 0 until ``apb_rst_n`` is released, then
cycle after ``presetn`` rises     the transfer completes normally (R7)
child offered in the first        not accepted until the banks are idle and the core
``clk`` cycle after ``rst_n``     holds a configuration, then accepted as the first
rises                             child of a new tile (R8)
================================= ====================================================

Where a reset leaves an outcome free, the testbench accepts either outcome and
checks all traffic that follows.
