Verification
============

Pungwe-SEQ is verified at its ports by one self-checking testbench, ``pungwe_seq_tb``, written from the interface
specification alone. The block stands once, as ``dut``, with its default parameters. The bench never looks inside it.
Every number and rule that the bench checks comes from the interface specification. The few places where the bench
reads an open point one way are listed under `Interpretations`_.

Testbench structure
-------------------

=========================== =============================== ===============================================================
part                        file                            function
=========================== =============================== ===============================================================
reference model             ``model/pungwe_seq_model.sv``   decode and cracking, predicate and ``ctl`` registers, ZA
                                                            footprints, memory granules, hazard, memory-order and barrier
                                                            rules, ordering answers, each instruction's outstanding
                                                            count and the expected completion reports, reset of the
                                                            block's state
bench top                   ``tb/pungwe_seq_tb.sv``         clock and reset, cluster model, array model, checkers and the
                                                            test sequences of every run
=========================== =============================== ===============================================================

The reference model is a set of SystemVerilog classes. It decodes each instruction when the bench sees it accepted on
the west port, in program order, so a configuration packet changes every later instruction and no earlier one. It keeps
the expected micro-ops, the micro-ops in flight, the outstanding streaming memory instructions and the open barriers.
When a micro-op is taken at the east port it compares every field except the tag and runs the hazard, memory-order,
barrier and tag checks against the micro-ops still in flight.

Each instruction of classes 1 to 5 gets a record at decode with its sequence tag and an outstanding count of 4 or 1.
Every completion that the model accepts takes one from the count of its micro-op's instruction and adds an expected
report for its lane, due three edges later, holding the completion's status bits, the instruction's sequence tag and
``last`` when the count reaches zero. The two lanes of one edge are counted lane 0 first, so a pair that finishes one
instruction expects ``last`` on lane 1 only. Reports seen on the west port are matched to the expected ones by their
89 status bits, which are random, so a report on the wrong lane or at the wrong edge is still named as such. A report
seen early or up to three edges late is named as one at a wrong edge, and one not seen by then as missing. A reset
acting at edge *a* + 1 drops every expected report of a completion presented at edge *a* − 1 or later, and the records
of the instructions that it discards. The reports of every run cross the wrap of the micro-op tags at 128 and that of the
sequence tags at 2\ :sup:`32`. Each run prints how many reports fall on either side of the latter, and the latency run
fails if either count is zero.

The cluster model drives the ``in_`` and ``ord_`` ports. It keeps a program in sequence-tag order made of transfers,
core requests and barriers, and it keeps every rule of the interface specification that the block relies on. It holds
a transfer on the port until it is accepted, presents a core request only in the cycle after every older streaming
memory instruction has been accepted, opens a barrier no later than the cycle that accepts the first younger
instruction (in the same cycle when a test asks for it), keeps at most four barriers open and presents a stalled request
again. After a reset it opens again the barriers that it still holds, presents again the requests that got no reply, and
closes only barriers that are open at the block. Sequence tags start close to 2\ :sup:`32` so that every run wraps them.

The array model drives ``uop_ready`` and the completions. ``uop_ready`` is held high, driven at random with a given
probability, or driven in alternating runs (low for 1 to 200 cycles, high for 1 to 60). Each micro-op taken gets a
completion after a delay chosen per run (at least one cycle), per instruction or held until a test releases it. Up to
two completions are returned per cycle in random order, except that one that is 16 edges overdue goes first, and a test
can bind a completion to a lane. Bits 95:7 of both ``cpl_data`` words are random in every cycle, valid or not. While the
block is in reset, the completions of earlier micro-ops keep coming 5 to 60 cycles late or are discarded, and ``rst_n``
rises once at most two are left, which are presented at edge *b*. Some runs also present on lane 0 completions for
tags that are not in flight, 20 below the oldest tag in flight, where the block cannot have allocated them, and only
tags that a micro-op taken since the last reset carried.

Timing convention
-----------------

The clock period is taken from ``+period_ns``, which falls back to 1.176 ns; since release 1.5 every run is given
``+period_ns=1.000`` (design review DR-23). The bench drives every input at the falling edge of ``clk``
and samples every port at the rising edge, so the block sees stable inputs and the bench sees the outputs of the
previous cycle. Edges are numbered from the first rising edge. A transfer is accepted at an edge that samples
``in_ready`` and ``in_valid[0]`` high. A latency is the number of the edge after which the answer is on the port,
counted from the accepting edge, so a micro-op first seen on the port at the edge *f* of a transfer accepted at the
edge *e* has latency *f* − 1 − *e*. A report of a completion presented at edge *c* is due at the sample of edge *c* + 3,
which is latency 2. Edges *a* and *b* of a reset are found from the sampled ``rst_n``, and the bench keeps the last
five samples, so the ready levels and the internal reset follow from the rule of the interface specification also for
a short gap between two low periods.

Checks
------

Each check runs in every run, on every cycle, unless the table says otherwise.

======================================== ======================================================================
check                                    rule
======================================== ======================================================================
micro-op content                         every field of ``uop_data`` except the tag equals the model's
program order, exactly once              micro-ops are taken in model order, lane 0 before lane 1; none is missing
                                         at the end of a run and none is taken with nothing expected
tags                                     consecutive modulo 128 from 0 after each reset; tag *x* never taken
                                         while tag *x* − 64 has no completion
hazards                                  no micro-op taken at an edge unless every older conflicting micro-op's
                                         completion was presented at an earlier edge
memory order                             the same for overlapping ``LD1`` and ``ST1`` where one of the two stores
barriers                                 no streaming memory micro-op taken while a barrier with an older tag is
                                         open, including at the edge that accepts the close
ordering replies                         one reply per accepted request, on its index, exactly two edges later,
                                         stalled or not as the model answers; either answer is taken inside the
                                         window of edges *c* to *c* + 2 after a completion
east port hold                           ``uop_valid`` and both ``uop_data`` words hold while ``uop_valid[0]`` is
                                         high and ``uop_ready`` is low; lane 1 only with lane 0
