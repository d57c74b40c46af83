Pungwe-SEQ plan
===============

Pungwe-SEQ is the streaming-mode sequencer of the matrix coprocessor. It accepts up to two streaming instructions per
cycle from the CPU cluster on its west edge, keeps them in program order in a 128-entry queue, cracks outer products
and tile-slice operations into row-group micro-ops, holds each micro-op until its ZA data and memory range are free of
hazards, and issues up to two micro-ops per cycle to the outer-product array on its east edge. Completions from the
array release the hazard state and the ordering table, and their status is carried back across the block to the
cluster as completion reports. The ordering unit answers two core load and store checks per cycle against the
outstanding streaming memory ranges.

The block is implemented flat in ASAP7 with one clock, ``clk`` at 1.0 GHz (1.000 ns) at the SS corner (0.63 V,
100 C). What is seen at the ports and registers is specified in doc/interface.rst. This document describes how the
block meets it, with the floorplan, clocking and the sizes and margins that follow from them.

Clocking and reset
------------------

``clk`` drives every register and both ports of every SRAM macro. There is no other clock and no asynchronous input.
Clock gates are ICG cells behind the wrapper ``seq_clock_gate``. Each register group that is written as a whole has
its own gate, enabled by its write: a pipeline stage, a table entry (the 64 entries of the in-flight table, the 32
of the scoreboard's completion queue, the 128 of the queue's side array, the 4 of the egress buffer), a predicate
register or a group of count registers. A group of one or two bits keeps a hold multiplexer instead, since a gate
is as large as three multiplexer cells. Each port of each SRAM macro has a gate of its own, enabled by the port's
read or write enable, because the macro's power is spent on its clock edges; the read port holds its word while it
is not enabled, so the gated clock changes nothing that the logic sees. Synthesis gives 340 gates in all.

A group's registers stand beside their readers, so a group can spread over most of the band: an in-flight entry's
sequence and order fields lie towards the report station in the west and its other fields beside the issue
multiplexers in the east. Behind one gate, such a group needs a long trunk below the gate, which routes slower than
the tree builder estimates. At the start of the clock-tree stage, every gate whose registers spread over more than
40 um is therefore copied for each 40 um square that holds them, with the same enable and test enable, and each
copy is placed beside its group (runs/r19-release-1-2-trials.rst). Clock nets of 60 um or more that drive only the
tree take the tree builder's spacing rule.

The gate's test enable is ``scan_en``, so that shift clocks every flop. The internal reset is ORed into the
functional enable inside the wrapper, so that a synchronous reset reaches every gated register. The two gates of
the west report registers are the exception: those registers have no reset and hold their words through one, so
their gates stay shut in reset.

``rst_n`` is sampled by a two-flop pipeline placed at the south edge, and the second flop drives the buffered internal
reset ``reset`` into every control register. ASAP7 scan flops have no asynchronous reset, so no register uses one.
Data registers that are qualified by a valid bit are not reset, and SRAM contents are never trusted after reset:
every queue entry is qualified by the queue pointers, and every scoreboard word is written before it is read.

Modes
-----

=========== ========= ============ ============================================================
mode        period    ``scan_en``  use
=========== ========= ============ ============================================================
``func``    1.000 ns  0            functional operation
``shift``   10 ns     1            scan shift through 16 chains, ``scan_in[i]`` to ``scan_out[i]``; the
                                   SDC leaves ``scan_en`` free so that its tree is timed
=========== ========= ============ ============================================================

Scan uses 16 chains of 877 or 878 flops, stitched after the first global placement, with ``scan_in[i]`` and
``scan_out[i]`` on the south edge. Each chain runs up one half of a vertical strip and down the other, and within a
half it takes the flops branch by branch of the clock tree (one branch for each clock gate and one ungated), by height
within a branch. A hop between two branches meets hold only where it steps into an earlier clock by more than the
derates on the paths below their common point, so nearly every such hop needs a hold buffer. Once the tree is built,
each chain therefore takes the flops of one branch together, in their stitched order, and the branches in the order
of their mean clock arrival, latest first, so that it changes branch once for each branch that it holds. A chain
that would end on a register sampling an input port ends instead on the last flop that samples none. The chains
keep their strips but cross them once for each branch. The scan ports stand in the RTL, where ``scan_out`` is tied low. Every flop is
swapped for its scan twin after the floorplan. The ASAP7 scan flop ``SDFHx1`` has an inverted output only, so the
chains invert, and synthesis is barred from ``DFFHQx4``, which has no scan twin. ``scan_en`` is distributed by a
buffer tree.

