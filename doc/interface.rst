Pungwe-SEQ interface
====================

Pungwe-SEQ takes streaming instructions from the CPU cluster on its west edge, cracks them into micro-ops for the
outer-product array on its east edge, and answers ordering checks for the core's own loads and stores. This document
states what is seen at the ports and in the programmer-visible registers, fully enough to verify the block from. The
implementation is described in the Pungwe-SEQ plan.

Clock and reset
---------------

Every port is synchronous to the rising edge of ``clk`` (1.000 ns in functional mode). An input is presented at edge
*x* when it holds its value in the cycle before edge *x*, which samples it. ``rst_n`` is active low and synchronous to
``clk``. It is the only reset, so the whole block is one reset domain.

``rst_n`` passes a two-flop pipeline before it reaches the logic, so the internal reset is asserted in the cycle
after edge *x* when edge *x* − 1 sampled ``rst_n`` low. Let edge *a* be the first edge that samples ``rst_n`` low and
edge *b* the first edge after it that samples it high. The internal reset is then asserted from edge *a* + 1 until
edge *b* + 1, and the outputs behave as follows.

============================== =================================================================================
output                         behaviour around a reset
============================== =================================================================================
``in_ready``, ``ord_ready``    low from edge *a* + 1 until edge *b* + 2, high in the cycle after edge *b* + 2 unless
                               ``rst_n`` falls again (below)
``uop_valid``                  low from edge *a* + 1 until the first micro-op of a transfer accepted after reset
``ord_rsp_valid``              low from edge *a* + 1 until the reply to a request accepted after reset
``in_cpl_valid``               low from edge *a* + 1 until the report of a completion of a micro-op issued after
                               reset
============================== =================================================================================

``in_ready`` and ``ord_ready`` are high in the cycle after edge *x* only when edges *x* − 2 and *x* − 1 both sampled
``rst_n`` high. This gives the levels of the table, and it also settles a short gap between two low periods of
``rst_n``. When ``rst_n`` is sampled high at edges *b* to *b* + *g* − 1 and low again at edge *b* + *g*, the ready
outputs are high after edges *b* + 2 to *b* + *g* only, which is one cycle for *g* = 2 and none for *g* = 1. A
transfer or request accepted in such a cycle is accepted at edge *a* + 1 of the second low period, so the reset
discards it as described below.

Because ``in_ready`` and ``ord_ready`` are low while the logic behind them is in reset, no port accepts a transfer in
that time. Completions presented from edge *a* + 1 to edge *b* + 1 are dropped, and no completion presented from edge
*a* − 1 to edge *b* + 1 gives a report (`Completion reports`_). ``uop_valid`` falls at edge *a* + 1 even while
``uop_ready`` is low, so a micro-op that has not been taken by then is withdrawn. ``rst_n`` must stay low for at least
four edges.

Reset cancels all work in the block. Instructions accepted at edge *a* + 1 or earlier that have not left the east port
are discarded. Every instruction whose report with ``last`` set has not been given by the cycle after edge *a* is
cancelled: it may have had reports without ``last``, and it gets no more. Every open barrier is cancelled, and a core
request accepted from edge *a* − 1 to edge *b* + 2 gets no reply.
After reset the cluster must open again the barriers that it still needs, present again the requests that it still
needs, and never close a cancelled barrier. Reset sets the configuration registers and the predicate registers to the
values in `Registers`_, empties the queue, the ordering table, the barrier queue and the hazard state, cancels every
report in the pipeline and every instruction's outstanding count, and restarts micro-op tags at 0.

The array is not reset with the block. ``rst_n`` must therefore be held low until the array has completed or discarded
every micro-op that the block issued before the reset, so that no completion of an earlier micro-op arrives after
edge *b*.

Ports
-----

West edge, facing the cluster:

===================== ==== ===== ================================================================================
port                  dir  width meaning
===================== ==== ===== ================================================================================
``in_valid``          in   2     slot valid; slot 1 is valid only with slot 0
``in_ready``          out  1     both slots are accepted at an edge where ``in_ready`` and ``in_valid[0]`` are high
``in_data0``          in   128   slot 0, the older instruction of the transfer
``in_data1``          in   128   slot 1
``ord_ready``         out  1     requests and barrier events count only at an edge where ``ord_ready`` is high
``ord_req_valid``     in   2     core load or store check, two per cycle; request 0 is older than request 1
``ord_req_addr0/1``   in   64    byte address
``ord_req_bytes0/1``  in   7     access size, 1 to 64 bytes
``ord_req_tag0/1``    in   32    sequence tag of the core operation
``ord_req_store``     in   2     1 for a store
``ord_rsp_valid``     out  2     reply to request 0 and request 1 of the transfer accepted two edges earlier
``ord_rsp_stall``     out  2     1: the operation overlaps an older outstanding streaming range and must be
                                 presented again