liveness                                 with ``uop_ready`` high, the next micro-op leaves within 48 edges of the
                                         last completion, barrier close or take that could have freed it, and
                                         within 9 edges of its acceptance
completion reports                       one report for each accepted completion, on its lane, seen at edge *c* + 3,
                                         with its status bits unchanged, its instruction's sequence tag and
                                         ``last`` as the model expects; no report without an accepted completion
                                         (a dropped completion, a packet, an unlisted class); once idle, every
                                         instruction since the last reset has one report per micro-op and exactly
                                         one ``last``
report hold                              a lane's ``in_cpl_data`` word unchanged at every edge without a report on
                                         that lane, reset included
reset outputs                            ``in_ready`` and ``ord_ready`` low at edge *x* + 1 unless edges *x* − 2 and
                                         *x* − 1 sampled ``rst_n`` high; ``ord_ready`` high and ``in_ready`` high in
                                         the first such cycle otherwise; ``in_cpl_valid`` low at edge *x* + 1 when
                                         edge *x* − 1 sampled ``rst_n`` low; no micro-op, reply or report until one
                                         is due after reset; replies to requests accepted at *a* − 1 or later and
                                         reports of completions presented at *a* − 1 or later absent
back-pressure                            ``in_ready`` low out of reset only with at least 120 instructions in the
                                         block or at least seven streaming memory instructions outstanding
unknown values                           after the first reset no control output (``in_cpl_valid`` included) is
                                         unknown, nor valid data
bench rules                              the rules of the cluster and the array are asserted on the bench's own
                                         stimulus, including ``rst_n`` rising with an earlier completion still due,
                                         ``rst_n`` low for fewer than four edges, one tag on both completion lanes,
                                         a tag that no micro-op taken since the reset carried, a tag not in flight
                                         on lane 1, and a streaming memory instruction or core request with a byte
                                         above address 2\ :sup:`64` − 1; no new instruction on the sequence tag of
                                         one still held
watchdog                                 a run ends with ``BENCH FAIL`` after 20,000 edges, and every wait for an
                                         idle block has its own limit
======================================== ======================================================================

The last line of a run is ``BENCH PASS`` when no check failed and ``BENCH FAIL`` otherwise. A failing check prints the
edge, the port, and what was expected and seen.

Runs
----

The sign-off command runs the bench once for each entry below, each with ``+period_ns=1.000`` from design.json. Each run first resets the
block for eight edges.

========================== ========= =======================================================================================
plusargs                   edges     stimulus and run-specific checks
========================== ========= =======================================================================================
``+test=workload``         2,200     all predicate registers and ``ctl`` set, then back-to-back outer products (two per
                                     transfer, random kinds, tiles, predicates and registers) with completions after 4
                                     to 12 cycles, then a mixed tail of 400 cycles. Counts the outer-product micro-ops
                                     taken in 1,000 edges from an even and from an odd edge; both counts must be 2,000.
``+test=latency``          2,900     one transfer into an idle block for each ordered pair of classes (``MOPA``,
                                     ``MOVA.W``, ``MOVA.R``, ``LD1``, ``ST1``, ``CFG``, unlisted class 6) and each class
                                     alone; pairs of ``MOVA.R`` on different 64-bit tiles with each element size and
                                     orientation in slot 0; then single and paired core requests. Each slot's latency
                                     must equal the stated value (6, 7 behind a single micro-op, a packet or an unlisted
                                     class, 8 behind an outer product), and every report latency 2. Reports must be seen
                                     for sequence tags on both sides of the 2\ :sup:`32` wrap.
``+test=hazards``          9,000     an ``LD1`` with one active element against a ``MOVA.R``, ``ST1`` or ``MOVA.W`` of
                                     another element of its slice, as the older and as the younger op, in every element
                                     size and orientation (48 cases, the first the ``LD1`` of byte element 0 of ZA0H.B[5]
                                     and the ``MOVA.R`` of element 32), the older's completion held 30 cycles; the
                                     younger must be taken, and only at an edge after the one that presents that
                                     completion. Then 150 older and younger pairs over every pair of the five micro-op
                                     classes, each in six geometries (same slice, crossing H and V, different tiles,
                                     complementary predicates or an empty predicate, different element sizes on one row,
                                     random), the older held 20 to 70 cycles; both slots of one transfer on one slice;
                                     the two-load case and the ``ST1`` then ``LD1`` case. Probes after each group.
``+test=memory``           5,500     ``LD1`` and ``ST1`` pairs on the same granule, overlapping, adjacent and crossing
                                     addresses with the older held; ``ST1`` to A then ``LD1`` from A; requests in every
                                     cycle around a completion; a request older than the streaming op; the freed middle
                                     ordering entry; the cases of the ordering protocol models (`Coverage of the design
                                     review`_); random memory traffic on four granules completed out of order.
``+test=barriers``         2,700     a barrier opened with its store; passing micro-ops; an older store; four barriers
                                     with memory ops between them closed one by one; open and close in one cycle; a
                                     close accepted one edge before, with and one edge after a younger ``ST1`` and
                                     ``LD1`` pair, four barriers in turn for each; behind zero to six older loads held
                                     at the array, an overlapping pair held by a barrier, then a pair that overlaps the
                                     last held load; random barriers.
``+test=tables``           1,700     queue full behind a low ``uop_ready``; 64 micro-ops in flight with every completion
                                     held, then tags freed oldest first, so that the next outer product leaves one
                                     micro-op per freed tag, with its first micro-op completed before the second leaves,
                                     its second completed with an older one on the other lane and its last two on both
                                     lanes at one edge; a tag freed out of order; an outer product whose four micro-ops
                                     complete in pairs at two edges, lane 0 taking the older and then the younger micro-op
                                     of each pair; an outer product whose first micro-op completes while the other three
                                     are held, and 61 younger micro-ops taken behind it up to the tag 64 above that first
                                     one; slice micro-ops with every completion held; the ordering table full of held
                                     loads with requests against it; probes once every table is empty again.
``+test=backpressure``     3,400     outer products and random slice and memory ops with ``uop_ready`` low for 1 to 200
                                     cycles at a time.