Units and pipeline
------------------

============== ================== ==============================================================================
unit           module             function
============== ================== ==============================================================================
ingress        ``seq_ingress``    west port registers, ``in_ready``, ordering-entry choice for memory instructions
queue          ``seq_iq``         128 entries in two interleaved banks of two macros each, two writes and one read
                                  per cycle, the two-slot bypass when empty, a 128 x 5 flop side array with each
                                  entry's ordering index
cracker        ``seq_cracker``    decode, ``ctl`` and the 16 x 64 predicate flops, mask expansion, micro-op
                                  formation, two micro-ops per cycle
scoreboard     ``seq_scoreboard`` sixteen hazard banks, per-tile counts, read-modify-write pipeline with forwarding,
                                  32-entry completion queue
issue          ``seq_issue``      skid and lookup stage, hazard and barrier decision, tag allocation, 64-entry
                                  in-flight table, egress credits, issue register
egress         ``seq_egress``     bus station, four-entry egress buffer, east output registers
completion     ``seq_completion`` east input registers with the status bits, in-flight check, completion bus station
                                  and report station, release to the scoreboard, the tags and the ordering table
report         ``seq_report``     west output registers of the completion reports
ordering       ``seq_order``      ``ORDER_DEPTH`` entries, two-request compare, dependency and barrier state,
                                  four-entry barrier queue
============== ================== ==============================================================================

Every micro-op passes through the same stages, so program order is kept by construction. In an uncontended block the
stages are:

====== ================================================== =============================================
edge   instruction path                                   core request path
====== ================================================== =============================================
0      west port register; ordering entry chosen          ``ord_`` port register
1      ordering entry written; decode register, by        granule and tag compare against every entry,
       bypass or from the queue                           hit vector registered
2      predicate read, mask expansion, micro-op formed    OR of the hit vector, reply register
3      scoreboard banks sample the lookup address
4      hazard decision, tags allocated, issue register
5      egress bus station at mid-length
6      east output register drives ``uop_data``
====== ================================================== =============================================

Slot 1 of a transfer waits in a bypass register and enters decode one edge after slot 0, or two edges after it behind
an outer product, which occupies the cracker for two cycles. The worst uncontended ingress latency is therefore 8 of
the 9 allowed, which leaves room for one more register stage on the egress path. The ordering reply takes 2 of the 4
cycles allowed.

Queue
-----

Entry *k* lives in bank *k* mod 2, so the two slots of a transfer always write different banks. Each bank is two
``fakeregfile_64x64`` macros, for bits 63:0 and 127:64. A read starts only when its word will be taken by decode or
can wait in the bank's output register, so one read per cycle keeps the cracker fed at full rate. The queue is
bypassed only while it is empty and no read is under way, so order is never broken.

Cracker
-------

Predicates and ``ctl`` are read from the decode register. A configuration packet writes them at the edge at which it
leaves decode, so the next instruction reads the new value without a forwarding path. An outer product emits its
micro-ops for row groups 0 and 1 in one cycle and 2 and 3 in the next. A slice instruction emits one micro-op, which
always travels alone in lane 0.

Hazard tracking
---------------

ZA is tracked in two ways. Per-tile counts in flops cover every micro-op coarsely, and sixteen segment banks cover
same-orientation slice operations per element. The granularity of the counts is the 64-bit tile (ZA row mod 8), onto
which every element size maps.

Each segment bank is one macro. Bank *s* of the horizontal set holds, at address *r*, the word for bytes 8 *s* to 8
*s* + 7 of ZA row *r*. Bank *s* of the vertical set holds, at address *c*, the word for rows 8 *s* to 8 *s* + 7 of
every vertical slice whose first byte column is *c*. A word holds a pending-write count, a written-element mask, a
pending-read count and a read-element mask, where a mask bit is one byte of the segment (horizontal) or one row of
the group (vertical). A slice micro-op looks up its eight words in one pass. Two vertical slices with the same first
column always share that column, so a word decides their overlap exactly.

The per-tile counts hold, for each 64-bit tile, the outer products in flight, the horizontal slice reads and writes in
flight, and the vertical slice reads and writes in flight for each element size. A micro-op waits when:

