r12 to r15 release 1.1: clock gates at the write enables, inverters at flop outputs, hold buffers by cause
==========================================================================================================

Release 1.1 changes how the block is built, not what it does. The testbench and the reference model are those of
release 1.0, held unchanged by the sign-off's lock check. r12 is the whole sign-off of the first closed layout
(commit ``1dbdc96``). r13 is the layout after the fixes of the review of release 1.1 (commit ``b90a050``), with the
sign-off's layout and timing checks and every own check. r14 is a clean-checkout ``make signoff`` of that layout,
after which the equivalence check of CI was found inconclusive and the RTL was changed, and r15 is the final layout
(commit ``3c6f4ff``). All ran on 8 threads. The starting point is r11, which
splits release 1.0's cells by unit and cause (runs/r11-attribution.rst).

RTL
---

Four changes were made, each measured by synthesis of the whole block. Counts are synthesized standard cells without
the 20 macros. "At flop outputs" and the multiplexer columns are those of ``make cell-attribution``.

================================ ====== ====== ========= ======= ===== ===== ====== =====
netlist                          cells  flops  inverters at flop hold  read  AO/OA  clock
                                                         outputs mux   mux          gates
================================ ====== ====== ========= ======= ===== ===== ====== =====
release 1.0, ``830f029``         65,661 14,037 13,278    8,356   7,775 5,939 23,517 54
SRAM port gates, ``0c84e5b``     65,885 14,037 13,570    8,477   7,972 5,975 23,639 94
item 2, gates at write enables   51,766 14,037 9,381     5,258   670   6,033 17,308 340
item 3, complements, ``eee72f3`` 49,212 14,037 6,717     3,589   429   5,921 17,141 340
read stage on reads, ``62f07bf`` 49,183 14,037 6,802     3,600   456   6,034 17,380 340
================================ ====== ====== ========= ======= ===== ===== ====== =====

The item 2 netlist is the first commit of each of the three units (``6c7d916``, ``abbaa4d``, ``3665959``) on
``0c84e5b``; ``eee72f3`` holds both commits of each. AO/OA counts the AND-OR and OR-AND cells without the inverting
ones, which fell from 2,250 to 457.

The SRAM wrapper gates each port's clock with the port's enable (``0c84e5b``). The macro's Liberty spends 1.345 pJ
on every clock edge at ``rclk`` and ``wclk``, so in release 1.0 the macros took 91.5 of their 118.1 mW whether or
not a port was used. The read port holds its word while it is not enabled, so nothing that the logic sees changes.

Item 2 gives each register group that is written as a whole a gate of its own: the 64 in-flight entries, written
from two buses by tag parity; the 4 egress buffer entries; the 128 side-array entries, by pointer parity; the 32
completion-queue entries; the count registers by kind; the forwarded words; the report words and stations. Hold
multiplexers fell from 7,775 to 670. The 128 two-bit count slots keep theirs, since a gate is as large as three
multiplexer cells and each slot is written by three ports. 340 gates in all, against 54.

Item 3 stores the complement where a register copies another one (egress station and output registers, report
words, decode words, the stage micro-ops, predicates, barrier tags), so that its D pin takes the source's ``QN`` and
an output port is driven from ``QN``. Inverters at flop outputs fell from 5,258 to 3,589. The same was tried for
the ordering entries' granules and tags and the scoreboard's forwarded words, whose readers are compares and
multiplexers: synthesis then gave 1,257 and 302 cells more, so both were taken back. Of the 3,589 left, 1,289 are at
the ordering entries, read by the range compares, 867 in the scoreboard, 775 in the issue unit, 367 at the egress
station, where the path that skips the buffer has one register fewer than the path through it, and 252 at the
ingress port registers, whose complement would put the inverters at port-fed D pins.