``+test=config``           2,300     source-element predicates of outer products: ``SMOPA``, ``UMOPA`` and ``BFMOPA`` on
                                     ZA0.S with ``Pn`` = P1 = 1 and ``Pm`` = P2 (2, or 4 for ``BFMOPA``), then with
                                     ``Pm`` = P3 = 1, one scalar operand for both; the two outer products' micro-ops must
                                     differ. In these and in 16 outer products of every kind with random predicates,
                                     every tile element's products and active rows, read from the micro-op's masks, must
                                     be those of the predicates (interface specification, ZA geometry). Then packets in
                                     slot 1 behind instructions, in slot 0 ahead of them, kinds without effect, dropped
                                     classes; 160 transfers mixing outer products, packets of every kind and unlisted
                                     classes, completed in random order after 1 to 16 cycles; packets accepted behind a
                                     full queue.
``+test=reset``            5,300     resets of the block alone in mid-traffic, with outer products at the array and
                                     requests and barrier events in every cycle from two cycles before ``rst_n`` falls
                                     to five after it rises; late and discarded completions of earlier micro-ops; a
                                     second reset soon after the first with its micro-ops still at the array; a
                                     cancelled barrier reopened ahead of a younger store; a reset with 64 micro-ops at
                                     the array and completions on both lanes at every edge from *a* − 3 to *b*, and none
                                     to *b* + 3, where the rules allow none; ``rst_n`` high for one and for two edges
                                     between two low periods, with a transfer and a request presented throughout;
                                     eight rounds in which 16 outer products on 64 consecutive tags get one to three
                                     completions each before a reset cancels them, and outer products after the reset
                                     start on the same tags, so that every first tag 0 to 127 is cut and used again; a
                                     transfer and a request accepted in the first cycle after each reset.
``+test=random +seed=1``   3,400     random program (outer products, slice moves, loads, stores, packets, dropped
``+test=random +seed=2``   3,300     classes, requests, barriers), random ``uop_ready``, completions after 1 to 40
``+test=random +seed=3``   3,400     cycles, completions for tags not in flight; seed 3 adds resets at random points.
                                     The report checks run on all of it.
========================== ========= =======================================================================================

A probe is a single slice move or outer product sent into an idle block after a case. It must reach the east port
within 9 edges. A probe conflicts with what the case touched, so any hazard state left behind by the case (a count, a
pending write or a tile count that was not cleared) makes the probe wait and fails the run.

Each check was seen to fail once: the block's checks against a behavioural stand-in of the block with one fault injected
at a time (a wrong mask bit, outer-product masks in whole 4-byte columns with the scalar operand in place of the row
mask, a skipped tag, a lost or repeated micro-op, an early issue across a hazard, an ``LD1`` ordered by its active
elements alone, a memory-order or a barrier rule broken, a wrong or late reply, ready levels around reset, a changed
port under back-pressure, a slow wait, leftover hazard state, an unknown output), and the bench-rule assertions against
copies of the bench with one rule broken. The stand-in is kept in ``tests/standin/``, and ``make bench-selftest`` builds
the bench against it, runs every run clean and with each of its 47 faults, and runs 13 copies of the bench with one rule
broken each. It requires every fault and every copy to fail at least one run, and it runs in CI. It also runs every run
with the stand-in's legal variant ``fast``, which must pass them all, and the memory run on a copy of the bench with the
held-tag weakness of release 1.5 put back, which the plain stand-in must pass and the variant ``fast`` fail (`Testbench
changes of release 1.7`_). The ordering cases and the back-pressure bound were seen to fail on mutants of the ordering
unit in the sign-off mutant run: a barrier wait set on the edge at which that barrier closes, an entry written without
its barrier wait, neighbouring granules of the two slots of a transfer missed, and an entry that stays valid.

The stand-in's fault ``outermask`` gives an outer product's column mask in whole 4-byte columns, each active when any
of its source elements is, and the scalar operand in place of the row mask. It fails every run, first with ``micro-op
... differs, seen/expected: row mask``, and in the configuration run at the first ``SMOPA`` with ``mask
000000000000000f/0000000000000002``. The fault ``loadactive`` orders an ``LD1`` by its active elements alone. It fails
the workload, hazards, barriers, reset and random 1 and 2 runs, the hazards run at its first ``LD1`` case with
``hazard, tag 1 (class 3, instruction 8) taken while older tag 0 (class 4, taken at 26) has no completion``.

The report checks were seen to fail in the same way, on a stand-in of the report path with one fault at a time, run
with every entry of the table above:

================================================== ===================== ==================================================
fault                                              runs that fail        first message
================================================== ===================== ==================================================
one sequence-tag bit inverted                      all twelve            report differs, ``seq``
one status bit inverted                            all twelve            report differs, ``status``
a report on lane 1 for a completion on lane 0      all twelve            report differs, ``lane``
a report one cycle late, or one cycle early        all twelve            report differs, ``edge``
``last`` missing on a final report                 all twelve            report differs, ``last``
``last`` set on a report that leaves micro-ops     all but memory        report differs, ``last``
outstanding
``last`` set when no other micro-op of the         tables, hazards,      report differs, ``last`` (in tables at the first
instruction is in flight                           barriers, config,     completion of the split outer product)
                                                   backpressure, random
``last`` on lane 0, or on neither lane, of a pair  all but memory        report differs, ``last``
that finishes one instruction
a report for a completion of a tag not in flight   reset, random         report with no accepted completion
a report for a configuration packet                all but memory,       report with no accepted completion
                                                   tables
reset cancelling reports one edge late             reset                 ``in_cpl_valid`` while the internal reset is
                                                                         asserted
a report word that changes a cycle before its      all twelve            ``in_cpl_data`` changed with no report
report
ready high for one cycle after a one-edge gap      reset                 ``in_ready`` high inside reset
between two low periods
================================================== ===================== ==================================================

