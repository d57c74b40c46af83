Pungwe-SEQ integration
======================

Pungwe-SEQ is a hard block of the matrix coprocessor. The SoC places two instances of it, one for each coprocessor,
each with its west edge facing the CPU cluster and its east edge abutting the outer-product array. The block is flat,
has one clock and one supply pair, and is delivered as GDS, a scan-inserted netlist, an abstract LEF, a Liberty timing
model for each corner, SPEF for each corner and SDC for each mode. What the block does at its ports is specified in
doc/interface.rst, and how it is built in doc/plan.rst.

The figures below come from run r20 (runs/r20-release-1-2.rst), the final layout of release 1.2, where a section or
table names it, and otherwise from run r15 (runs/r12-release-1-1.rst), the final layout of release 1.1. Release 1.2
changes how the clock tree is built and how hold is repaired (copies of the wide clock gates, a spacing rule on long
clock trunks, scan chains ordered by clock-gate branch, hold margins by class of end), not the function, the netlist,
the ports, the outline or the pins, and its abstract LEF is the same file, byte for byte, as that of r15. The
sections on power, the clock and scan, the hand-off views, the timing model and the open points give the figures
of r20 and r21. The completion report outputs ``in_cpl_valid``, ``in_cpl_data0`` and ``in_cpl_data1`` on the
west edge came with revision 2 of release 1.0.

The sign-off of r20 ran its size, placement, routing, power, IR drop, slack, constraint, exception, clock and
electrical checks, which all passed, and the project's own checks ran on the same layout and all passed. Run r21
rebuilt the same final DEF from a clean checkout of commit ``515f502`` and ran the whole sign-off on it, the testbench
on the netlists, equivalence, DRC and LVS included: ``SIGNOFF PASS`` with 29 checks passed, and the release run r22 on
the same checkout passed as well (runs/r20-release-1-2.rst). Figures carried over from release 1.0
name run r08 or r09 (runs/r08-revision-2.rst, runs/r09-release.rst), and those of release 1.1 run r15 or r16
(runs/r16-release-1-1.rst).

Outline
-------

The block's origin is the south-west corner of the die. The LEF places its origin there (``FOREIGN pungwe_seq 0 0``)
and has no ``SYMMETRY`` statement. The outline was frozen at RTL freeze and did not change with revision 2 or
release 1.1. Every item of the table is unchanged from r13.

====================== ===================================================== ====================================
item                   value                                                 source
====================== ===================================================== ====================================
die                    270.054 x 110.700 um, 29,895.0 um2                    sign-off of r15; LEF ``SIZE``
core                   265.734 x 106.380 um (4,921 sites by 394 rows),       sign-off of r15; flow/settings.tcl
                       lower-left corner at (2.160, 2.160)
macros                 20 ``fakeregfile_64x64``, 8.36 x 28.0 um each, N and  final DEF of r15, of which the
                       FN, in two rows between x 59.886 and 183.526          hand-off GDS is the layout
south macro row        y 2.160 to 30.160                                     final DEF of r15
north macro row        y 80.496 to 108.496                                   final DEF of r15
middle band            50.3 um between the rows                              doc/plan.rst, Floorplan
====================== ===================================================== ====================================

The macros stand in five back-to-back pairs along each row, with their lower-left corners at x 59.886, 68.246,
86.616, 94.976, 113.346, 121.706, 140.076, 148.436, 166.806 and 175.166 um. Inside the block every macro has a 2 um
placement halo, and the rows are cut back 5 um beside the macros (flow/settings.tcl). These keep-outs concern the
block alone. The views define no halo around the outline, so the top's own rules for a hard block apply.

The 2.16 um margin between die and core keeps the core origin on the row grid and on the M4 track grid. The top
should place each instance at an origin at which its own M4, M5, M6 and M9 grids coincide with the block's, so that
the pins and the supply straps fall on its tracks. The pin plan assumes an unflipped instance (N), with the cluster to
its west and the array to its east. A copy flipped about the vertical axis (FN) would put the ingress pins on the east
edge, and one flipped about the horizontal axis (FS) keeps the edges but reverses the bit order along each of them.

Pins
----

Every signal pin lies on the die boundary and reaches 0.084 um (M4, M5) or 0.070 um (M6) into the block. The M4 and
M5 pins are 0.024 um wide and the M6 pins 0.032 um. The west and east groups alternate between M4 and M6 from bit to
bit, in bus-bit order, and each pin is snapped to its layer's track. The exact positions are in the LEF. The table
gives the spans on which flow/pins.tcl placed the groups, as its log reports them for the r15 layout, measured from
the south edge for the west and east groups and from the west edge for the south group. Every pin of the hand-off LEF
lies within them. Spans, positions and layers are unchanged from release 1.0 (r08), and the hand-off LEF of r15 is
the same file, byte for byte, as that of r13.