The bench passed on every step (lock, design, bench; coverage 100% of lines and branches). The mutant draw of the
release 1.1 RTL is caught 30 of 30 and 19 of 20 in control logic (r12); the survivor is given in
doc/verification.rst. The count stays below the planned 50,000. What holds it near there is the ordering unit
(13,106 cells of logic at ``ORDER_DEPTH`` 8, the range and tag compares of every entry against both core ports and
both allocations), the in-flight table's two read ports (3,025 read multiplexers) and the 14,037 flops themselves.

Layout
------

============================================ ================================ =======================================
change                                       result at global route            kept
============================================ ================================ =======================================
first pass of the integrated RTL             1 gcell over in the west, at the  n/a
                                             ``in_cpl_`` nets
west report registers beside their pins      west clear; 1 gcell over at       yes: registers at x 2.9 to 5.6 um
(station block at the pins)                  x 191, y 49 um; setup +75.7 ps    (release 1.0: up to 90 um)
placement density 0.56 for 0.62              5 gcells over                     no
50 more congestion iterations                1 gcell over                      no
M4 held back 20% for 25%                     no overflow, setup +75.9 ps       yes
SRAM port gates at their pins (``7879756``)  SRAM clock pins within 9.9 ps     yes
                                             of the mean (35 ps late before)
============================================ ================================ =======================================

The hold buffers after repair (``make hold-buffers`` on the repair stage) were counted by cause at each step:

================================== ===== ========== ======== ========== ========== =====
layout                             total input port scan hop functional macro pins other
================================== ===== ========== ======== ========== ========== =====
release 1.0 (r08)                  2,642 921        782      435        453        51
release 1.1, first layout          3,533 888        1,547    620        414        64
chains reordered by clock arrival  3,512 883        1,525    622        416        66
scan hops repaired to 4 ps (r12)   2,996 883        875      641        520        77
chain end guard after review (r13) 2,990 883        875      637        519        76
final layout (r15)                 3,686 887        1,178    964        533        124
================================== ===== ========== ======== ========== ========== =====

With a gate for each table entry the chains cross far more clock-gate branches. A hop between branches loses the
5% derate on the two clock paths below their common point, and a direct ``QN`` to ``SI`` hop meets hold by only 10
to 20 ps at FF, so the 12 ps margin, which the port budgets need, padded most hops. Reordering the chains by clock
arrival after the tree cut the hops into a flop clocked over 10 ps later from 58 to 7, but left the count where it
was. Repairing every end but the scan hops to 12 ps first, and the scan hops then to 4 ps, took 650 buffers off. The
860 left stand on hops between branches.

Three other ideas were tried and not kept. Chains made of whole branches overflowed 57 gcells and lengthened the scan
wire by tens of millimetres. Clocking each SRAM write port from the net above its tree buffer, about 25 ps earlier,
cut the macro-pin buffers from 520 to 251, but the SRAM clock pins then lay 30.4 ps from the mean (the own check
allows 30), the skew rose to 35 ps and the setup slack after the ECO fell from +57.6 to +44.5 ps. A skew limit of
30 ps for 40 in the tree builder put 80 ps more insertion into the tree, 1,100 cells more into the layout, and one
gcell over. The macro-pin buffers come from the SRAM model's 50 ps hold at every input, with the write data one cell
from its registers. The input-port buffers follow from the specification's zero minimum input delay.

The review of release 1.1 (doc/design_review.rst) found that the chain-end guard moved the latest clocked flop to
the end of a chain. r13 moves the last flop that samples no port instead, which took 205 cells off the final layout.

Sign-off of r12
---------------

``signoff run signoff/pungwe_seq.toml --record`` on the layout of ``1dbdc96``, in 20 minutes::

   PASS  slack        36 of 36 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 836 s
   PASS  drc          3 of 3 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 882 s
           note: survivor 93 (control): rtl/seq_scoreboard.sv:660: scoreboard.look_wants[0] stuck at 1 in
           'queue_select[o] || look_wants[o]', in the logic of scoreboard.orientation[0].segment[0].bank.read_enable
   PASS  power        3 of 3 items passed, 891 s
   PASS  ir           2 of 2 items passed, 985 s
   SIGNOFF PASS pungwe_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``, so its record check did not compare. Setup +69.7 ps at SS, hold +9.3,