The earlier faults of the stand-in were run again with this bench, and each still fails at least one run. The new
bench-rule assertions were seen to fail on copies of the bench that present one tag on both lanes, release ``rst_n``
after two edges, or present a tag that no micro-op since the reset carried. The checks of the directed cases on the
bench's own stimulus (the split outer product and the completions around the reset of DR-13) were seen to fail on
copies that leave out one completion of the case or present the completions at one per edge. Those copies are not
kept, so ``make bench-selftest`` does not repeat them.

The stand-in forms its micro-ops and hazards with the reference model's own classes, so a fault that the model and
the stand-in share would go unseen by the self-test. The RTL's own assertions are not guarded against the cycles
before the first reset acts: from an all-ones start the assertion ``credit_bound`` in ``seq_issue`` fails at the first
edge. No run of the sign-off has met it so far.

Since release 1.5 the stand-in leaves bound micro-ops alone (with the fault ``single``, which pairs them anyway and
fails 11 of the 12 runs), holds 8 ordering entries as the specification says (it held 16), and keeps a completed
micro-op blocking hazards and memory order for 7 more edges, as the RTL does. Making the stand-in pass the bench
showed two weaknesses of release 1.5's bench: sequence tags given again after the memory run's wrap cases, on which
the holds of earlier instructions still stood, and a bound micro-op check that the random draw could leave with
nothing to check. Release 1.7 fixes both (review items R16-3 and R16-4 of the design review record), as
`Testbench changes of release 1.7`_ describes.

Figures
-------

==================================== =========== ========================================================================
line                                 run         value
==================================== =========== ========================================================================
``FIGURE outer_products_per_kcycle`` workload    the smaller of the two window counts, divided by four (at least 500)
``FIGURE ingress_latency_cycles``    latency     worst first-micro-op latency over both slots of every pair (at most 9)
``FIGURE order_latency_cycles``      latency     worst core request to reply latency (at most 4)
``FIGURE report_latency_cycles``     latency     worst completion to report latency (stated 2)
``FIGURE cycles``                    every run   edges simulated
==================================== =========== ========================================================================

The workload run gives the switching activity for power.

Coverage of the design review
-----------------------------

=========================================== ================= ======================================================
item                                        run               check
=========================================== ================= ======================================================
DR-1 ordering port cannot refuse            reset             requests and barrier events in every cycle from two
                                                              before ``rst_n`` falls to five after it rises; one
                                                              reply per accepted request, in order; nothing counted
                                                              while ``ord_ready`` is low
DR-2 configuration at ingress               config            packet in slot 1 behind slot 0, packets behind a
                                                              full queue; every field against the model
DR-3 reset behind closed clock gates        reset, random 3   probes and traffic after every reset; tags restart
                                                              at 0; no unknown output after reset in the four-state
                                                              simulator
DR-4 completions of earlier micro-ops       reset, random 3   ``rst_n`` held low while earlier completions arrive 5
                                                              to 60 cycles late; hazards and replies after reset
                                                              against the model
DR-5 egress overflow                        backpressure      ``uop_ready`` low for 1 to 200 cycles; every micro-op
                                                              exactly once and in order, tags consecutive
DR-6 stale scoreboard read                  hazards           two loads to one row, the first held 40 cycles, then a
                                                              store; liveness bound, then probes to the row, its
                                                              vertical slice and its tile
DR-7 slot 1 latency                         latency           each pair of classes, each slot's latency printed and
                                                              checked
DR-8 late barrier                           barriers          barrier opened in the cycle that accepts the store;
                                                              store taken after the close; the opening rule asserted
DR-9 throughput window                      workload          windows from an even and an odd edge, both 500
DR-10 ordering-entry index                  memory            younger store completed before an older load, a new
                                                              load takes the freed entry, requests to each range
slice write after slice read                hazards           ``ST1`` then ``LD1`` on one slice, the ``ST1`` held 60
                                                              cycles; hazard check, then probes
reset while the array drains                reset             ``rst_n`` rise asserted against earlier completions;
                                                              second reset soon after the first
two memory ops on one address               memory            ``ST1`` to A held 60 cycles, ``LD1`` from A into
                                                              another tile; memory-order check
reset with the cluster running              reset             barriers and requests outstanding at reset; barrier
                                                              reopened, requests presented again, younger store
                                                              waits for the close of the reopened barrier
ordering protocol model, free and           memory            ``LD1`` held, overlapping ``ST1`` accepted at edge
allocation on one edge                                        *a*, the load's completion presented at edge *a* + 1
                                                              (and, in further rounds, *a* + 2 to *a* + 4), a
                                                              younger ``LD1`` accepted next; memory order, then
                                                              liveness of the store; the edge of the completion is
                                                              checked by the bench
ordering protocol model, paired load and    memory            ``LD1`` in slot 0 and ``ST1`` in slot 1 on one
store into an empty table                                     granule, on neighbouring granules that one of them
                                                              spans, or adjacent, then an ``LD1`` or ``ST1`` on
                                                              both, held 40, 20 and 2 cycles; memory order and
                                                              replies to requests on the granules
ordering protocol model, one shared granule memory            core load against an older ``ST1``, core store
                                                              against an older ``LD1``, sharing one granule at
                                                              either end of a two-granule range, and an adjacent
                                                              control; the same op older than the entry on the
                                                              other port of the same cycle must not stall
ordering protocol model, request in the     memory            two core requests accepted together at the edge after
cycle after the store                                         the streaming op (the bench checks the edge); both
                                                              replies exactly two edges later
ordering protocol model, table at its       memory            ``ST1`` pairs on every cycle that ``in_ready`` allows,
limit                                                         completions held until ``in_ready`` falls; a core
                                                              load against every outstanding store must stall;
                                                              then completions one at a time with transfers
                                                              waiting
DR-11 ``last`` of an outer product issued   tables            64 micro-ops in flight, one tag freed at a time, so the
in parts                                                      next outer product leaves one micro-op per freed tag;
                                                              its first completion before its second micro-op
                                                              leaves, its second with an older one on the other
                                                              lane, its last two on both lanes at one edge; an
                                                              outer product completed in pairs in either lane order;
                                                              one whose first micro-op completes while the other
                                                              three are held behind 61 younger micro-ops; every
                                                              report and ``last`` against the model