* an outer product finds any slice read or write in flight in its two tiles;
* a slice write finds an outer product in its tiles, any read or write of the other orientation, a vertical access
  of another element size, or a segment word with an overlapping pending write or read;
* a slice read finds an outer product in its tiles, any write of the other orientation, a vertical write of another
  element size, or a segment word with an overlapping pending write.

Outer products never wait on outer products, because the array executes them in issue order. The word for a slice
was kept at one pending-write count in the first plan. A younger slice write could then overtake an older slice read,
so the words also hold the reads.

Issue increments and completion decrements are read-modify-write cycles on the banks. A bank has one read and one
write port, and at most one update per orientation starts in a cycle. Completions of slice micro-ops wait in a 32-entry
queue ahead of the banks and take the read port before issue lookups, so ``cpl_valid`` needs no ready. At most 32
slice micro-ops are outstanding. A read of a word with a write in flight takes the newer value by forwarding. A slice
micro-op that does not issue in the cycle after its lookup repeats the lookup, and its increment is computed only from
the lookup of the cycle in which it issues. SRAM contents are not cleared by reset: each orientation keeps a valid flop
for every address, and a word with its valid flop clear reads as zero.

Tags and completions
--------------------

Tags are 7 bits and are allocated consecutively in issue order. The in-flight table has 64 entries, indexed by the low
six bits, and holds the top tag bit, what the completion must release (class, orientation, tiles, element size, word
address, used segments and the ordering index), the row group and the instruction's 32-bit sequence tag. A completion whose entry is empty or whose top bit differs is
dropped. The epoch bit of the first plan is not kept. It could not tell two resets apart and had no defined power-up
value, so the interface instead requires ``rst_n`` to stay low until the array has drained.

A completion is registered at the east edge, checked against the in-flight table in the next cycle, which frees its
tag, and then passes the completion bus station. The ordering entry is freed three edges after the completion is
registered.

Completion reports
------------------

The sequence tag travels with each instruction from the queue, which holds all 128 bits of the slot, through decode and
the lookup stage into the in-flight table. The report path runs the length of the block: the east input registers
take the tag and the 89 status bits of each lane, the in-flight read of the next cycle adds the sequence tag and
``last``, a station at mid-length registers the report, and the west output registers in ``seq_report`` drive
``in_cpl_valid`` and ``in_cpl_data``, two edges after the completion. The data registers load only with a report.
The west registers also read the first flop of the reset pipeline, so a report that would reach the port in a cycle of
reset is never loaded and the data words hold through reset.

``last`` comes from a count of the outstanding micro-ops of each outer product. A slice instruction has one micro-op,
so its report always has ``last`` and needs no count. The count of an outer product lives in a 128-entry table at the
full 7-bit tag of its first micro-op, is set to three (outstanding less one) when that micro-op issues, and falls by
one for each accepted completion, which finds the slot from its own tag less its row group. The table needs no hold on
issue. The four micro-ops of an outer product take consecutive tags, because micro-ops issue in program order, and
each must complete before the tag 64 above it is allocated, so all four have completed before the slot's tag comes
round again 128 tags later. When both lanes complete micro-ops of one outer product at one edge, the count falls by
two and only lane 1 can end it. No completion can precede its micro-op's issue, so setting the count at issue is seen
at the ports as setting it at decode. RTL assertions hold the slot free when it is taken, no write and decrement of
one slot at one edge, and room for two in a same-edge pair.

Egress
------

Issue to the east port is credit-based. The issue unit holds one credit per egress-buffer entry, spends it at issue and
regains it when the entry's micro-ops are taken at the port, through a registered return. The buffer has four entries
of a lane pair, which covers the round trip from the issue register through the station and the output register and
back, so full throughput holds with ``uop_ready`` high and no micro-op is ever dropped.

Ordering unit
-------------

A streaming load or store takes an ordering entry at the west port and holds its 64-byte granules (one or two), its
sequence tag, whether it stores, a dependency vector and a barrier wait mask. The dependency vector marks every older
valid entry that overlaps it where at least one of the two stores, including slot 0 of its own transfer. A bit clears
when that entry is freed, and a free at the same edge as the allocation wins. The barrier wait mask marks every open
barrier older than the entry, including one opened in the same cycle. An entry may issue when both are clear.

Each core request is compared against every entry in the cycle after the port register, and the hit vector is
registered before it is reduced to the reply. With ``ORDER_DEPTH`` 8 the compare is 8 entries by two requests, with
three granule comparisons and a 32-bit tag comparison for each pair.