================= ======================================== ====== ===== ================ ========= ============
group             ports                                    edge   pins  span (um)        step (um) each layer
                                                                                                   (um)
================= ======================================== ====== ===== ================ ========= ============
ingress           ``in_cpl_data0``, ``in_cpl_data1``,      west   505   38.630 to        0.136     0.272
                  ``in_cpl_valid``, ``in_data0``,                       107.540
                  ``in_data1``, ``in_ready``, ``in_valid``
ordering          ``ord_``                                 west   249   3.160 to 36.630  0.134     0.268
egress            ``uop_``                                 east   363   40.015 to        0.186     0.372
                                                                        107.540
completion        ``cpl_``                                 east   194   3.160 to 39.015  0.185     0.370
south             ``scan_in[15:0]``, ``rst_n``, ``clk``,   south  35    x 130.871 to     0.240     M5 only
                  ``scan_en``, ``scan_out[15:0]``                       139.271
================= ======================================== ====== ===== ================ ========= ============

The west edge holds 754 pins. Each group no longer fits in its half of the edge at the closest step that
flow/pins.tcl allows (0.140 um), so the script shares the edge in proportion to the pin counts. The report pins stand
at the south end of the ingress group, nearest the band along which the report bus arrives, and the ingress ports
follow them in the order of the table. Their pin centres in the LEF are:

==================== ======= ================================
port                 bits    y of the pin centres (um)
==================== ======= ================================
``in_cpl_data0``     122     38.700 (bit 0) to 55.184
``in_cpl_data1``     122     55.356 (bit 0) to 71.888
``in_cpl_valid``     2       72.012 and 72.144
``in_data0``         128     72.252 (bit 0) to 89.616
``in_data1``         128     89.724 (bit 0) to 107.088
``in_ready``         1       107.196
``in_valid``         2       107.344 and 107.484
==================== ======= ================================

The ``ord_`` group runs from ``ord_rsp_valid[1]`` at y 3.228 um up to ``ord_bar_close`` at 36.540 um. Because the
pins are snapped to tracks, neighbouring pins on one layer of the west edge are 0.240 or 0.288 um apart on M4 and
0.256 or 0.320 um on M6, and on the east edge 0.336 or 0.384 um on M4 and 0.320 or 0.384 um on M6 (LEF).

The south pins stand in the order of the table from west to east on M5, in the 10 um channel between the two macro
pairs nearest the middle of the edge, with ``clk`` at x 135.084 um (LEF).

Routing over the block
----------------------

Inside the block, signals and the clock use M2 to M7 (r15: no signal net above M7 and no supply net above M9, sign-off
routing check), and the supply grid uses M1, M2 and M5 to M9. The abstract LEF is written with
``write_abstract_lef -bloat_occupied_layers``, which closes every layer that holds any shape over the whole outline.
Its obstructions therefore cover M1 to M9 and the threshold-voltage layers, each with one rectangle from (0, 0) to
(270.054, 110.700). The only routing layer that the LEF leaves open over the block is the kit's pad layer above M9,
which the SoC's signals do not use, so the top routes no signal over the block and takes its wires around it. In the
GDS, M8 and M9 hold only the mesh straps of the block, but the LEF does not open the gaps between them.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the 25 M9 straps of each net in its own mesh, all
running south to north. The straps are read from the hand-off LEF of r15 and are those of release 1.0.

======= ===== ============ ============ ==================================== ======================
net     count width (um)   pitch (um)   x of the straps (um)                 y (um)
======= ===== ============ ============ ==================================== ======================
``VSS`` 25    1.6          10.8         3.36 to 4.96, then every 10.8 up to  2.151 to 108.549
                                        262.56 to 264.16
``VDD`` 25    1.6          10.8         5.96 to 7.56, then every 10.8 up to  2.151 to 108.549
                                        265.16 to 266.76
======= ===== ============ ============ ==================================== ======================

The grid below them is set in flow/settings.tcl and did not change with revision 2 or release 1.1:

=========== ============ ============ =====================================================
layer       width (um)   pitch (um)   role
=========== ============ ============ =====================================================
M1, M2      0.018        0.54         standard-cell rails
M5          0.12         5.4          straps over the rows and over the macros
M6          0.288        21.6         sparse straps; 5.4 um pitch over the macros
M7          0.544        21.6         sparse straps; 4.18 um pitch over the macros
M8, M9      1.6          10.8         mesh; the M9 straps are the supply pins
=========== ============ ============ =====================================================

The top joins the block on its M9 straps, either with M9 straps of its own in the same columns or from above with
V9 vias from the pad layer. Each block strap ends 2.151 um inside the north and south edges, and the LEF's M9
obstruction covers the whole outline, pins included, so a top-level strap that continues a block strap across the
edge overlaps the obstruction over that margin. Neither way was tried with the top's grid, and how its grid generator
and router treat the obstruction over the supply pins is open.