DR-12 instructions without micro-ops        config            160 transfers mixing outer products, packets and
                                                              unlisted classes, completed in random order; no report
                                                              without an accepted completion, one ``last`` for each
                                                              outer product
DR-13 reports around reset                  reset             completions on both lanes at every edge from *a* − 3
                                                              to *b*; reports of *a* − 3 and *a* − 2 seen, none for
                                                              *a* − 1 or later, none while the internal reset is
                                                              asserted, and the report words held; outer products
                                                              cut by a reset on every first tag, then new ones on
                                                              the same tags with ``last`` on the fourth completion
DR-14 size of the revision                  synthesis         not a bench item; the cell count and utilization of
                                                              the revision's synthesis and placement
ordering protocol model, tag wrap           memory            ``ST1`` and ``LD1`` tagged just below 2\ :sup:`31` and
                                                              2\ :sup:`32`, core ops just above (stall) and below
                                                              (no stall); at 2\ :sup:`32` the store waits behind a
                                                              barrier tagged below the wrap
R16-3 held sequence tags                    memory            no tag given twice after the wrap cases; a new
                                                              instruction on a held tag fails the run; the
                                                              stand-in's variant ``fast`` passes every run
R16-4 bound micro-op in every section       every run but     the stimulus guard until the first bound micro-op;
                                            workload          random run at seeds 1 to 64 (``make bench-seeds``)
R16-5 pairs after a write of 0 (R14-4)      every run but     pair probe after the last write of 0 of each
                                            workload          single-mode section; full rate behind a write of 0
                                                              in mid-traffic (latency run)
=========================================== ================= ======================================================

Coverage of the requirements
----------------------------

=============================================================== ============================================
requirement                                                     run
=============================================================== ============================================
ingress to first micro-op at most 9 cycles, both slots          latency (figure), reset (first cycle after)
core address to ordering reply at most 4 cycles                 latency (figure), every run (exactly 2)
one outer product every two cycles                              workload (figure)
two instructions per cycle on the west port                     every run (paired transfers)
128-entry queue                                                 tables, config
ordering table, stalls on older overlapping ranges              memory, tables, random
streaming ops wait behind core barriers                         barriers, reset, random
reset of the block alone, mid-traffic, access in the first      reset, random 3
cycle after
=============================================================== ============================================

Interpretations
---------------

Where the interface specification leaves a point open, the bench reads it as follows.

* A memory micro-op held by a barrier may be taken only at an edge after the one that accepts the barrier's close. A
  block whose outputs come from registers cannot do better, so the equal edge is treated as a fault.
* The block may hold a micro-op while an older micro-op in flight touches the same 64-bit tile (row mod 8), with one of
  the two writing and not both outer products, whatever the predicates. It may hold a slice micro-op while 32 slice
  micro-ops are outstanding. Either wait ends within 48 edges of a completion.
* Configuration packet bits 23:4 are sent as zero. Bits 3:0 of a ``ctl`` packet are sent at random.
* An open and a close of barriers in one cycle release the oldest barrier open before that cycle.
* The ordering table holds eight instructions and ``in_ready`` must leave room for two, so ``in_ready`` counts as
  back-pressure only from 120 instructions in the block or seven outstanding streaming memory instructions. A
  streaming memory instruction counts as outstanding until six edges after its completion, which covers the window
  in which the block may still hold its entry.

Surviving mutants
-----------------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 more in control logic from the RTL.
On the RTL of release 1.1, with a clock gate for each table entry and the SRAM clocks gated, it catches 30 of 30 and
19 of 20, against bars of 26 and 14 (runs r12 and r16, runs/r12-release-1-1.rst and runs/r16-release-1-1.rst), and
so again in releases 1.2 and 1.3, whose RTL is unchanged (runs r21 and r23, runs/r20-release-1-2.rst and
runs/r23-release-1-3.rst). Release 1.0 caught 29 of 30 and 16 of 20 of
its own draw (runs r09 and r10, runs/r09-release.rst); its survivors 17, 94, 95, 97 and 107 changed no port in any
cycle, for the reasons that follow for the one survivor of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - mutant
     - change
     - outcome
   * - 93
     - the read enable of the horizontal scoreboard bank of segment 0 held high whenever a lookup of either kind
       wants the horizontal banks (``look_wants[0]`` stuck at 1 in ``queue_select[o] || look_wants[o]``)
     - No test can see it. A bank's read data and the read-stage registers of its orientation are used only in
       the cycle after a read of that orientation. The word is written back only by an update registered from that
       read, a hazard is taken from it only when the lookup registered from that read is set, and the forwarded
       word is used only after such a write. An extra read changes the bank's output only in cycles that ignore
       it. With the macro clocks gated, the extra read also clocks the bank, which costs power and nothing else.

Stress bench
------------

tb/stress/pungwe_seq_stress_tb.sv drives the block's ports alone to give the sign-off's power and drop checks the
highest macro activity that the function allows. It is no part of the testbench's runs and is not locked. After
reset the cluster offers two instructions in every cycle for 2,000 cycles, slice reads of words (MOVA.R) with slot 0
horizontal and slot 1 vertical and the tiles and slices rotating, so that no hazard holds them and both orientations'
lookups run. The array model keeps ``uop_ready`` high and completes the micro-ops in pairs on both lanes one to two
edges after it takes them. The bench checks each micro-op's class, last bit, tile, slice and orientation against its
instruction, one micro-op, one completion and one report with ``last`` for every instruction, and the sequence tag
and status of every report. It prints the window of the measurement as ``FIGURE stress_start_ns`` and
``stress_end_ns``. ``make stress-bench-selftest`` runs it in the simulator on the RTL, where it passes, and on a copy
of the RTL with one bit of ``in_cpl_data0`` inverted, where it fails with 1,069 errors. The sign-off's bench check
passes it (4 of 4 items). In the four-state simulator the RTL's assertions fail once at the first edge, in this bench
and in the locked testbench alike, because the internal reset that disables them is still unknown there. The
self-test allows those at that edge alone.
signoff/pungwe_seq_stress.toml names it through tb/stress/pungwe_seq_stress.json, a copy of design.json with the
bench replaced, which must follow any change of design.json's list of RTL files.