``ord_bar_open``      in   1     a core barrier opens at ``ord_bar_tag``
``ord_bar_tag``       in   32    the barrier's sequence tag
``ord_bar_close``     in   1     the oldest open barrier is released
``in_cpl_valid``      out  2     one report for each completion that the block accepts, on the lane on which it
                                 arrived; the cluster cannot refuse a report
``in_cpl_data0/1``    out  122   report (`Completion reports`_)
===================== ==== ===== ================================================================================

East edge, abutting the array:

=============== ==== ===== ======================================================================================
port            dir  width meaning
=============== ==== ===== ======================================================================================
``uop_valid``   out  2     lane valid; lane 1 is valid only with lane 0 and holds the younger micro-op
``uop_ready``   in   1     both lanes are taken at an edge where ``uop_ready`` and ``uop_valid[0]`` are high
``uop_data0``   out  180   micro-op in lane 0
``uop_data1``   out  180   micro-op in lane 1
``cpl_valid``   in   2     completion valid, one per lane; completions cannot be refused
``cpl_data0/1`` in   96    completion, ``[6:0]`` the micro-op's tag; ``[95:7]`` carry the array's status for the
                           cluster, which the block forwards in the report
=============== ==== ===== ======================================================================================

South edge: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. ``scan_en`` is held low in
functional operation. In the RTL ``scan_out`` is tied low, and the scan chains are stitched in the layout.

While ``uop_valid[0]`` is high and ``uop_ready`` is low, ``uop_valid`` and both ``uop_data`` words hold their values,
except at a reset (`Clock and reset`_).
``in_ready`` and ``ord_ready`` come from registers with no combinational path from any input, and so do
``in_cpl_valid`` and both ``in_cpl_data`` words.

Ingress link
------------

A transfer carries one or two instructions. The fields of each slot are:

======== ==========================
bits     field
======== ==========================
127:96   sequence tag
95:32    scalar operand
31:0     instruction
======== ==========================

Sequence tags are compared modulo 2\ :sup:`32`: tag *x* is older than tag *y* when *y* − *x*, taken as a signed 32-bit
number, is positive. The cluster gives every streaming instruction and every core operation a tag in program order,
with fewer than 2\ :sup:`31` tags outstanding. Tags are distinct, so no streaming instruction shares a tag with another
or with a core operation.

The queue holds 128 instructions, and the ordering table holds 8 outstanding streaming memory instructions (the RTL
parameter ``ORDER_DEPTH``). ``in_ready`` is high only when the queue and the ordering table each have room for two more
instructions after the allocations already under way, so it falls with 7 or 8 streaming memory instructions outstanding.
An ordering entry counts as free for ``in_ready`` from the cycle after edge *c* + 4, where *c* is the edge that presents
its micro-op's completion. It is also high in an idle block out of reset, so the cluster sees no back-pressure unless
the queue or the table is full.

Instructions
------------

Bits 31:28 of the instruction give its class. A class not listed is dropped at decode, with no micro-op and no effect.

===== =========== =====================================================================
class name        action
===== =========== =====================================================================
1     ``MOPA``    outer product into a 32-bit tile, four micro-ops
2     ``MOVA.W``  vector register to ZA slice (slice write), one micro-op
3     ``MOVA.R``  ZA slice to vector register (slice read), one micro-op
4     ``LD1``     memory to ZA slice (slice write), one micro-op, memory read
5     ``ST1``     ZA slice to memory (slice read), one micro-op, memory write
8     ``CFG``     configuration packet, no micro-op
===== =========== =====================================================================

Outer product (class 1):

======= ==============================================================================
bits    field
======= ==============================================================================
27:26   kind: 0 FP32 (``FMOPA``), 1 widening BF16 (``BFMOPA``), 2 signed INT8 (``SMOPA``),
        3 unsigned INT8 (``UMOPA``)