The protocol was model-checked before the RTL, as doc/order_model.rst describes. The models found that an
allocation could record a dependency on an entry freed at the same edge, which deadlocks the block; the free now wins.

Memories
--------

=================== ======= ===================================================================
use                 macros  organisation
=================== ======= ===================================================================
instruction queue   4       bank 0 is macros 0 (bits 63:0) and 1 (bits 127:64), bank 1 is macros 2 and 3
scoreboard          16      one per orientation (horizontal, vertical) and segment (0 to 7)
=================== ======= ===================================================================

All 20 are ``fakeregfile_64x64``: 64 words of 64 bits, one read port and one write port with a bit mask, 8.36 x 28.0
um, every signal pin on M4 along one 28 um edge. The kit gives a typical Liberty view only, with read data 218 ps
after the clock, so timing through the macros carries a 10% derate and every figure that depends on them is an
estimate. The kit's behavioural model has the wrong ports, so ``rtl/macros/fakeregfile_64x64.sv`` is the project's
own, with the LEF's pins. A read and a write of one address in one cycle return the old word, and the design never
relies on it.

Floorplan
---------

Data flows from west to east, and the floorplan follows it.

================= ==================================================================================================
item              plan
================= ==================================================================================================
core              265.734 x 106.380 um (4,921 sites by 394 rows, 2.50:1), 28,268.8 um2, frozen at RTL freeze
die               270.054 x 110.700 um, 29,895.0 um2; the 2.16 um margin keeps the core origin on both the row and
                  the M4 track grid
macros            two rows flush with the north and south core edges, unrotated (N or FN), in back-to-back pairs
                  16.72 um wide with 10 um channels between pairs; queue bank 0 north and bank 1 south at the west
                  end of the rows, the horizontal scoreboard banks along the north row, the vertical banks along the
                  south row, centred on the middle of the core, where the issue logic sits
middle band       50.3 um between the rows: cracker, scoreboard control, issue, the buses
west zone         57.7 um wide; ingress on the north half of the west edge, ordering unit on the south half
east zone         84.4 um wide; egress buffer and output registers, completion input registers, in-flight table
keep-out          2 um around every macro; rows are cut 5 um beside macros, so the channels hold no rows, because
                  rows under 14 um beside a macro would get no taps
pins              ``in_`` (north) above ``ord_`` (south) on the west edge, ``uop_`` and ``cpl_`` on the east
                  edge, alternately on M4 and M6 in bus-bit order; ``clk``, ``rst_n``, ``scan_en`` and the scan ports
                  on M5 at the south edge in the centre channel, ``clk`` in the middle
routing           signals on M2 to M7, nothing above M7
================= ==================================================================================================

The pin steps follow from the port counts and the edge spans:

================ ===== ========= =========
group            pins  span (um) step (um)
================ ===== ========= =========
west, ingress    505   68.9      0.136
west, ordering   249   33.5      0.134
east, egress     363   67.3      0.186
east, completion 194   35.7      0.185
south            35    8.4       0.240
================ ===== ========= =========

Alternating M4 and M6 gives each layer one pin every 0.27 to 0.37 um, several routing tracks apart, which leaves
room for the wires to escape. The ingress group carries the report outputs as well, so the west edge holds 754 pins
and the ordering group gives up part of its half to the ingress group.

Bus layers
----------

Every cross-block bus (egress, the completion and report bus, the release path and the ``dec_`` bundle) runs on the
M6/M7 pair, and its long stages are held there by a per-net layer range from global routing on. The narrowest cut
that the buses cross is a north-south line through the macro rows, where the macros block M1 to M4, so M2/M3 and
M4/M5 can cross only in the 50.3 um band, while M6/M7 also passes over the macros between the straps.

========= ============ ========================= =========== ===========
pair      run pitch    tracks across the cut     r (ohm/um)  c (fF/um)
          (um)                                   run layer   run layer
========= ============ ========================= =========== ===========
M2/M3     0.039        1,103                     46.2        0.185
M4/M5     0.048        1,048                     20.3        0.189
M6/M7     0.064        1,508                     11.9        0.176
========= ============ ========================= =========== ===========

