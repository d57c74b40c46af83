r12 and r13 release 1.1: clock gates at the write enables, inverters at flop outputs, hold buffers by cause
============================================================================================================

Release 1.1 changes how the block is built, not what it does. The testbench and the reference model are those of
release 1.0, held unchanged by the sign-off's lock check. r12 is the whole sign-off of the first closed layout
(commit ``1dbdc96``). r13 is the layout after the fixes of the review of release 1.1 (commit ``b90a050``), with the
sign-off's layout and timing checks and every own check. Both ran on 8 threads. The starting point is r11, which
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

Before and after
----------------

Release 1.0 figures are those of r09 (commit ``830f029``), release 1.1 figures those of r13 (commit ``b90a050``).
Hold buffers are counted after repair, and cells by type in the synthesized netlist.

====================================== ===================== ========================
figure                                 release 1.0 (r09)     release 1.1 (r13)
====================================== ===================== ========================
synthesized cells                      65,661                49,212
flops                                  14,037                14,037
inverters (at flop outputs)            13,278 (8,356)        6,717 (3,589)
AND-OR and OR-AND multiplexer cells    25,767                17,598
hold multiplexers                      7,775                 429
clock gates                            54                    340
hold buffers after repair              2,642                 2,990
cells of the final layout              75,671                59,281
cell area of the final layout          11,425 um2            10,031 um2
utilization after scan insertion       54.9%                 49.7%
power, workload                        138.2 mW              47.97 mW
macros (of which the limits add)       118.1 mW (24.0)       34.2 mW (24.0)
the rest                               20.0 mW               13.8 mW
clock tree                             5.36 mW               3.34 mW
static IR drop, workload               2.36% (16.5 mV)       1.00% (7.03 mV)
setup slack at SS                      +86.6 ps              +42.9 ps
hold slack at SS, TT, FF               +11.8, +11.5, +8.7 ps +18.2, +10.0, +3.4 ps
skew, own clock check at SS            24.7 ps               32.6 ps
insertion, mean register latency at SS 228.5 ps              234.0 ps
port registers against the mean at SS  14.6 ps               17.5 ps
SLVT share                             1.7%                  2.0%
mutants, all and control               29 of 30, 16 of 20    30 of 30, 19 of 20 (r12)
line and branch coverage               100%                  100% (r12)
====================================== ===================== ========================

The workload's power no longer bounds the block, because the macro clocks now follow the traffic and the workload
is mostly outer products, which never read the scoreboard banks (design review item R11-1). With every macro port
clocked in every cycle the block draws at most release 1.0's 138.2 mW, and doc/integration.rst gives the current
against that bound. Setup fell from +86.6 to +42.9 ps, on the range compare of the ordering unit, which release
1.1 did not change; the tree and the repairs placed around it differ. Hold at FF is the 4 ps margin of the scan
hops. The skew of the whole tree rose from 24.7 to 32.6 ps with six times the clock gates, within the 40 ps that the
tree builder is given.

Not run or not covered: r13 did not run the sign-off's function, gate-level, equivalence, DRC, LVS and mutant
checks; r14 runs them on the same layout from a clean checkout. The counts by cause come from the flow's
placement-based estimate at the repair stage, not from the final layout.