25:24   tile *t*, 0 to 3 (ZA *t* .S)
23:20   row predicate ``Pn``
19:16   column predicate ``Pm``
15:11   ``Zn``
10:6    ``Zm``
5:0     ignored
======= ==============================================================================

Slice instructions (classes 2 to 5):

======= ==============================================================================
bits    field
======= ==============================================================================
27:26   element size: 0 byte, 1 halfword, 2 word, 3 doubleword (*E* = 1, 2, 4 or 8 bytes)
25      orientation: 0 horizontal, 1 vertical
24:22   tile *t*; only the low log2(*E*) bits are used (byte: tile 0; doubleword: 0 to 7)
21:16   slice index *j*; only the low 6 − log2(*E*) bits are used
15:12   governing predicate ``Pg``
11:7    vector register ``Zt`` (``MOVA`` only; carried for every slice instruction)
6:0     ignored
======= ==============================================================================

``LD1`` and ``ST1`` access the 64 bytes from the scalar operand's address.

Configuration packet (class 8):

======= ==============================================================================
bits    field
======= ==============================================================================
27:24   kind: 0 writes predicate register ``P``\ *n* with the scalar operand, *n* = bits 3:0;
        1 writes ``ctl`` with scalar operand bits 10:0;
        2 writes ``issue`` with scalar operand bit 0 (from release 1.4); kinds 3 to 15 have no effect
======= ==============================================================================

Configuration packets pass through the queue in program order and are applied when they reach decode. They therefore
change every later instruction, including slot 1 of the same transfer, and no earlier one, however full the queue.

Registers
---------

================ ====== ======== ===========================================================================
register         width  reset    meaning
================ ====== ======== ===========================================================================
``P0``-``P15``   64     all ones predicate registers, one bit per byte of a vector
``ctl``          11     0        micro-op attributes, copied into every micro-op at decode
``issue``        1      0        field ``single``: one micro-op in each transfer at the east port (from release 1.4)
================ ====== ======== ===========================================================================

``ctl`` holds ``rmode`` (bits 1:0), ``fz`` (2), ``dn`` (3), ``ah`` (4), ``sat`` (5), ``memattr`` (9:6) and
``nontemporal`` (10). The block does not interpret them.

``issue`` has one field, ``single`` (bit 0), for bring-up and as a fallback where the array's handling of pairs is to
be avoided. A packet of kind 2 writes it with bit 0 of its scalar operand and ignores the other bits. Release 1.3 and
earlier have no such register, and there kind 2 has no effect. The rules, stated at the ports:

* A micro-op is bound to leave the east port alone, on lane 0 with ``uop_valid[1]`` low in its transfer, when its
  instruction follows, in program order, a packet that writes ``single`` = 1, and neither a later packet that
  writes ``single`` = 0 was accepted at the west port nor ``rst_n`` was sampled low at an edge before the one that
  takes the micro-op.
* A micro-op of an instruction that follows, in program order, a packet that writes ``single`` = 0 leaves exactly
  as after a reset, in pairs when the east port allows, unless a later packet that writes 1 was accepted before it
  left. The latencies and the rate of `Latency and throughput`_ for ``single`` = 0 hold for such micro-ops.
* A micro-op that neither of these rules binds may leave alone or in a pair. The register acts at the issue decision,
  so micro-ops of instructions older than a packet that writes 1, and still in the block, may split, and micro-ops
  near a packet that writes 0 may pair as soon as it is applied.
* While no packet that writes 1 has been accepted since the last reset, the block behaves as release 1.3 in every
  cycle.

Nothing else changes with the setting: the micro-ops, their order, fields and tags, the completions and reports, the
ordering replies and the back-pressure at the west port.

ZA geometry
-----------

ZA is 64 rows of 64 bytes. Element *i* of a vector of element size *E* is governed by predicate bit *i* · *E*.

* A horizontal slice *j* of tile *t* with element size *E* is ZA row *j* · *E* + *t*, all 64 bytes. Its element *i*
  is bytes *i* · *E* to *i* · *E* + *E* − 1.
* A vertical slice *j* of tile *t* is the bytes *j* · *E* to *j* · *E* + *E* − 1 of rows *i* · *E* + *t*, for *i* = 0
  to 64 / *E* − 1. Its element *i* lies in row *i* · *E* + *t*.