Up to 620 bus bits cross one cut: the report bus (246) and the release path cross every cut, the egress bus (362)
those east of the issue register, and the long bits of the ``dec_`` bundle those between the cracker and the issue
unit. They take 41% of the M6/M7 tracks. Confined to M4/M5 they would take 79% of the band's tracks after the
quarter that global routing holds back. On M6/M7 a 240 um stage has about 47 ps of wire delay against 82 to 126 ps
on the mix of layers that the router chose for r06. The ``dec_`` bundle, whose wires are shorter, was first held to
M4/M5, but global routing then overflowed on M4, so it shares M6/M7. Each bus station is placed by script at the
midpoint of its sources and sinks after the first global placement. doc/bus_plan.rst gives the derivation, the
stations and each stage's slack.

Utilization
-----------

Utilization is standard-cell plus macro area over core area, after scan insertion. The outline was fixed at RTL
freeze from the netlist then synthesized: after the scan swap it holds 8,238.9 um2 of standard cells and 72.7 um2 of
taps, and the 20 macros take 4,681.6 um2, 12,993.2 um2 in all. At the starting 46% this asks for a core of 28,246 um2,
which at 2.5:1 is 265.7 x 106.3 um. Rounded up to whole sites (0.054 um) and rows (0.270 um), the core is 265.734 x
106.380 um and the starting utilization was 45.96%. Revision 2 kept the outline and raised the utilization to 54.9%
(10,851 um2 of standard cells after the scan swap). Release 1.1 brings it back to 49.8% in the same outline (9,387
um2), with a clock gate for each register group in place of hold multiplexers (runs/r12-release-1-1.rst). The trial floorplan had used the planned 260.0 x 104.2 um, on
which the same netlist placed at 48.6% (runs/r02-placement.rst).

Spare cells
-----------

Sixty groups of spare cells, one at each point of a 12 by 5 lattice over the core and moved into the rows where a
point falls on a macro, leave no point of the rows further than 20 um from a group. Each group holds the gates that a
small fix needs, two scan flops and its own tie cells, and takes 1.8 um2, about 1% of the cell area in all. They are
placed with detailed placement and fixed there, and a metal-only change reaches them through ``make eco-metal``
(doc/integration.rst, Spare cells).

Power grid
----------

=========== ============ ============ ==========================================================
layer       width (um)   pitch (um)   role
=========== ============ ============ ==========================================================
M1, M2      0.018        0.54         standard-cell rails
M5          0.12         5.4          straps over the rows and over the macros, onto their M4
                                      supply stripes
M6          0.288        21.6         sparse straps (3.6% of the M6 tracks), left open for the buses;
                                      5.4 um pitch over the macros
M7          0.544        21.6         sparse straps (5.5% of the M7 tracks); 4.18 um pitch over
                                      the macros, two pairs per macro
M8, M9      1.6          10.8         mesh; the M9 straps are the block's supply pins
=========== ============ ============ ==========================================================

The two banks of a macro pair abut, so each orientation has a macro grid of its own, and the east (mirrored) banks'
M5 and M7 straps start 2.4 um inside their west edge, past the west bank's 2 um halo, which would otherwise remove
them; every bank then has two M5 and two M7 straps of each net (release 1.5, runs/r33-release-1-5.rst).

No cell is more than 2.7 um of rail from an M5 strap. Every via joins two adjacent layers where their straps cross.
A stack from M5 straight to the M8 mesh would leave M6 and M7 shapes as tall as the 1.6 um M8 strap, over the kit's
0.64 um limit, so the M6 and M7 straps carry the current up instead. Via arrays between M6 and M7 use a cut pitch
of 0.078 um and those between M8 and M9 0.114 um, to keep the kit's via spacing. The static drop is judged at the
typical corner against 3% of the supply on each rail, with the power of the sign-off's workload, in which each macro
takes its Liberty power at that activity plus the 1.2 mW that the limits add for it.

With the SRAM clocks gated, the macro power follows the traffic, and the workload no longer bounds it. The macro's
Liberty puts its energy on the clock pins alone, 1.345 pJ for each edge, so a port clocked in every cycle draws
2.29 mW at 850 MHz and 2.69 mW at 1.0 GHz. The workload is mostly outer products, which never read the scoreboard banks, while a stream of
slice operations in one orientation clocks eight banks in every cycle. The bound for the supply is therefore the
block with every macro port clocked in every cycle, which release 1.0 was: 138.2 mW and a static drop of 2.36%
(run r09). The block's own figure and the current handed to the top are given against that bound in
doc/integration.rst. The function cannot sustain it: the queue reads one of its two banks in a cycle and decode takes one
instruction, so 36 of the 40 ports is the most that a cycle can clock for long. A stress bench that reaches 34 is
measured by the sign-off's own power and drop checks in a configuration of its own (runs/r26-supply-bound.rst).

