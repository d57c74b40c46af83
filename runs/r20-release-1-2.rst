r20 to r22 release 1.2: clock tree, hold buffers and sign-off
==============================================================

Release 1.2 changes how the clock tree is built and how hold is repaired, not what the block does. The RTL, the
testbench and the reference model are those of release 1.1, and the synthesized netlist is the same (49,183 cells).
The flow changes are those of trial L in runs/r19-release-1-2-trials.rst: clock gates copied beside their register
groups at the start of the clock-tree stage (``787511e``), the spacing rule on clock trunks of 60 um or more and the
scan chains ordered by clock-gate branch (same commit), hold margins by class of end (``e6cbdfa``), and 15% of M2
and 5% of M4 held back in global routing (``6df588e``). All runs are on 8 threads.

r20 is the layout of these commits, built in the working copy, with every own check and the sign-off's layout,
power and timing checks (``--only size,placement,routing,power,ir,slack,constrained,exceptions,clocks,electrical
--record``), which renewed runs/signoff.csv in commit ``515f502``. Its final DEF (sha256 ``c96fc18b``) is the DEF of
trial L. r21 is ``make signoff`` from a clean checkout of ``515f502``, and r22 ``signoff run signoff/pungwe_seq.toml
--release`` on the same checkout.

Layout
------

Global routing ends with no overflow, detailed routing with no violations, and the routed repair finds nothing to
change (``eco: timing met at both corners on extracted wires``). The clock-tree stage copies 106 gates into 259
copies and gives the spacing rule to 10 trunks. 340 gates and 259 copies drive 14,037 registers and 40 SRAM clock
pins, 5 to 6 cells below ``clk``.

.. image:: r20-layout.png
   :alt: final layout of r20

The picture (``make layout-picture``) shows the final layout of r20: logic, registers, clock tree and hold buffers in
colours of their own, and the 20 macros in blue.

Paths
-----