* The 32-bit tile *t* of an outer product holds rows 4 *i* + *t* (tile row *i*, 0 to 15) and the column elements
  *c* = 0 to 15 at bytes 4 *c* to 4 *c* + 3.

The active elements of a slice instruction are those whose bit in ``Pg`` is set.

An outer product reads ``Zn`` and ``Zm`` in source elements of *S* bytes: 4 for FP32, 2 for BF16 and 1 for INT8. Source
element *m* of ``Zn`` is active when bit *m* · *S* of ``Pn`` is set, and of ``Zm`` when that bit of ``Pm`` is, and an
inactive source element counts as zero (Arm SME, FMOPA, BFMOPA, SMOPA and UMOPA, 32-bit tile variants). Tile row *i*
takes bytes 4 *i* to 4 *i* + 3 of ``Zn`` and column *c* bytes 4 *c* to 4 *c* + 3 of ``Zm``, so tile element (*i*, *c*)
adds product *p*, for *p* = 0 to 4 / *S* − 1, only when both of its source elements are active. A tile row or column
is active when any of its source elements is:

======== ================================================== =========================================
kind     product *p* of element (*i*, *c*) added when       tile row *i* active (column *c* alike)
======== ================================================== =========================================
FP32     ``Pn[4i]`` and ``Pm[4c]``                          ``Pn[4i]``
BF16     ``Pn[4i+2p]`` and ``Pm[4c+2p]``, *p* = 0, 1        ``Pn[4i]`` or ``Pn[4i+2]``
INT8     ``Pn[4i+p]`` and ``Pm[4c+p]``, *p* = 0 to 3        any of ``Pn[4i]`` to ``Pn[4i+3]``
======== ================================================== =========================================

Micro-ops
---------

An outer product becomes four micro-ops, one for each group *k* of tile rows 4 *k* to 4 *k* + 3, issued in order of
*k* and in pairs when the east port allows. A slice instruction becomes one micro-op. Micro-ops leave the east port in
program order: lane 0 before lane 1, and each cycle's micro-ops before the next cycle's.

========= ===========================================================================================
bits      field of ``uop_data``
========= ===========================================================================================
6:0       tag
9:7       class, as in the instruction
11:10     outer-product kind; 0 for slice micro-ops
13:12     element size; 2 for outer products
16:14     tile (masked as in the instruction)
17        vertical; 0 for outer products
23:18     slice index (masked); 0 for outer products
28:24     ``Zn`` for outer products, ``Zt`` for slice micro-ops
33:29     ``Zm`` for outer products; 0 for slice micro-ops
37:34     active tile rows 4 *k* to 4 *k* + 3 (bit 34 is row 4 *k*); 0 for slice micro-ops
38        last micro-op of its instruction
49:39     ``ctl`` at decode
113:50    mask (below)
177:114   scalar operand of the instruction for slice micro-ops; row mask (below) for outer products
179:178   row group *k* of an outer product; 0 for slice micro-ops
========= ===========================================================================================

An outer product's column mask (bits 113:50) and row mask (bits 177:114) are ``Pm`` and ``Pn`` expanded by the source
size *S* (`ZA geometry`_): bit *b* is ``Pm[b − b mod S]``, and ``Pn[b − b mod S]`` in the row mask, so it is set when
source byte *b* lies in an active source element. All four micro-ops of an outer product carry the whole row mask, of
which row group *k* uses bits 16 *k* to 16 *k* + 15. The mask of a slice micro-op is, for a horizontal slice, the active
elements expanded to bytes of the row, and for a vertical slice the rows that hold active elements (bit *r* for ZA row
*r*). For ``LD1`` it gives the elements that take memory data, and the array writes zero to the other elements of the
slice.

Tags are allocated in issue order, consecutively modulo 128, starting at 0 after reset. At most 64 micro-ops are in
flight: a tag is not allocated while the tag 64 below it (modulo 128) has not completed.

Completions
-----------

The array returns exactly one completion for every micro-op taken at the east port, at least one cycle after it was
taken, in any order. A completion names the micro-op by its tag. A tag is in flight from the edge that takes its
micro-op at the east port until the edge that presents its completion. A completion whose tag is not in flight is
dropped: lane 0 may present a tag that is not in flight, and lane 1 never does. The array never presents the tag of a
micro-op that has not been taken, and the two lanes never carry the same tag at one edge.