Timing budgets
--------------

Release 1.5 runs the same RTL and pipeline as release 1.4 at 1.000 ns (architecture, Release 1.5: a 1.0 GHz grade).
The port delays are the channel's and the array's, not a share of the period, so they stay 470 and 420 ps, and every
port budget loses the whole 176 ps. Releases 1.0 to 1.4 had the figures in brackets.

============================ ================================================================================
path                         budget at 1.000 ns (1.176 ns)
============================ ================================================================================
period                       1,000 ps (1,176); 965 ps (1,141) after the 35 ps setup uncertainty, with 5% OCV on
                             cells and nets
west inputs to the port      1,000 − 470 − 35 = 495 ps (671) from the pin to the west port registers for the
registers                    input buffer, wire, OCV and the register's setup, so every west input has its register
                             at the pin
west outputs                 1,000 − 470 − 35 = 495 ps (671) from the clock to the pin, less the output register's
                             clock-to-output
east inputs and outputs      1,000 − 420 − 35 = 545 ps (721)
scoreboard read to decision  218 ps of read data with the 10% derate is 240 ps, which leaves 965 − 240 = 725 ps
                             (901) for the hazard decision, the clock-gate enables and tag allocation, less the
                             setup of the register or gate at the end; the decision's parts that do not depend on
                             the read data are registered one cycle ahead
clock-gate enables           a gate's clock pin leads the registers behind it by 24 to 124 ps (r23,
                             flow/gate_leads.csv), and the ICG's setup is 50 to 95 ps by size, so an enable has
                             965 − lead − setup: 746 to 891 ps at 1.000 ns. Timing before the tree sets each gate
                             at its lead (flow/gate_latency.tcl, design review DR-21)
long bus stages              one cycle each, no station added (the locked bench states every latency): the report
                             stage from the east input registers to its station, 129.9 um, and the completion
                             stage to its station, 50.7 um; the bus plan's wire model gives them 16.7 and 8.8 ps
                             (doc/bus_plan.rst), and the rest of 965 ps is logic
port-register skew           within 30 ps of the mean clock arrival at every corner (ASAP7 limit of the sign-off)
============================ ================================================================================

What the layout gives against these (r32, the first layout at 1.000 ns, runs/r32-trial-1ghz.rst): setup +54.3 ps at
SS in the sign-off; gate enables +97.8 ps at worst (``make gate-enables``); bus stages +64.8 ps at worst (the report
stage to its station), the completion stage to its station +94.9 ps, the port stages +219.8 to +340.9 ps
(``make bus-plan``). Synthesis at 1.000 ns builds the cones for the shorter period: the stages that r23 and r29
predicted to fail at 1.000 ns from their slack at 1.176 ns meet it without an RTL change.

Port budgets are counted from the mean clock arrival at the registers, so the clock tree's insertion delay does not
eat into them.

Hold is repaired at SS and FF after the tree, each class of end to a margin of its own:

=============================================== ========== ==============
ends                                            after tree routed repair
=============================================== ========== ==============
ports, SRAM pins, first flop of each scan chain 12 ps      10 ps
paths between flops and into gate enables       6 ps       4 ps
scan hops from ``QN`` to ``SI``                 4 ps       4 ps
=============================================== ========== ==============

The sign-off takes the port budgets' reference register at each corner on its own, and input ports came out up to
6.5 ps worse there than in the flow, so the ports keep a margin that covers that and the sign-off's own extraction.
The SRAM pins keep it too, because the macro's timing is a typical view with derates. A path between flops has no
port budget behind it and needs only what the extraction and the typical corner, which the flow does not time, can
take from it. A scan hop without logic meets hold by only 10 to 20 ps at FF, so at 12 ps most hops got a hold buffer.
The routed repair pads only the ends that miss its margins, so an end can finish between the two.

Threshold voltage
-----------------

Every cell is LVT, and SLVT is used where timing needs it, up to 35% of the cells. Flops, clock gates and clock
buffers stay LVT. No RVT library is read. At placement 2.9% of the cells were SLVT.

Sizes
-----

===================== ============================================================================
item                  size
===================== ============================================================================
cells                 49,183 synthesized in release 1.1 (65,661 in release 1.0, 52,444 before revision 2),
                      without the 20 macros