The sign-off judges the static drop at the typical corner (0.70 V) with the power of the testbench's workload, in
which each macro takes its Liberty power at that activity plus the 1.2 mW that the limits add for it. Every M9 strap
is taken as an ideal source over its whole length, so the figures are the drop inside the block alone. The drops of
the two levels add, and the limit is 3% of the supply (21 mV) on each rail.

With the SRAM port clocks gated, the workload no longer bounds the block's power. The macro's Liberty puts its
energy on the clock pins alone, 1.345 pJ for each edge, and the workload is mostly outer products, which never read
the scoreboard banks, while a stream of slice operations in one orientation clocks eight banks in every cycle. The
supply is therefore judged against the block with every macro port clocked in every cycle (doc/plan.rst, Power grid),
which release 1.0 was.

The sign-off measures the drop at the workload's power only. The drop at the bound is the project's own estimate,
made by ``make ir-bound`` with the router's power-grid analysis on the final layout of release 1.2 (r20). The
estimate takes the power of every standard cell from the instance power table of the sign-off of r20
(``power/instances.tsv``, at the workload's activity). Each of the 20 macros gets 4.575 mW on its two clock pins
(1.345 pJ on both edges of every 1.176 ns cycle, from the Liberty and the functional SDC), its leakage and switching
power from the same table (2.62 mW for all 20) and the 1.2 mW of the limits. The analysis runs at the typical
corner with the flow's layer and via resistances, and holds every M9 strap at 0.70 V over its whole length, as the
sign-off does. ``make ir-bound MACRO_POWER=workload`` gives the macros the table's power instead, which puts the
estimate beside the sign-off's own figures for the same layout and power.

=========================== ================= ================= ================== ==================
figure                      workload,         workload,         every port         every port
                            sign-off of r20   own estimate      clocked, release   clocked, release
                                                                1.0, sign-off of   1.2, own estimate
                                                                r08 and r09
=========================== ================= ================= ================== ==================
power                       49.74 mW          49.74 mW          138.2 mW           133.64 mW
macros, with 1.2 mW each    34.22 mW          34.22 mW          118.1 mW           118.12 mW
standard cells              15.52 mW          15.52 mW          20.1 mW            15.52 mW
current at 0.70 V           71.1 mA           71.1 mA           197 mA             190.9 mA
worst static drop, ``VDD``  0.90% (6.33 mV)   1.49% (10.46 mV)  2.30% (16.1 mV)    3.75% (26.26 mV)
worst static drop, ``VSS``  0.95% (6.62 mV)   1.87% (13.12 mV)  2.36% (16.5 mV)    4.67% (32.68 mV)
=========================== ================= ================= ================== ==================

Both columns of the estimate are on the r20 layout. The current is the same on both rails.

======= =============================================== ==================================================
net     place of the worst drop at the bound            place of the worst drop at the workload,
        (own estimate, x, y in um)                      sign-off of r20 (x, y in um)
======= =============================================== ==================================================
``VDD`` vertical scoreboard, segment 5 (152.616, 16.08) queue bank 1, bits 127:64 (72.426, 16.08)
``VSS`` queue bank 0, bits 127:64 (72.426, 94.416)      queue bank 0, bits 127:64 (72.426, 94.416)
======= =============================================== ==================================================

At the workload, the estimate reads the drops at the macros 1.65 times (``VDD``) and 1.98 times (``VSS``) the
sign-off's, at the same two queue macros, while on the standard cells the two agree within about 5% (on the release
1.1 layout, at a clock leaf buffer, the estimate gave 7.19 mV against the sign-off's 6.82 mV). The cause of the
difference at the macros is not known. At the bound the macros take 118.1 of the 133.6 mW, and both worst drops of
the estimate lie at macros, so the estimate there is most likely pessimistic against the sign-off by a similar ratio.
Release 1.0's sign-off gave 16.1 and 16.5 mV at the bound at the same two macros, on the same grid and at 138.2 mW,
which is the estimate's 26.26 and 32.68 mV divided by 1.63 and 1.98. The estimate at the bound is the same on the
release 1.1 and 1.2 layouts to within 0.01 mV, since the grid and the macros did not change and the macros set the
worst drops.

The estimate exceeds the limit of 3% on both rails, and the sign-off has not measured the drop at the bound on a
layout of release 1.1 or 1.2. The share of the limit left for the top therefore still rests on the sign-off's drops
of release 1.0 at the bound:

======= ============================= ================
net     block's drop at the bound     left for the top
        (r08, 138.2 mW)
======= ============================= ================
``VDD`` 2.30% (16.1 mV)               0.70% (4.9 mV)
``VSS`` 2.36% (16.5 mV)               0.64% (4.5 mV)
======= ============================= ================

These are the sign-off's items ``drop/VDD`` and ``drop/VSS`` of r08, and the larger is its figure ``ir_drop_pct``
(2.362%, ``ir_drop_mv`` 16.534), which r09 repeated on the same layout. On those figures the top's grid must deliver
about 191 mA to each instance with at most 4.9 mV of drop on ``VDD`` and 4.5 mV on ``VSS`` at the block's M9 straps,
across all 25 straps of each net. The project's own estimate on the r20 layout leaves no share for the top.

The estimate keeps the standard cells at the workload's power, the clock gates in front of the macro ports included,
since the bound raises only the macros. The table does not split a macro's internal power between its clock and data
pins, so the estimate replaces all of it (7.60 mW for the 20 macros at the workload) by the clock pins' power at the
bound, and the data pins' share of it is left out. The power, the drops and the share left for the top rest on the
SRAM's typical-only model and are estimates.

Clock
-----

``clk`` enters on M5 at the middle of the south edge and drives one tree, which balances the SRAM clock pins with the
registers. The tree drives 340 clock gates, one for each register group that is written as a whole and one for each SRAM
port, enabled by the port's enable, and 259 copies of 106 of the gates, each beside a part of its group
(doc/plan.rst, Clocking and reset). Port budgets are counted from the mean clock arrival at the registers, not from
the ``clk`` pin. The insertion delay below is that mean arrival, measured from the pin.

====== ============================= ============================ ============================ ==============
corner mean arrival at the registers Liberty clock tree path,     port registers from the mean ``clk`` pin
       (ps)                          rising, min to max (ps)      (ps)                         capacitance
                                                                                               (fF)
====== ============================= ============================ ============================ ==============
SS     223.0                         179.0 to 226.4               15.3                         8.98
TT     164.0                         134.8 to 167.1               9.9                          9.16
FF     131.9                         108.1 to 136.3               10.3                         9.44
====== ============================= ============================ ============================ ==============

The arrivals and the port-register spread come from the sign-off report of r20 (figures
``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``, items ``port_skew/func/*``, each against a limit of
58.8 ps). The clock tree paths and the pin capacitance come from the Liberty views of r20, at an ideal transition on
``clk``. The sign-off's clock check passes on r20. It also records a clock skew of 28.8 ps, which it does not judge,
and a clock-pin slew of 38.4 ps at TT.

The project's own clock check passes on r20. With its own extraction, the skew over all register clock pins is
31.8 ps at SS, 20.6 ps at TT and 19.5 ps at FF, against the 40 ps that the tree builder is given (44.8, 37.5 and
33.9 ps in release 1.1). At SS the port registers lie within 16.6 ps and the SRAM clock pins within 10.6 ps of the
mean, against 30 ps for each, and the clock-pin slew at TT is 41.4 ps. Thirteen clock gates and copies stand on port
paths, with 116.5 to 199.2 ps of latency at SS. ``make gate-enables`` times the enables of all 599 gates and copies,
with +101.4 ps of setup at SS and +32.3 ps of hold at FF on r20.

Because the budgets count from the mean arrival, the cluster and the array get their full share of the cycle only
when the top clocks their registers at the time when the block's own registers are clocked. The top's tree must
therefore reach the block's ``clk`` pin one insertion delay ahead of the cluster's and the array's registers on these
interfaces, as given by the clock tree paths of the Liberty view at each corner. The budgets are:

============================== ========== ========== ========= =========================
ports                          mode       delay (ps) load (fF) driver
============================== ========== ========== ========= =========================
``in_``, ``ord_`` (west)       ``func``   0 to 470   10        ``BUFx4_ASAP7_75t_L``
``uop_``, ``cpl_`` (east)      ``func``   0 to 420   4         ``BUFx4_ASAP7_75t_L``
south ports                    ``func``   0 to 470   4         ``BUFx4_ASAP7_75t_L``
every port                     ``shift``  0 to 2000  as above  ``BUFx4_ASAP7_75t_L``
============================== ========== ========== ========= =========================

The delay is the outside share of the cycle, minimum to maximum, for inputs and outputs alike. The ``in_`` budget
covers the report outputs. The period is 1,176 ps in ``func`` and 10 ns in ``shift``, with 35 ps of setup and 8 ps of
hold uncertainty in both (signoff/pungwe_seq.limits.toml, constraints/).

Completion reports
------------------

The block forwards the array's status (``cpl_data[95:7]``) to the cluster as completion reports. doc/interface.rst
(Completion reports) gives the report word and the rules in full. The cluster must design for these:

* The channel has no ready, and a report cannot be refused. The block takes two completions in every cycle, so the
  cluster must take two reports in every cycle, one on each lane of ``in_cpl_valid``.
* A completion accepted at edge *c* on lane *l* gives its report on lane *l* in the cycle after edge *c* + 2. The
  latency is exactly 2 in every cycle, whatever the traffic (the testbench's ``FIGURE report_latency_cycles 2`` on
  the RTL of r15, and in the sign-off of r16).
* A lane's ``in_cpl_data`` word changes only at an edge that puts a report on that lane and holds its value between
  reports, through a reset too. It is unknown after power-up until the first report on its lane, so it is read only
  with its valid bit.
* Each instruction of classes 1 to 5 gets exactly one report with ``last`` set, after all its micro-ops have
  completed. When both lanes end one instruction at one edge, ``last`` is on lane 1 only. Configuration packets and
  unlisted classes get no report. A reset can end an instruction without ``last`` (`Reset`_).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is the only reset and passes a two-flop pipeline at the south
edge. With edge *a* the first edge that samples ``rst_n`` low and edge *b* the first after it that samples it high,
the internal reset is asserted from edge *a* + 1 until edge *b* + 1. Its port budget is that of the south ports.
doc/interface.rst (Clock and reset) states the behaviour edge by edge. What the SoC must provide, and what it sees,
follows from it:

* ``rst_n`` stays low for at least four edges.
* The array is not reset with the block. ``rst_n`` must stay low until the array has completed or discarded every
  micro-op that the block issued before the reset, so that no completion of an earlier micro-op arrives after edge
  *b*.
* ``in_ready`` and ``ord_ready`` are low from edge *a* + 1 and rise in the cycle after edge *b* + 2. A transfer or
  request accepted in that first cycle is handled as in an idle block.
* A ready output is high in the cycle after edge *x* only when edges *x* − 2 and *x* − 1 both sampled ``rst_n`` high.
  When ``rst_n`` is sampled high at only *g* edges (*b* to *b* + *g* − 1) between two low periods, the ready outputs
  are high after edges *b* + 2 to *b* + *g* only, which is one cycle for *g* = 2 and none for *g* = 1. A transfer or
  request taken in such a cycle is accepted at edge *a* + 1 of the second low period, so the second reset
  discards it.
* ``uop_valid``, ``ord_rsp_valid`` and ``in_cpl_valid`` are low from edge *a* + 1, and a micro-op on the east port
  that was not taken by then is withdrawn, even while ``uop_ready`` is low.

Reset cancels all work in the block:

====================== ==========================================================================================
work                   what the reset does
====================== ==========================================================================================
instructions           those accepted at edge *a* + 1 or earlier that have not left the east port are discarded
``last``               every instruction whose report with ``last`` set was not given by the cycle after edge *a* is
                       cancelled. It may have had reports without ``last``, and it gets no more, so the cluster
                       must treat it as ended without ``last``.
reports                no completion presented from edge *a* − 1 to edge *b* + 1 gives a report, completions
                       presented from edge *a* + 1 to edge *b* + 1 are dropped, and every report still in the
                       pipeline is cancelled
barriers               every open barrier is cancelled. The cluster opens again those that it still needs and never
                       closes a cancelled one.
core requests          a request accepted from edge *a* − 1 to edge *b* + 2 gets no reply. The cluster presents
                       again those that it still needs.
tags and registers     micro-op tags restart at 0, and the configuration and predicate registers take their reset
                       values
====================== ==========================================================================================

The testbench's reset test, which resets the block in mid-traffic, passed on the RTL of r15 (bench check on commit
``62f07bf``), and in the sign-off of r16 on the RTL, the synthesized netlist and the final netlist of that layout.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, which hold all 14,037 flops. The chains
are stitched in the layout after global placement, each in a vertical strip of the block, and reordered once the clock
tree is built. The RTL therefore ties ``scan_out`` low, and the scan-inserted netlist of the hand-off is the reference
for test. The reorder takes the flops of one clock-gate branch together, branches in the order of their mean clock
arrival, latest first, so the order of the flops differs from that of release 1.1. A chain never ends on a register
that samples an input port. The ASAP7 scan flop has an inverted output only, so a chain with an odd number of flops
inverts.

========================================= ======= ======================
chains                                    flops   ``scan_out`` gives
========================================= ======= ======================
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14       877     the inverted bit
3, 6, 9, 12, 15                           878     the bit as shifted in
========================================= ======= ======================

The lengths and polarities come from the project's scan shift simulation of the r20 layout's scan-inserted netlist,
the file that ``make handoff`` copies as the hand-off netlist (``make scan-sim``: ``16 passed, 0 failed``, 1,852
edges at 10 ns with ``scan_en`` high, in the own checks of r20). They are unchanged from release 1.0.

In functional operation ``scan_en`` is held low, and the functional constraints hold it at 0. The chains shift in mode
``shift`` at 10 ns with ``scan_en`` high. The shift constraints leave ``scan_en`` free, so its tree of 425 buffers to
the 14,636 SE pins (14,037 scan flops and the test enables of 599 clock gates and copies) is timed as an input with
the 2 ns budget. On r20 the project's scan enable report gives a hold slack of +45.1 ps at SS and +25.2 ps at FF at
those pins and a worst transition of 155.3 ps against the limit of 320 ps, and the sign-off's worst setup path in
shift mode is that of ``scan_en``, with 7.152 ns of slack at SS. The top must therefore have ``scan_en`` settled within 2 ns of the
mean clock arrival at the registers and must not change it before that arrival. A capture at 1,176 ps right after a
change of ``scan_en`` is not constrained in either mode.

Rules the cluster and the array keep
------------------------------------

The block relies on these rules, and the testbench asserts them. doc/interface.rst states each in full.

=========== ======================================================================================================
side        rule
=========== ======================================================================================================
cluster     Slot 1 of ``in_valid`` is high only with slot 0. A transfer counts at an edge where ``in_ready`` and
            ``in_valid[0]`` are high.
cluster     A core operation is presented on the ``ord_`` port no earlier than the cycle after every older
            streaming memory instruction was accepted on the ``in_`` link. A stalled request is presented again.
cluster     A barrier is opened no later than the cycle in which the first younger streaming instruction is
            accepted. At most four barriers are open at once, and ``ord_bar_close`` is never presented with none
            open. Requests and barrier events count only at an edge where ``ord_ready`` is high.
cluster     Every report is taken, two in every cycle (`Completion reports`_).
array       The array takes both lanes at an edge where ``uop_ready`` and ``uop_valid[0]`` are high. Until then
            the block holds them, except at a reset. Lane 1 is valid only with lane 0 and holds the younger one.
array       The array returns exactly one completion for every micro-op taken, at least one cycle after it was
            taken, in any order, and never the tag of a micro-op that was not taken. Completions cannot be
            refused.
array       The two lanes of ``cpl_valid`` never carry the same tag at one edge, and lane 1 never carries a tag
            already completed.
array       The array keeps ``cpl_data[95:7]`` as its status for the cluster. The block forwards it unchanged in
            ``in_cpl_data[88:0]`` and does not read it.
SoC         ``rst_n`` follows the drain and length rules of `Reset`_.
=========== ======================================================================================================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database and runs ``make handoff-check``.
The check reads the RTL top's port list and compares the LEF and each Liberty file with it. In the LEF every port bit
must be a signal pin with the right direction and a shape, no other signal pin may stand, and the power and ground
pins must be on M9 alone. In each Liberty file every port must be a pin or bus with the right direction and width, a
bus must list its bits in the RTL's order, and no other pin may stand. ``make handoff-selftest`` shows the check
failing on a LEF with one pin renamed and on a Liberty file with one bus reversed. It was not run on the views of
r15 or r20.

On the views of r20 the check gave ``4 passed, 0 failed``, as on r15: 1,346 signal pins for 1,346 port bits and
2 supply pins in the LEF, and 33 pins and buses (25 buses) for 33 ports in each of the three Liberty files. The build
of r20 ran only ``make handoff-check``, which writes the LEF, Liberty and SPEF files again but not the GDS, the
netlist or the SDC files, so its build folder kept those of release 1.1. Run r21 wrote every view from a final
database that is the same file, byte for byte, as that of r20. Its LEF, Liberty and SPEF files are those of r20, byte
for byte, its GDS differs from the final GDS of r20 only in the dates of the library and cell records, and its netlist
is the file that the scan shift simulation of r20 ran on. The figures of the GDS, netlist and SDC files below are
those of r21.

========================================== ====================================== ==================================
view                                       how it is made                         what checks it
========================================== ====================================== ==================================
``pungwe_seq.gds``                         copy of the final GDS, merged from     DRC and LVS by tracing
                                           the final DEF and the cells' GDS       passed on the GDS of r21
                                                                                  (same bytes as its final GDS)
``pungwe_seq.v``                           written from the final database        scan shift simulation (the same
                                           without fillers and taps, scan chains  file, r20). Sign-off equivalence
                                           included                               passed on the layout of r21
``pungwe_seq.lef``                         ``write_abstract_lef                   ``make handoff-check``
                                           -bloat_occupied_layers`` on the final
                                           database
``pungwe_seq_SS.lib``, ``_TT``, ``_FF``    ``write_timing_model``, each corner in ``make handoff-check``
                                           a session of its own (estimates)
``pungwe_seq_SS.spef``, ``_TT``, ``_FF``   extracted in each corner's session     none
                                           before its timing model
``pungwe_seq_func.sdc``, ``_shift``        each mode's constraints from           ``make handoff`` fails if either
                                           constraints/, read on the final        file sources another
                                           database with the tree built and
                                           written out resolved
========================================== ====================================== ==================================

The three Liberty views rest on the SRAM's typical-only model, because every corner's session reads the macro's one
typical Liberty file, with the 10% derate of the constraints. They are estimates wherever a path touches a macro, their
``minimum_period`` included.

The SDC files are self-contained and source no other file. flow/handoff_sdc.tcl reads each mode's constraints on the
final database with the tree built, where each port budget is set against the mean clock arrival at the registers,
and writes them out with ``write_sdc``. Every port delay then names one register clock pin as its reference pin, the
one whose arrival was nearest the mean in that session (``egress.buffer_entry[3].uop0[102]$_DFF_P_/CLK`` in both
files of r21), and the clock is propagated. The files state the period, uncertainties, derates, drivers and loads of
`Clock`_ bit by bit, and the functional file holds ``scan_en`` at 0. Apart from the reference pin they are the files
of release 1.1, line for line. The driving cell stands on ``clk`` too, and a top that drives the pin from its own tree
must leave it out. The session read the SS libraries and no extracted parasitics. On the sign-off's timing of r20
that pin is clocked 3.5 ps after the mean arrival at SS, 2.9 ps after it at TT and 2.6 ps after it at FF (its
arrival at the pin against the figures ``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``), so the hand-off
SDC places every port budget that much later than the budgets that the sign-off judged. On r15 the reference pin of
that session (``issue.entry[15].held_order[4]$_DFF_P_/CLK``) lay 12.7 ps after the mean at SS, 5.7 ps at TT and
1.0 ps at FF.

The three SPEF files are one extraction. The kit gives one set of RC rules (``rcx_patterns.rules``), which serves the
slow and the fast corner alike, and each corner's session extracts the final database with it. The sign-off of r20
extracts with the same rules, and its SS, TT and FF files are byte for byte equal. The hand-off files of r20 are not
(their SHA-256 sums differ, and the TT and FF files have 4 and 6 lines more than the SS file, of about 3.89 million).
Of their 62,870 nets, 66 differ between SS and FF (2,390 lines) and 54 between SS and TT (1,768 lines), in the
numbering of the nodes of a coupled net and in how a few nets are split into segments. Every net has the same total
capacitance in all three files, and the net capacitances add to 137.250 pF in each (126.970 pF on r15). The
differences are those between runs of one extraction, not corners, so a top must take the same parasitics at the slow
and the fast corner, with no RC spread between them.

What was not checked:

* The kit has no LVS deck, so the sign-off traces metal and vias to the cells' pins and extracts no device, with the
  SRAMs taken as their LEF pins. Its DRC deck ran on 68 of the die's 336 windows, and 42,829 markers in 13 rules that
  stock blocks break too were not judged (r21).
* In the sign-off of r21 the layout's netlist was proved equal to the synthesized netlist and to the RTL, with
  ``scan_en`` at 0: 14,077 registers' next states, 14,037 clocks and resets and 614 outputs. The hand-off netlist, written from the same database, is not compared by the
  sign-off. The equivalence check of CI (``make equiv``) proved the placed netlist of r15's flow, before the clock
  tree, equal to the RTL with ``scan_en`` at 0. The placed DEF of r20 is that of r16, byte for byte, and the clock
  gate copies are made after it, so only the sign-off's check covers them. ``scan_out`` is covered only by the scan
  shift simulation.
* Nothing compares the LEF's pin positions, layers and size with the floorplan, or its obstructions with the layout.
  The LEF has no antenna data, and the kit has no antenna rules.
* The timing models were not compared with the sign-off's timing. Whether their constraint arcs include the 35 ps and
  8 ps uncertainties of the SDC was not checked.
* No check reads the SPEF files or the hand-off SDC files. The sign-off reads constraints/ directly.

Timing model
------------

Each Liberty view holds one cell, ``pungwe_seq``, in a library named after its corner (``pungwe_seq_SS`` and so on).
It was written with ``write_timing_model`` from the final database and its freshly extracted SPEF, in a session that
read only that corner's cell libraries and the macro's. The session read a copy of the functional constraints with
every ``set_driving_cell`` removed, because ``write_timing_model`` counts a driving cell into every arc. It also set
the clock tree as built before reading the constraints, so the port delays count from the mean clock arrival. Each
corner has a session of its own because a session with several corners gives every view the slow clock-to-output,
which hides hold misses at the top.

Every arc is referred to the ``clk`` pin and so contains the insertion delay. An input has a setup and a hold arc to
``clk``. An output has two clock-to-output arcs. The one with ``sdf_cond`` set to ``1'b1`` holds the earliest times,
and the other the latest. ``clk`` carries ``min_clock_tree_path`` and ``max_clock_tree_path``, a ``min_pulse_width``
and a ``minimum_period``, which is the period less the worst setup slack inside the block in that session. The table
gives the worst arc of each port group, at ideal transitions and at the budget's load of `Clock`_ (views of r20).

===================================== ================== ========= ========= =========
ports                                 arc                SS (ps)   TT (ps)   FF (ps)
===================================== ================== ========= ========= =========
``in_valid``, ``in_data0/1``          setup, largest     246.8     163.0     118.5
``in_valid``, ``in_data0/1``          hold, largest      130.5     100.5     88.8
``ord_`` inputs                       setup, largest     90.6      49.0      31.0
``ord_`` inputs                       hold, largest      127.0     99.5      86.1
``uop_ready``                         setup              127.4     78.0      51.8
``uop_ready``                         hold               118.1     91.1      82.2
``cpl_valid``, ``cpl_data0/1[6:0]``   setup, largest     59.4      35.1      21.9
``cpl_valid``, ``cpl_data0/1[6:0]``   hold, largest      126.1     95.3      83.7
``cpl_data0/1[95:7]``                 setup, largest     −16.2     −23.4     −25.4
``cpl_data0/1[95:7]``                 hold, largest      146.3     110.6     90.5
``rst_n``                             setup              −45.4     −43.6     −40.5
``rst_n``                             hold               129.8     98.2      84.7
``scan_in``                           hold, largest      150.7     109.4     91.2
``in_ready``, ``ord_`` outputs        latest             658.9     473.6     370.8
``in_ready``, ``ord_`` outputs        earliest           318.9     235.5     188.7
``in_cpl_valid``, ``in_cpl_data0/1``  latest             427.9     304.0     236.4
``in_cpl_valid``, ``in_cpl_data0/1``  earliest           303.0     222.7     177.4
``uop_valid``, ``uop_data0/1``        latest             589.0     434.2     349.7
``uop_valid``, ``uop_data0/1``        earliest           315.6     230.5     181.7
``scan_out``                          latest             478.6     344.4     269.9
``clk``                               ``minimum_period`` 1,118.1   844.2     709.2
===================================== ================== ========= ========= =========

The hold arcs are large because they are referred to the pin. Referred to the mean clock arrival at the registers,
which is one insertion delay later, every hold arc of the table is negative, so an input may change from that arrival
on, as the minimum budget of 0 ps states. A top whose tree meets the block as `Clock`_ describes sees the budgets that
the sign-off judged. The latest ``in_cpl_`` output arc is now that of ``in_cpl_valid[1]``, where on r15 it was a data
bit at 374.1 ps. With the west report output registers beside their pins, it is still about 180 ps earlier at SS than
in release 1.0 (605.1 ps, views of r08). The latest ``uop_`` arc is that of ``uop_valid`` (589.0 ps at SS), and the
``uop_data`` bits leave by 404.3 ps.

The model has these limits:

* It covers mode ``func`` alone. ``scan_en`` is held at 0 there and has no arc, so neither shift timing nor the
  ``scan_en`` tree is in any view. Shift at the top must be timed with the block's netlist and SPEF and the shift SDC.
* Paths inside the block appear only through ``minimum_period``, and hold inside the block is not modelled. The view
  sessions of r20 read a worst setup slack of 57.9 ps at SS and a worst hold slack of 20.5 ps at SS, 11.8 ps at TT and
  5.2 ps at FF, against the sign-off's +67.0 ps of setup and 18.1, 11.5 and 4.8 ps of hold. Hold at the top is
  therefore best confirmed by flat timing of both netlists with their SPEF.

Open points
-----------

* The M9 supply straps end 2.151 um inside the north and south edges, under the LEF's M9 obstruction, and the way the
  top's grid joins them has not been tried (`Power`_).
* The LEF closes M1 to M9 over the whole block, so the top has no routing over it, although the layout leaves room
  between the mesh straps on M8 and M9.
* The three SPEF files are one extraction, so the views give the top no RC corners (`Hand-off views`_).
* The reference pin of the hand-off SDC is clocked 3.5 ps after the mean arrival that the port budgets were signed
  off against at SS, 2.9 ps after it at TT and 2.6 ps after it at FF (r20).
* With every macro port clocked in every cycle, the project's own estimate of the static drop is 3.75% on ``VDD``
  and 4.67% on ``VSS``, over the 3% limit, and the sign-off does not measure that case. The estimate reads the
  workload's drops at the macros 1.65 and 1.98 times the sign-off's, for a cause not found, so the share left for the
  top rests on release 1.0's sign-off at the bound (`Power`_).
* The timing views, the power and the IR drop rest on the SRAM's typical-only model and are estimates.