Completion reports
------------------

The block forwards the array's status to the cluster. Every completion that the block accepts, that is one presented
at an edge *c* on lane *l* whose tag is in flight, outside the window of a reset, gives exactly one report on lane *l*
of ``in_cpl_valid``, in the cycle after edge *c* + 2. This latency holds in every cycle, whatever the traffic. A
dropped completion gives no report. The cluster must take two reports in every cycle,
since the block takes two completions in every cycle.

======== ===========================================================================================
bits     field of ``in_cpl_data``
======== ===========================================================================================
88:0     status, ``cpl_data[95:7]`` of the completion unchanged
120:89   sequence tag of the micro-op's instruction (``in_data`` bits 127:96 of its slot)
121      ``last``: the report of the instruction's last outstanding micro-op
======== ===========================================================================================

An instruction is outstanding from decode until each of its micro-ops has completed. An outer product has four
outstanding micro-ops at decode and a slice instruction one. Each accepted completion takes one from its instruction's
count, and the report that brings the count to zero has ``last`` set. When both lanes bring the same instruction's
count to zero at one edge, ``last`` is set on lane 1 only. Every accepted instruction of classes 1 to 5 therefore gets
exactly one report with ``last`` set, after all its micro-ops have completed, however its micro-ops were issued and in
whatever order they completed. Configuration packets and unlisted classes have no micro-op and get no report, so the
cluster must expect none for them. Note that ``uop_data`` bit 38 marks the last micro-op of an instruction in issue
order, while ``last`` marks the last to complete, which can be another of its micro-ops.

A lane's ``in_cpl_data`` word changes only at an edge that puts a report on that lane, and holds its value otherwise,
also through a reset. It is unknown after power-up until the first report on its lane. ``in_cpl_valid`` is low while
the internal reset is asserted, and no completion presented from edge *a* − 1 to edge *b* + 1 gives a report.

Hazards
-------

Each micro-op has a ZA footprint and an access kind:

============= =================================================================== ==========
micro-op      footprint                                                           access
============= =================================================================== ==========
outer product all bytes of the four ZA rows of its row group                      read and write
``MOVA.W``    the active elements of its slice                                    write
``LD1``       every element of its slice, active or not                           write
``MOVA.R``    the active elements of its slice                                    read
``ST1``       the active elements of its slice                                    read
============= =================================================================== ==========

Two micro-ops conflict when their footprints share a byte and at least one of them writes, except that two outer
products never conflict, because the array executes outer products in issue order and accumulates in place. A micro-op
is taken at the east port only at an edge after the one that presents the completion of every older micro-op that
conflicts with it. The block may hold a micro-op longer than this rule needs (it decides some cases per tile), but never
for ever: in a block with no other traffic and ``uop_ready`` high, a waiting micro-op is on the east port within 48
edges of the completion that frees it.

Memory order
------------

A streaming memory micro-op (``LD1``, ``ST1``) covers the 64-byte granules that its 64 bytes touch, one or two. Two
streaming memory micro-ops overlap when they share a granule. A memory micro-op is taken at the east port only at an
edge after the one that presents the completion of every older overlapping memory micro-op, where at least one of the
two is ``ST1``. The block does not order two ``LD1`` that share a granule, so the array performs them so that the
younger never returns older data than the older; it may perform other memory micro-ops in any order.

A core barrier holds back every streaming memory micro-op whose sequence tag is younger than the barrier's: such a
micro-op is never taken at the east port at an edge before the one that accepts the barrier's ``ord_bar_close``. Other
micro-ops pass open barriers.

Ordering checks
---------------

A core request accepted at edge *x* is answered after edge *x* + 2, on the same index of ``ord_rsp_valid`` and
``ord_rsp_stall``. It is answered with a stall when its bytes share a granule with an outstanding streaming memory
instruction whose sequence tag is older than the request's, and at least one of the two stores. Younger streaming
instructions never stall it. A streaming memory instruction accepted at edge *e* is outstanding for requests accepted
at edges *e* + 1 and later, until its micro-op's completion has been presented at some edge *c*. Requests accepted at
edge *c* + 3 or later no longer see it, and requests accepted at edges *c* to *c* + 2 may see it or not.

A stalled request is presented again by the cluster. ``ord_ready`` is high except around a reset, where it follows
`Clock and reset`_.