flops                 14,037 (10,775 before revision 2)
clock gates           340, 40 of them at the SRAM ports
macros                20, 4,682 um2
``ORDER_DEPTH``       8, the floor of the accepted 8 to 24
===================== ============================================================================

The first plan asked for about 50,000 cells, which ``ORDER_DEPTH`` 8 met with 52,444. Revision 2 was estimated at
about 8,000 cells more, or 60,000 in all. Synthesis gives 13,217 more (runs/r08-revision-2.rst). The 3,262 new flops
each come with an inverter, since the kit's plain flop has an inverted output only, and the count table (256 flops),
the row group of each in-flight entry (128) and the held sequence tag of the queue bypass (32) were left out of the
estimate. The rest are the hold and read multiplexers of the in-flight table's 2,048 sequence-tag bits. Release 1.1
replaces the hold multiplexers of every table written one entry at a time with a clock gate for each entry, and
stores the complement where a register copies another, which takes the count to 49,183, back within the first
plan's 50,000. The frozen outline holds it at 49.8% utilization after scan insertion.
The limits set 100,000 cells as a ceiling for synthesis settings, which move the count by up to half.

Compact layout
--------------

Release 1.6 lays the same synthesized netlist out in a second outline for the SoC's cost-down sibling, which gives the
block a channel of the same height about 41 um shorter (``make LAYOUT=compact``, build/compact). The cluster stays
to the west and the array to the east, and release 1.5's layout stays the main product.

================= ==================================================================================================
item              compact layout
================= ==================================================================================================
core              225.126 x 106.380 um (4,169 sites by 394 rows), 752 sites narrower than release 1.5's
die               229.446 x 110.700 um, 25,399.7 um2, 15% below 29,895.0 um2 (goal ``die_area_um2`` at most
                  25,400)
rows              15,862.5 um2 against 20,182.4 um2: the macros, halos, channels and margin keep their size, so
                  the whole cut falls on the rows
west zone         41.3 um wide (304 sites less); the rows beside the macro rows 36.3 um after the 5 um cut
east zone         60.2 um wide (448 sites less); the rows beside the macro rows 55.1 um
macros            the pairs and channels of release 1.5, 16.416 um further west
pins              west pins where release 1.5 has them; east pins at the same heights, layers and order on the
                  new edge; south pins in the same order in the centre channel (``clk`` at x 118.668 um)
supply straps     21 M9 straps of each net at release 1.5's pitch and offset from the west edge, against 25
================= ==================================================================================================

r33's final cells (taps and spares in, fill out) fill the west and east zones to one density, 51.1% and 51.3% of
their rows, so the 752 sites are split in proportion to the zones' rows: 304 from the west and 448 from the east,
which leaves the two ends at one density with r33's cells. After repair the cells fill 65% of the rows, against
51% in release 1.5's outline.

At global placement the cells padded by one site on each side take 0.687 of the free rows, against 0.543 in release
1.5's outline, so the compact layout places at a density of 0.72. The tree's gate copies stand at the middle of
their registers, and with the rows 60% full the copies of neighbouring gates piled up to 15 in 25 um2, where global
routing overflowed, so each copy covers a square of 60 um (40 um in release 1.5), which gives 169 copies of 89 gates
against 308. Global routing holds back 15% of M3 and M5 and none of M7, against 25%, 25% and 10%, because the pin
edges of the banks, where only M5 and M7 run vertically under the macro grid's M7 straps, stayed one track over
(runs/r37-compact-trial.rst).

The same power falls on 21 straps of each net in place of 25, so each strap carries a sixth more current at the
bound, and the top's grid takes a larger share of the drop. The block's own drop at the bound must therefore stay
within 13.8 mV on ``VDD`` and 14.3 mV on ``VSS``, so that the top grid of DR-22 over 21 straps (7.14 and 6.67 mV at
224 mA) still leaves the total within 21 mV (doc/integration.rst, Compact layout).

RTL freeze
----------

The RTL was frozen with the outline above, once the testbench passed with 100% of lines and branches covered
(runs/r04-signoff-1.rst). From then on an RTL change needs a reason from a report, a review or a failing test, and
the commit that makes it records that reason.

Sign-off
--------

The block is flat, so the sign-off's timing on the flat layout is the flat timing of the block. The command and its
configuration are in ``signoff/``, and open items stand in ``signoff/pending``.