+11.0 and +4.2 ps at SS, TT and FF, 47.99 mW, 1.01% static drop.

Paths of r12
~~~~~~~~~~~~

The worst setup path at SS in ``func`` (``timing/func/SS/setup.rpt``), clock tree lines left out::

   Startpoint: completion.arrival_tag1[3]$_DFF_P_
   Endpoint: issue.count_left[70][1]$_DFFE_PP_
     0.2497 ^ completion.arrival_tag1[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3505 v completion.arrival_tag1[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ... 24 cells: in-flight entry read by the tag, row-group subtract, slot decode ...
     1.1905 v _073770_/Y (INVx6_ASAP7_75t_L)
     1.2617 v _074565_/Y (AO331x1_ASAP7_75t_L)
     1.2733 ^ issue.count_left[70][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     1.3843 ^ issue.count_left[70][1]$_DFFE_PP_/CLK   -0.0350 uncertainty   -0.0257 setup
     0.0697   slack (MET)

It is limited by the completion's read-modify-write of the outstanding count: the completion tag reads its in-flight
entry, the entry's row group gives the count slot, and the slot is read, decremented and written in one cycle.

The worst hold path at FF is the same in ``func`` and ``shift`` (``timing/func/FF/hold.rpt``,
``timing/shift/FF/hold.rpt``)::

   Startpoint: issue.entry[33].held_sequence[1]$_DFF_P_
   Endpoint: issue.entry[35].held_sequence[22]$_DFF_P_
     0.1251 ^ issue.entry[33].held_sequence[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1585 v issue.entry[33].held_sequence[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1589 v issue.entry[35].held_sequence[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1511 ^ issue.entry[35].held_sequence[22]$_DFF_P_/CLK   0.0080 uncertainty   -0.0102 CRPR   0.0058 hold
     0.0042   slack (MET)

It is a scan hop between the gates of two in-flight entries, clocked 26 ps apart, left at the 4 ps margin of the
scan hops.

The clock gates' enables (``make gate-enables``) have +132.2 ps of setup at SS and +52.9 ps of hold at FF.

r13: the layout after the review
--------------------------------

``make final`` on commit ``b90a050`` rebuilt the layout from the tree on, and its final DEF is the one that a
clean checkout gives (r14). The sign-off ran its size, placement, routing, power, IR, slack, constraint, clock and
electrical checks on it with ``--record``, in 13 minutes, and every own check was run::

   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  routing      6 of 6 items passed, 340 s
   PASS  power        3 of 3 items passed, 404 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  constrained  19 of 19 items passed, 770 s
   figures: synth_cells=49212 cell_area_um2=10031 wire_length_um=6.4092e+05 power_mw=47.97
   setup_slack_ns=0.042854 hold_slack_ns=0.003439

.. image:: r13-layout.png
   :alt: final layout of r13

The picture (``make layout-picture``) shows the final layout of r13: logic, registers, clock tree and hold buffers in
colours of their own, and the 20 macros in blue. The west report registers stand in a column at the west edge.

The own checks all passed: floorplan (9, 49.7% after scan insertion against the starting 46%), clock gate enables
(340 gates, +159.2 ps of setup at SS, +51.5 ps of hold at FF), clock (tree depth 5 to 7 cells, skew 32.6 ps at SS,
port registers within 17.5 ps and SRAM clock pins within 9.9 ps of the mean, 10 passed), SLVT share (1,156 of
59,281 cells, 2.0%), bus plan (19 stages, worst +80.7 ps), scan enable (hold +60.8 ps at SS and +29.2 ps at FF) and
scan shift (16 chains of 877 or 878 flops).

Paths of r13
~~~~~~~~~~~~

The worst setup path at SS in ``func``::

   Startpoint: u_ingress.slot_word0[97]$_DFF_P_
   Endpoint: u_order.entry_wait[2][3]$_SDFF_PP0_
     0.2566 ^ u_ingress.slot_word0[97]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3311 v u_ingress.slot_word0[97]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.4345 v _076555_/Y (AO222x2_ASAP7_75t_SL)
     ... 28 cells, 24 of them MAJx2 and OA331x1 of the granule compare ...
     1.2823 v _076723_/Y (AO222x2_ASAP7_75t_L)
     1.2918 ^ u_order.entry_wait[2][3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     1.3846 ^ u_order.entry_wait[2][3]$_SDFF_PP0_/CLK   -0.0350 uncertainty   -0.0221 setup
     0.0429   slack (MET)

It is limited by the range compare of an allocation against an ordering entry: whether the new range follows the
entry's by one granule is a carry chain over the 58 granule bits, set into the entry's wait bits in the cycle that
allocates it.

The worst hold path at FF, the same in ``func`` and ``shift``::

   Startpoint: issue.entry[19].held_slice[4]$_DFF_P_
   Endpoint: issue.entry[7].held_slice[4]$_DFF_P_
     0.1250 ^ issue.entry[19].held_slice[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1579 v issue.entry[19].held_slice[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1581 v issue.entry[7].held_slice[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1513 ^ issue.entry[7].held_slice[4]$_DFF_P_/CLK   0.0080 uncertainty   -0.0114 CRPR   0.0067 hold
     0.0034   slack (MET)

It is a scan hop between the gates of two in-flight entries, left at the 4 ps margin of the scan hops.

The worst clock gate enable at SS (``make gate-enables``, in ps)::

   Startpoint: issue.stage_uop0_n[109]$_DFF_P_
   Endpoint: issue.stage_upper_gate.gate_cell
     253.5 ^ issue.stage_uop0_n[109]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     325.7 v issue.stage_uop0_n[109]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ... 19 cells: the lookup stage's hazard and issue decision ...
    1022.2 ^ issue.stage_upper_gate.gate_cell/ENA (ICGx5_ASAP7_75t_L)
    1270.1 ^ issue.stage_upper_gate.gate_cell/CLK   -35.0 uncertainty   -53.8 setup
     159.2   slack (MET)

It is limited by the issue decision of the lookup stage, which the stage gates wait for, against a gate clocked
about 140 ps before the registers behind it.

r14: a clean checkout, and the equivalence check
------------------------------------------------

``make signoff`` on a fresh clone of commit ``86281b6`` (the flow of r13 with its recorded figures) rebuilt the
layout of r13 exactly (final DEF ``1896fe43...``) and gave ``SIGNOFF PASS`` with 29 checks passed, the record
check's 19 items among them, and every own check passed, in 21 minutes.

The equivalence check of CI (``make equiv``), which proves the placed netlist equal to the RTL, was run on the same
commit and ended inconclusive after 12 minutes::

   diagnosis: points that differ, with registers paired by name or behaviour (8794): in_cpl_data0[100], ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Naming the reset, a longer budget, the clock gates as enables and the other pairings of unset registers all ended the
same way. Each unit's change was then checked alone on top of the SRAM port gates: the issue unit, the pipes and the
ordering unit were proved equal in about two minutes each, and the scoreboard's was not. Within the scoreboard, the
read stage loaded in every cycle that might read its banks, and nothing used what it held after a load without a
read. Synthesis is free to change what such registers hold, and the check could then pair them with nothing. With
the stage loading only on a read (``62f07bf``) the check proves the netlist equal again, and the bench, coverage
and mutants pass as before.

The new netlist placed differently, and global routing then overflowed eight gcells along the west edge of the
report station, a column of 246 registers the height of the band whose outputs all leave west:

=================================================== =====================
change                                              gcells over
=================================================== =====================
none                                                8
M4 held back 15%                                    4
M2 20%, M4 20%                                      5
M2 20%, M4 15%                                      3
station block at 40% density for 50%                11
report station at 0.4 of its way (x 162 um)         4
station at 0.35 of its way                          6
station split by lane, at 0.45 and 0.55             16
station split by lane, at 0.4 and 0.6               3
split at 0.4 and 0.6, M4 15%                        1
west report registers floating, as in release 1.0   14
station at 0.4, M2 20% and M4 15% (``3c6f4ff``)     0
=================================================== =====================

The station moved towards the completion ports is kept for a second reason: its first stage reads the sequence tag
out of the in-flight table and has the least slack of the buses. Holding back less of M2 and M4 takes from the
detailed router's margin. r15 routes that layout.

r15: the final layout
---------------------

``make final`` on commit ``3c6f4ff`` built the final layout, and the sign-off ran its size, placement, routing,
power, IR, slack, constraint, clock and electrical checks on it with ``--record`` (commit ``2b8853a``)::

   PASS  slack        36 of 36 items passed, 192 s
   PASS  routing      6 of 6 items passed, 355 s
   PASS  power        3 of 3 items passed, 414 s
   PASS  ir           2 of 2 items passed, 570 s
   figures: synth_cells=49183 cell_area_um2=10061 wire_length_um=6.7322e+05 power_mw=48.371
   setup_slack_ns=0.075532 hold_slack_ns=0.003035

CI's equivalence check proves its placed netlist equal to the RTL. The own checks passed but one: floorplan (49.8%
after scan insertion), clock gate enables (+153.1 ps of setup at SS, +38.0 ps of hold at FF), SLVT share (1,179 of
60,081 cells, 2.0%), bus plan (19 stages, worst +133.6 ps, on the report bus into its station), scan enable (hold
+23.9 ps at SS and +12.4 ps at FF), scan shift (16 chains) and the hand-off check (4 passed). The clock check
fails on one item: the skew over all register clock pins is 44.8 ps at SS against the 40 ps given to the tree
builder (37.5 ps at TT and 33.9 ps at FF pass). The tree builder reported 25.1 ps, with 22.2 ps that routing may
add, and the latest sinks are the sequence-tag registers of in-flight entry 45, which stand between x 117 and 232 um
behind one gate, with a leaf buffer 65 um from the buffer that drives it. The port registers are within 19.6 ps of
the mean, the SRAM clock pins within 14.6 ps, and the sign-off's own clock check passes. Limits of 35 and 32 ps, a
longest tree wire of 25 or 40 um, smaller sink clusters, sharper clock slews and BUFx16f in the tree left 41.1 to 44.8
ps or overflowed global routing. The miss stands in ``signoff/pending``.

The hold buffers after repair rose with the skew: 3,686 in all, 887 on input ports, 1,178 on scan hops (1,169 of them
between clock-gate branches), 964 on functional paths, 533 at macro pins and 124 others. The two-pass repair still
works as on r12, but on this tree more hops and functional ends start under their margins, and the count is above
release 1.0's 2,642.

.. image:: r15-layout.png
   :alt: final layout of r15

The report station now stands as a column at x 162 um, between the fourth and fifth macro pairs from the west.

Paths of r15
~~~~~~~~~~~~

The worst setup path at SS in ``func`` is again the allocation's range compare in the ordering unit::

   Startpoint: u_ingress.slot_word0[97]$_DFF_P_
   Endpoint: u_order.entry_wait[4][2]$_SDFF_PP0_
     0.2529 ^ u_ingress.slot_word0[97]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     0.3500 ^ u_ingress.slot_word0[97]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     ... the granule compare, a carry chain over 58 bits ...
     1.2709 ^ u_order.entry_wait[4][2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     1.3881 ^ u_order.entry_wait[4][2]$_SDFF_PP0_/CLK   -0.0350 uncertainty   -0.0229 setup
     0.0755   slack (MET)

The worst hold path at FF, the same in ``func`` and ``shift``, is a scan hop from an in-flight entry to an egress
buffer entry, left at the scan hops' margin::

   Startpoint: issue.entry[3].held_sequence[13]$_DFF_P_
   Endpoint: egress.buffer_entry[0].uop1[145]$_DFF_P_
     0.1226 ^ issue.entry[3].held_sequence[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1540 v issue.entry[3].held_sequence[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1749 v egress.buffer_entry[0].uop1[145]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1596 ^ egress.buffer_entry[0].uop1[145]$_DFF_P_/CLK   0.0080 uncertainty   0.0080 hold
     0.0030   slack (MET)

The worst clock gate enable at SS is the lookup stage's issue decision into ``stage_upper_gate`` (in ps)::

   Startpoint: issue.stage_uop0_n[64]$_DFF_P_
   Endpoint: issue.stage_upper_gate.gate_cell
     269.7 ^ issue.stage_uop0_n[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     339.4 v issue.stage_uop0_n[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1030.1 ^ issue.stage_upper_gate.gate_cell/ENA (ICGx3_ASAP7_75t_L)
    1267.7 ^ issue.stage_upper_gate.gate_cell/CLK   -35.0 uncertainty   -57.4 setup
     153.1   slack (MET)

Before and after
----------------

Release 1.0 figures are those of r09 (commit ``830f029``), release 1.1 figures those of r15 (commit ``3c6f4ff``).
Cells by type are those of the synthesized netlist, and hold buffers are counted after repair.

====================================== ===================== ==============================
figure                                 release 1.0 (r09)     release 1.1 (r15)
====================================== ===================== ==============================
synthesized cells                      65,661                49,183
flops                                  14,037                14,037
inverters (at flop outputs)            13,278 (8,356)        6,802 (3,600)
AND-OR and OR-AND multiplexer cells    25,767                17,826
hold multiplexers                      7,775                 456
clock gates                            54                    340
hold buffers after repair              2,642                 3,686
cells of the final layout              75,671                60,081
cell area of the final layout          11,425 um2            10,061 um2
utilization after scan insertion       54.9%                 49.8%
power, workload                        138.2 mW              48.4 mW
macros (of which the limits add)       118.1 mW (24.0)       34.2 mW (24.0)
the rest                               20.0 mW               14.2 mW
clock tree                             5.36 mW               3.50 mW
static IR drop, workload               2.36% (16.5 mV)       0.97% (6.8 mV)
setup slack at SS                      +86.6 ps              +75.5 ps
hold slack at SS, TT, FF               +11.8, +11.5, +8.7 ps +8.9, +10.1, +3.0 ps
skew, own clock check at SS            24.7 ps               44.8 ps (over the 40 ps limit)
insertion, mean register latency at SS 228.5 ps              237.8 ps
port registers against the mean at SS  14.6 ps               19.6 ps
SLVT share                             1.7%                  2.0%
mutants, all and control               29 of 30, 16 of 20    30 of 30, 19 of 20
line and branch coverage               100%                  100%
====================================== ===================== ==============================

The workload's power no longer bounds the block, because the macro clocks now follow the traffic and the workload
is mostly outer products, which never read the scoreboard banks (design review item R11-1). With every macro port
clocked in every cycle the block draws at most release 1.0's 138.2 mW, and doc/integration.rst gives the current
against that bound. Setup is limited by the range compare of the ordering unit in both releases. Hold at FF is the
4 ps margin of the scan hops. The skew of the whole tree rose from 24.7 to 44.8 ps with six times the clock gates,
over the 40 ps that the tree builder is given, and the hold buffers rose with it.

Not run or not covered: r13 and r15 did not run the sign-off's function, gate-level, equivalence, DRC, LVS and
mutant checks; r14 ran them on r13's layout and r16 runs them on r15's, both from a clean checkout
(runs/r16-release-1-1.rst). The counts by cause come from the flow's placement-based estimate at the repair stage,
not from the final layout.