Where requests meet
-------------------

===================================================== ==============================================================
case                                                  outcome
===================================================== ==============================================================
both slots of one transfer on one ZA slice            slot 1 is younger and obeys `Hazards`_ against slot 0
completion and issue on one scoreboard word           the waiting micro-op is taken only at an edge after the
                                                      one that presents the completion; the block keeps the
                                                      word exact by forwarding
core request and allocation of one ordering entry     the request sees the entry only if the streaming instruction
                                                      was accepted at an earlier edge
core request and freeing of one ordering entry        the request may see the entry or not within the window of
                                                      `Ordering checks`_
barrier open and streaming instruction in one cycle   the barrier holds that instruction if its tag is older
barrier close and waiting micro-op in one cycle       the micro-op is released; its order against other micro-ops
                                                      is unchanged
barrier open and close at one edge                    the close releases the oldest barrier open before that edge,
                                                      or the new one when none is, so the pair is allowed with four
                                                      barriers open or with none
configuration packet against queued instructions      applies to later instructions only (`Instructions`_)
allocation of a memory instruction and completion of  the completion wins: the new instruction does not wait for
an older overlapping one in the same cycle            the entry that is freed
two completions of one cycle                          both are taken; their order is free, except that ``last``
                                                      goes to lane 1 when both finish one instruction
both lanes complete an instruction's last two         both are reported at the same edge, with ``last`` on lane 1
micro-ops at one edge                                 only
an outer product issued in parts, with completions    ``last`` only on the report of its fourth completion, in any
of older micro-ops in between                         order of its micro-ops and of the older ones
completion for a tag not in flight                    dropped, with no effect and no report
completion of tag *T* − 64 in the cycle that          the report carries the sequence tag of the instruction of
allocates tag *T*                                     *T* − 64
reset in mid-traffic                                  `Clock and reset`_
first cycle after reset                               ``in_ready`` and ``ord_ready`` rise after edge *b* + 2, and a
                                                      transfer accepted then is handled as in an idle block,
                                                      unless ``rst_n`` falls again
===================================================== ==============================================================

Latency and throughput
----------------------

Latency is counted in edges from the edge that accepts a transfer or request (edge 0) to the edge after which the
answer is on the port, in an uncontended block: queue empty, no micro-op waiting, no hazard, ``uop_ready`` high.

=================================================== ======= =====
path                                                latency bound
=================================================== ======= =====
slot 0 to its first micro-op at the east port       6       9
slot 1, behind a single-micro-op instruction        7       9
slot 1, behind an outer product                     8       9
slot 1, behind a configuration packet               7       9
slot 1, behind an unlisted class                    7       9
core request to reply                               2       4
completion to its report                            2       exact
=================================================== ======= =====

The bounds hold with ``single`` = 0. With ``single`` = 1 an outer product takes four transfers at the east port, and
the paths behind one move later (release 1.4):

=================================================== ======= =====
path, ``single`` = 1                                latency bound
=================================================== ======= =====
slot 0 to its first micro-op at the east port       6       10
slot 1, behind a single-micro-op instruction        7       10
slot 1, behind an outer product                     10      10
slot 1, behind a configuration packet               7       10
slot 1, behind an unlisted class                    7       10
=================================================== ======= =====

With ``uop_ready`` high and no hazards the block sustains one outer product (four micro-ops) every two cycles, and
with ``single`` = 1 one micro-op a cycle: one outer product every four cycles.

Rules the cluster and the array keep
------------------------------------

The block relies on these rules, and the testbench asserts them:

* Slot 1 of ``in_valid`` is high only with slot 0.
* A core operation is presented on the ``ord_`` port no earlier than the cycle after every older streaming memory
  instruction was accepted on the ``in_`` link.
* A barrier is opened no later than the cycle in which the first younger streaming instruction is accepted. At most four
  barriers are open at once, and ``ord_bar_close`` is never presented with no barrier open.
* The array completes every micro-op once, presents a tag that is not in flight on lane 0 only, and ``rst_n`` stays low
  until it has completed or discarded every micro-op issued before the reset.
* No streaming memory instruction or core request has a byte above address 2\ :sup:`64` − 1.
* ``rst_n`` stays low for at least four edges, and the two lanes of ``cpl_valid`` never carry the same tag at one edge.