Four-state reset check
----------------------

tests/reset_x_tb.sv runs the RTL in the four-state simulator from a state in which every register and input is
unknown. ``rst_n`` is unknown for two edges and low for six. A short program then runs for 240 edges, with
``uop_ready`` low at first: two configuration packets, an outer product, five slice operations, two pairs of core
requests and one barrier. The array model takes every micro-op and presents its completion four edges later, with a
known status, and leaves the completion words unknown on a lane without ``cpl_valid``. At every edge from edge *a* + 2
the check requires known values on ``in_ready``, ``ord_ready``, ``ord_rsp_valid``, ``ord_rsp_stall``, ``uop_valid``,
``in_cpl_valid`` and ``scan_out``, on each ``uop_data`` word whose lane of ``uop_valid`` is high, and on each
``in_cpl_data`` word whose lane of ``in_cpl_valid`` is high. A run with fewer than 9 micro-ops taken, 2 replies or 9
reports fails. ``make xcheck`` runs it on the RTL and prints::

    reset: edge a 2, edge b 8; outputs checked at 244 edges from edge a+2
    traffic: 9 micro-ops taken of 9, 4 replies (1 stalls), 9 reports of 9 (6 with last)
    unknown control outputs at 0 edges, unknown micro-op or report data under a valid at 0 edges
    xcheck: pass

``make xcheck-selftest`` runs it on two copies of the RTL, and each must fail with its output unknown. In the first the
east output valid keeps its value in reset (``uop_valid`` unknown at 21 edges). In the second the report valid is
clocked by the gate of lane 0's report word, which reset leaves shut (``in_cpl_valid`` unknown at 33 edges, from edge
*a* + 2). The check of the report words failed once on a copy with one word's gate held shut (``report data unknown
with in_cpl_valid 11``), and the traffic minimum on a copy that loads no report (``too little traffic to judge``).

The check runs on the RTL alone, and no netlist is simulated. In the RTL an ``if`` on the internal reset takes its
else branch while the reset is still unknown, at edge *a* + 1, and a valid register whose input is known there leaves
that edge known. A copy of ``seq_report`` whose report valid keeps its value in reset therefore passes the check.

Single-issue setting (release 1.4)
----------------------------------

Since release 1.5 these patches are in rtl/, model/ and tb/, and the locked testbench and model are the patched
ones. The copy, its configuration and ``make single-mutants`` belong to commit ``53e9445``; on the main line the same
faults and release 1.3's RTL are run by ``make setting-mutants`` against the main RTL.

Release 1.4 adds the register ``issue`` (field ``single``, doc/interface.rst, Registers). Its RTL, model and bench
changes are patches in eco/single (rtl.patch, model.patch, tb.patch), applied by ``make single-src`` to copies of
the frozen files in build/single/src, whose design description signoff/pungwe_seq_single.toml names. The frozen
bench and model stay as they are, and the sign-off's lock check holds them. The patched bench keeps every check of
release 1.3 and its 12 runs, and every run passes on the patched RTL.

The model gains the register: a packet of kind 2 writes ``single`` with operand bit 0 when it is applied in program
order, reset clears it, and kinds 3 to 15 do nothing. Every micro-op cracked while ``single`` is 1 is marked bound;
a later packet that writes 0, once accepted at the west port, and ``rst_n`` sampled low unbind every bound micro-op
still waiting. A check on every micro-op taken at the east port fails a bound micro-op on lane 1, or on lane 0 while
``uop_valid[1]`` is high. The check reads the ports alone, so the sign-off's gate-level simulation runs it on both
netlists.

Every run but the workload ends with a single-mode section of its own, after its release 1.3 part, so that no write
of 1 comes before any existing check. Each section fails if no bound micro-op was taken in it, and each ends with a
write of 0 and a pair probe in an idle block (`Testbench changes of release 1.7`_). Bound micro-ops taken on the RTL
at seed 1 (seeds 1 to 3 for the random run), in the four-state simulator as ``make setting-mutants`` runs it, and in
the two-state build (Verilator) of the sign-off's bench check and of ``make bench-selftest``, which draws different
stimulus from the same seed and gives the same counts in both:

============== ========== ========= ===================================================================================
run            four-state two-state single-mode cases
============== ========== ========= ===================================================================================
workload       0          0         none; the release 1.3 workload and its figures
latency        1,385      1,385     kinds 3 to 15, writes in both slots, the single-mode latency table and rate, reset,
                                    a write of 0 among back-to-back outer products
hazards        80         80        25 hazard pairs with ``single`` set
memory         90         87        ordering stalls on few granules
barriers       17         166       a store held by a barrier, random barriers
tables         479        479       all tags held, a pair already split for a busy tag, a full queue, a full ordering
                                    table
backpressure   164        67        writes while ``uop_ready`` is low for up to 200 cycles
config         84         79        both slots, two writes in one transfer, behind a full queue, random packets, after
                                    reset
reset          114        97        three resets in mid-traffic, a write of 1 in the first transfer after reset
random 1, 2, 3 91, 110,   160, 141, random writes among random traffic
               81         25
============== ========== ========= ===================================================================================

The counts are those of release 1.7's bench. Release 1.5's bench gave the same two-state counts but for memory (80),
reset (42) and random 3 (18); its table listed 253 for the configuration run, where that bench gives 79.

The latency run measures the single-mode paths in an idle block with ``single`` = 1 (6, 7, 10 and 7 cycles, as the
specification states) and prints the worst as ``FIGURE single_ingress_latency_cycles`` (10); the rate of one
micro-op a cycle, counted from an even and an odd start, as ``FIGURE single_outer_products_per_kcycle`` (250). Both
are goals of signoff/pungwe_seq_single.toml. The release 1.3 figures are measured with ``single`` = 0 as before: 8,
2 and 500. After a reset the latency run and the reset run send an outer product and require slot 1 at 8 cycles
again, which shows that the reset cleared the register. After a write of 0 every run with a single-mode section does
the same, and the latency run also requires the rate of release 1.3 once the outer products behind a write of 0 are
the only ones left (`Testbench changes of release 1.7`_).