The worst setup path at SS in ``func`` (sign-off's ``timing/func/SS/setup.rpt``, +67.0 ps) runs from the ingress
port register ``u_ingress.slot_word0[97]`` through the range compare of the ordering unit, a chain of 22 MAJx2
stages, to ``u_order.entry_wait[2][0]``. The compare's carry chain limits it, with 0.69 ns of the path in the MAJx2
stages, and the launch register, behind the first copy of the ingress port gate, is clocked 47 ps after the capture
register, derates included::

   0.2498 ^ u_ingress.slot_word0[97]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   0.4147 v _075616_/Y (AO222x2_ASAP7_75t_SL)
   0.7390 ^ _075640_/Y (MAJx2_ASAP7_75t_L)
   1.1455 v _075668_/Y (MAJx2_ASAP7_75t_SL)
   1.2615 ^ u_order.entry_wait[2][0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   1.3788 ^ u_order.entry_wait[2][0]$_SDFF_PP0_/CLK (capture)
   0.0670   slack (MET)

The worst hold path at FF is the same in both modes (``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``,
+4.8 ps): a scan hop from ``u_iq.side_pair[26].odd_entry[4]`` to the ``SI`` pin of ``u_iq.side_pair[43].odd_entry[1]``
without logic, whose capture clock comes 22.9 ps after its launch. The scan hops' repair margin of 4 ps limits it.
The worst functional end at FF is the next path, +5.7 ps, from the scoreboard's completion-queue entry 23 to
``scoreboard.forward_stage[0].valid[21]``, held by the 6 ps margin of paths between flops.

The worst clock-gate enable path (``make gate-enables``, +101.4 ps of setup at SS against +153.1 ps in release 1.1)
runs from ``issue.stage_uop0_n[50]`` through the hazard decision to the enable of ``issue.stage_gate``'s first copy.
The enable net now reaches the gate and its copies, 19.1 fF behind a ``BUFx2`` with 124 ps of slew, and the copy,
sized up to ``ICGx8DC`` by the tree builder, takes 94.6 ps of setup at that slew. The worst enable hold at FF is
+32.3 ps.

Own checks
----------

Every own check passed on r20: floorplan (9 passed, 49.8% after scan insertion against the starting 46%), scan shift
(16 chains of 877 or 878 flops, 1,852 edges at 10 ns), four-state reset, clock report (10 passed), clock gate enables
(599 gates), SLVT share (783 of 59,067 cells, 1.3%), bus plan (19 stages, worst +82.7 ps, from the completion input
register to its station), scan enable (7 passed, hold +45.1 ps at SS and +25.2 ps at FF, 425 buffers for 14,636
pins) and the hand-off views (4 passed). The clock report at SS::

   14037 register clock pins, 40 SRAM clock pins, 340 clock gates and 259 copies of them
   tree depth in cells from clk to a sink: 5 to 6
   register skew, all sinks                           31.8       40.0  pass
   SRAM clock pins, largest gap to the mean           10.6       30.0  pass
   port registers, largest gap to the mean            16.6       30.0  pass

Hold buffers
------------

``make hold-buffers`` counts 2,475 hold buffers after repair, against 3,686 in release 1.1 and 2,642 in release 1.0.
The scan chains change clock-gate branch 1,392 times, one more than the 1,391 that their branches need, because one
chain ends on a flop moved out of its branch so that it ends on no register that samples an input port. 328 buffers
stand on hops between branches, 15 on hops within one. The 1,057 buffers on input ports follow from the minimum
input delay of 0 ps on every port, counted from the mean clock arrival at the registers (doc/integration.rst, Clock:
the port budgets), which this release leaves unchanged. They rose from 887. On the tree builder's estimate, 491 of
the 724 registers that take an input port are clocked after the mean arrival at SS, on average 2.4 ps after it,
against 365 and 1.7 ps in release 1.1, while at FF they come 3.5 ps after it against 4.3 ps. The rise thus goes with
the SS corner, where more port registers now sit after the mean, but it was not traced path by path. Each class keeps its own margin after
repair: ports, SRAM pins and chain heads 12 ps, paths between flops and into gate enables 6 ps, scan hops 4 ps. The
sign-off's worst hold is +18.1, +11.5 and +4.8 ps at SS, TT and FF in both modes.

Clock tree power
----------------

The sign-off puts 4.74 mW into the clock tree at the workload, against 3.50 mW in release 1.1. The tree has fewer
buffers (942 against 972) and less wire (46.6 mm against 52.1 mm), but their power rose from 3.19 to 3.96 mW and that
of the gates from 0.31 to 0.79 mW (sign-off's ``power/instances.tsv``). The copies move the distance from a gate to
its far registers above the gates, into the part of the tree that switches in every cycle, where below one gate it
switched only when the group was written, and each of the 259 copies, sized up to drive its group, switches its
clock input in every cycle.

Before and after
----------------

Release 1.1 from r16 (commit ``2b8853a``), release 1.2 from r20 and the sign-off record of ``515f502``:

======================================== ======================== ========================
figure                                   release 1.1 (r16)        release 1.2 (r20)
======================================== ======================== ========================
synthesized cells                        49,183                   49,183
cells of the final layout                60,081                   59,067
clock gates (copies)                     340 (0)                  340 (259)
clock buffers, clock wire                972, 52.1 mm             942, 46.6 mm
tree depth, clk to a sink                5 to 7 cells             5 to 6 cells
hold buffers after repair                3,686                    2,475
on input ports                           887                      1,057
on scan hops, different branches         1,169                    328
on scan hops, same branch                9                        15
on functional paths                      964                      419
at SRAM pins                             533                      550
other                                    124                      106
scan hops between branches (fewest)      1,963 (1,148)            1,392 (1,391)
cell area of the final layout            10,061 um2               10,187 um2
utilization after scan insertion         49.8%                    49.8%
wire                                     673 mm                   717 mm
power, workload                          48.4 mW                  49.7 mW
macros (of which the limits add)         34.2 mW (24.0)           34.2 mW (24.0)
the rest                                 14.2 mW                  15.5 mW
clock tree                               3.50 mW                  4.74 mW
static IR drop, workload                 0.97% (6.8 mV)           0.95% (6.6 mV)
setup slack at SS, TT, FF                +75.5, +358.2, +441.7 ps +67.0, +333.6, +417.0 ps
hold slack at SS, TT, FF                 +8.9, +10.1, +3.0 ps     +18.1, +11.5, +4.8 ps
register skew at SS, TT, FF              44.8, 37.5, 33.9 ps      31.8, 20.6, 19.5 ps
mean insertion at SS, TT, FF             237.8, 175.0, 140.2 ps   224.4, 164.6, 131.9 ps
SRAM clock pins from the mean, SS        14.6 ps                  10.6 ps
port registers from the mean, SS         19.6 ps                  16.6 ps
clock gate enables, setup SS and hold FF +153.1, +38.0 ps         +101.4, +32.3 ps
SLVT share                               2.0%                     1.3%
mutants, all and control                 30 of 30, 19 of 20       30 of 30, 19 of 20
line and branch coverage                 100%                     100%
======================================== ======================== ========================

The power, the IR drop and the timing through the macros rest on the SRAM's typical-only model and are estimates.

Sign-off
--------

r21 ran ``make signoff`` in a fresh clone of ``515f502`` with an empty build folder: synthesis, the layout, the
hand-off views, the whole sign-off into ``build/signoff/pungwe_seq`` and the project's own checks. Its final DEF is
that of r20, byte for byte (sha256 ``c96fc18b``), and every figure of r20 above repeats. The sign-off::

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence check proved the final netlist, with its 259 gate copies, equal to the synthesized netlist: the next
states of 14,077 registers, the clocks and resets of 14,037 and 614 outputs, with ``scan_en`` at 0. The mutant draw
is caught 30 of 30 and 19 of 20 in control logic, the survivor being number 93 as in release 1.1, and coverage is 100%
of 929 lines and 276 branches. DRC found no violation, with 42,829 markers in 13 rules that stock blocks break too
not judged, on 68 of the die's 336 windows. Every own check passed, with the figures of r20.

r22 ran ``signoff run signoff/pungwe_seq.toml --release --out build/signoff/release`` on the same checkout and build::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true``. No item is open, so signoff/pending is gone, and the own checks of r21
passed on the same build.

``make final`` in fresh clones of release 1.1 (``2b8853a``) and release 1.0 (``830f029``), each with an empty build
folder, gave the final DEFs of r16 and r08, byte for byte (sha256 ``e97cf328`` and ``22c6aae2``), so both releases
still build as they did.

Not covered
-----------

The static drop at the power bound (every macro port clocked in every cycle) is the project's own estimate, not a
sign-off figure, and exceeds 3% on both rails (doc/integration.rst, Power). Release 1.2 leaves the input ports'
minimum delay as the specification sets it, so their hold buffers stay. The trials (r19) did not run the sign-off.