``make single-mutants`` runs the patched bench in the four-state simulator on the patched RTL, where all 12 runs
must pass, and on copies with one fault of the setting each, where the latency, configuration or reset run must
fail (the bench prints BENCH FAIL): the kind decoded as 3, the register's reset removed, the reset made to keep a
known value, the use dropped, the use inverted and operand bit 1 written in place of bit 0; and the release 1.3 RTL,
where kind 2 has no effect. Each fails. The plain "reset removed" copy starts unknown in four states and fails for
that reason too; the copy that keeps a known value through reset fails by the check that pairs form again.

The patch also disables the RTL's assertions while the internal reset is 1 or still unknown (review item R13-6), so
that in the four-state simulator they no longer fail at the first edge and the simulator exits with status 0.

Not checked by the single-mode sections:

* A clear accepted, or ``rst_n`` sampled low, at the edge at which a micro-op leaves does not unbind that micro-op.
  A block cannot act within that edge, so this cannot fail a correct block.
* Whether micro-ops older than a packet that writes 1 split or pair, which the specification leaves free.
* That the block behaves as release 1.3 in every cycle before a write of 1 beyond what the release 1.3 checks and the
  pairing probes show; it is not compared cycle by cycle.
* Slot 1 behind an unlisted class in single mode is held to the bound only (7 measured), as the table gives no value.
* In the configuration run's 13 rounds of writes in both slots, each write of 1 is followed within a few edges by a
  write of 0, which is accepted before any bound micro-op can leave, so these rounds check only that the micro-ops
  are free to pair. The run's bound micro-ops come from the case behind a full queue and from the random packets.
* A section's first bound micro-op is kept within reach of the check by the stimulus guard of release 1.7; the
  random stimulus after it may still unbind the rest, so the counts above vary with the seed (6 to 230 in the random
  run of seeds 1 to 64 in the four-state simulator).

Testbench changes of release 1.7
--------------------------------

Release 1.7 changes the bench and the stand-in, not the RTL or the model, and closes review items R16-3 to R16-5 of
the design review record. Every check is kept at least as strict as it was, and each change was seen to fail once.
The workload run is unchanged: in the four-state simulator its log and every value change of the block's signals
(4,047,556 changes of 2,787 signals, compared from a dump of each run) equal those of release 1.5's bench, so its
figures and its activity for power stand. The latency run still prints 8, 2 and 2, and 10 and 250 in single mode.

Held tags (R16-3)
~~~~~~~~~~~~~~~~~

A hold is keyed by the sequence tag. The memory run's wrap cases set the tags back to just below 2\ :sup:`31` and
2\ :sup:`32`, and the sections after them went on from the wrap and gave again tags that the run had given before.
The holds of ``free_meets_allocation``, which holds four loads for ever and places each completion itself, still
stood on some of them, so a new instruction on such a tag was held for ever and the block never went idle. The RTL
ended about 30 tags short of them at seed 1. The bench now works as follows.

* After the wrap cases the sections go on from the tag reached before them, so no tag is given twice in a run.
* A hold ends when the last micro-op of its instruction is taken. ``free_meets_allocation`` still holds each load
  until it presents the completion at the edge that it tests.
* A new instruction may not take the tag of an instruction whose hold still waits, or that is still expected at the
  east port or in flight. The bench fails the run otherwise, with ``bench: sequence tag ... given to a new instruction
  while an instruction with that tag is held``. This was seen once, on a copy of the bench without the first two
  changes, whose memory run stops at tag ``000000bf``.

The stand-in's variant ``fast`` (``+variant=fast``) lets a micro-op that waits for a completion presented at edge *c*
leave at edge *c* + 2, where the RTL and the plain stand-in take *c* + 8. That is legal, and it runs hazard and
memory-order waits faster than the RTL. On release 1.5's bench its memory run failed with ``block not idle after 2000
edges``, with a completion taken at edge 5661 held for ever. On release 1.7's bench it passes every run. ``make
bench-selftest`` repeats both: the variant over every run, and the memory run on a copy of the bench with the three
changes taken out, which the plain stand-in passes and the variant fails with that message. Release 1.5's memory run
fails on the RTL too at seeds 9 and 11 in the four-state simulator, with the same message.

Bound micro-op check (R16-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the start of a single-mode section until its first bound micro-op is taken, and for at most 400 edges after the
section's first write of 1 is accepted, the random stimulus writes only 1 (it drew 0 one time in four), makes no
random reset (the random run at seeds that are multiples of 3), and holds ``uop_ready`` low for at most 8 edges at a
time in the alternating pattern (up to 200 otherwise). The sections' own writes of 0, resets and stopped east ports
are unchanged, and the bar stays: a section in which no bound micro-op was taken fails. With release 1.5's bench the
RTL failed the check at seed 48 in the four-state simulator and at seeds 6, 17, 35, 48 and 63 in the two-state build.
The two-state traces were read with a copy of the bench that prints each write of ``single``, each reset and the
bound micro-ops waiting. In each run every bound micro-op lost its binding before it reached the east port: to a
random write of 0 accepted within the ingress latency (seed 48, 22 bound at edge 3360 and released at 3365), to a
random reset while ``uop_ready`` was held low (seed 6, 27 bound from edge 3504 to a reset at 3581), or to a write of 0
while they were queued behind older micro-ops that were not bound (seed 17, 31 bound behind about 30 older ones from
edge 3586 to 3773). The failures came from the bench's draw and not from the RTL. With release 1.7's bench the RTL
passes at every seed from 1 to 64 in both builds (`Seeds`_). The fault ``single`` still fails
11 of the 12 runs with ``is bound to leave alone by issue.single and was taken in a pair``.

Pairs after a write of 0 (R16-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (Registers) said that a micro-op that the rule does not bind may leave alone or in a
pair. That let a block split every micro-op after a write of 0 until a reset, also in an idle block, where the
latency table for ``single`` = 0 states slot 1 at 8 cycles behind an outer product, which only pairs reach, so the
two read differently (review item R14-4). The specification now states a second rule: a micro-op of an instruction
that follows a packet that writes 0 leaves exactly as after a reset, in pairs when the east port allows, unless a
later packet that writes 1 was accepted before it left, and the latencies and rate for ``single`` = 0 hold for such
micro-ops. The sentence that gave the freedom now reads "A micro-op that neither of these rules binds may leave alone
or in a pair", and the list is introduced as "The rules" in place of "The rule". Nothing else of the specification
changed.

The bench checks the rule in every run that has a single-mode section:

* The pair probe (``{MOPA, MOVA.R}`` into an idle block, latencies 6 and 8 with the outer product in two pairs) now
  requires the model's ``single`` to be 0, after a reset or after a write of 0, where it required that no write of 1
  had been accepted since the reset. Its counterpart for single issue requires ``single`` to be 1.
* Each single-mode section ends with a write of 0 and the pair probe.
* In the latency run, after the reset probe, outer products are sent back to back for 200 edges with ``single`` set,
  then one with a write of 0 in slot 1, and more behind it. From the edge after the first micro-op of an instruction
  behind the write is seen, every micro-op taken is younger than the write, and 1,000 edges from an even and from an
  odd start must each hold 2,000 outer-product micro-ops, the rate of the specification. On the RTL the write is
  accepted at edge 5852 and both windows from edge 5912 hold 2,000.

The new stand-in fault ``clearsingle`` keeps the stand-in single after a write of 0 until a reset. It fails 10 of the
12 runs: the latency run with ``after a write of 0: 1000 and 1000 outer-product micro-ops in 1000 edges, expected
2000``, and the others with ``after a write of 0: latencies 6 and 10 with 0 pairs, stated 6 and 8``. The workload has
no write, and in the random run of seed 3 a random reset follows the last write of 1.

Reset run at other seeds
~~~~~~~~~~~~~~~~~~~~~~~~

Running the directed runs at seeds 1 to 16 showed a weakness of the reset run's single-mode section. Each of its rounds
waited at most 300 edges for the random traffic to leave, with completions 5 to 60 cycles late, and then sent the write
of 1 and four transfers of outer products, or in the third round the write that the reset must discard. At seed 1 in
the four-state simulator the traffic had not left, so the first reset found one micro-op at the array where the round
meant the four outer products. At seeds 9, 11 and 16 (5 and 14 with the stimulus guard) a write of 1 still waited on
the west port, was accepted after the reset and failed the run's own bench checks. A round now waits up to 3,000 edges,
and the third round also waits for ``in_ready``. In the four-state simulator the rounds' resets at seed 1 now find 5,
11 and 4 micro-ops at the array, and the run passes at seeds 1 to 24.

Self-test
~~~~~~~~~

``make bench-selftest`` builds 12 benches, one more than before (the copy with the held tags put back), in three
rounds of four as before, and each of its 686 runs (660 before) takes about a second. With four jobs it ran in 545 s
before the changes, with 68 items passed, and in 722 s after them, with 71 items passed, while other work loaded the
machine: a build took 173 to 216 s against 148 to 171 s before. At the earlier build times it would take about 560 s.
``make setting-mutants`` passes unchanged with the new bench (every run on the RTL, each of its seven faults failing
the latency, configuration and reset runs).

Seeds
~~~~~

``make bench-seeds`` runs the random run at seeds 1 to 64 on the RTL in the four-state simulator, one run at a time,
and in the two-state build of ``make bench-selftest`` on the RTL and on the stand-in, eight runs at a time, with the
stand-in's other runs beside them. It writes the table, with the bound micro-ops taken at each seed, to
build/bench_seeds/seeds.txt and fails when any run fails. It runs outside CI, in about 4 minutes with both
builds (37 s for the four-state runs).

=========================== ======================== =================== ==============================================
random run, seeds 1 to 64   release 1.5's bench      release 1.7's bench bound micro-ops taken with release 1.7's bench
=========================== ======================== =================== ==============================================
four-state simulator, RTL   63 pass, seed 48 fails   64 pass             fewest 6 (seed 27), median 87, most 230
two-state build, RTL        59 pass, seeds 6, 17,    64 pass             fewest 2 (seed 63), median 96, most 249
                            35, 48 and 63 fail
two-state build, stand-in   not run                  64 pass             fewest 4 (seed 54), median 110, most 249
=========================== ======================== =================== ==============================================

The stand-in also passes the nine directed runs in the same build. Every failure of release 1.5's bench is the bound
micro-op check, ``bench: no bound micro-op was taken in the random run``, read in `Bound micro-op check (R16-4)`_.

Seeds 6 and 48 are not in the sign-off's bench list. The sign-off's design check takes at most 12 runs, and
design.json lists 12; in a copy of the project with both seeds added the check failed with ``bench/runs: 14 runs (at
most 12)``, although the runs themselves took only about 10 s longer. Replacing two of the 12 would take out of the
sign-off a run that other items name, so both seeds run in ``make bench-seeds`` alone, outside CI.

New weaknesses
~~~~~~~~~~~~~~

* The configuration run's rounds of writes in both slots take no bound micro-op (`Single-issue setting (release
  1.4)`_, Not checked by the single-mode sections).
* The directed runs are run by the sign-off at seed 1 only and are not part of the table. With release 1.7's bench the
  eight with a single-mode section pass on the RTL in the four-state simulator at seeds 1 to 16, each section taking
  at least 10 bound micro-ops (the barriers run 17 at seed 1).

Not checked
-----------

* Scan (``scan_en`` is held low, ``scan_in`` at zero) and ``scan_out``, which the layout stitches.
* Internal state, such as scoreboard words and counts being zero when idle. The probes show it at the ports instead.
* The depth of the ordering table and the point at which the queue stops taking transfers, beyond the back-pressure
  rule.
* Latency under load, which has no stated bound.
* The spare flops not in use, which are in no scan chain and hold their clock and scan enable low.
