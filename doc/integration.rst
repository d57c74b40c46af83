Pungwe-SEQ integration
======================

Pungwe-SEQ is a hard block of the matrix coprocessor. The SoC places two instances of it, one for each coprocessor,
each with its west edge facing the CPU cluster and its east edge abutting the outer-product array. The block is flat,
has one clock and one supply pair, and is delivered as GDS, a scan-inserted netlist, an abstract LEF, a Liberty timing
model for each corner, SPEF for each corner and SDC for each mode. What the block does at its ports is specified in
doc/interface.rst, and how it is built in doc/plan.rst.

The figures below come from run r23 (runs/r23-release-1-3.rst), the final layout of release 1.3 (final DEF sha256
``4b2317f8``), where a section or table names it, and otherwise from run r15 (runs/r12-release-1-1.rst), the final
layout of release 1.1. Release 1.3 adds 60 groups of spare cells to the layout (`Spare cells`_) and a metal-only ECO
stage to the flow. It changes neither the function, the synthesized netlist, the ports, the outline nor the pins, and
its abstract LEF is the same file, byte for byte, as those of r15 and r20. The sections on power, the clock, the
spare cells, scan, the hand-off views, the timing model and the open points give the figures of r23. The completion
report outputs ``in_cpl_valid``, ``in_cpl_data0`` and ``in_cpl_data1`` on the west edge came with revision 2 of
release 1.0.

The sign-off of r23 ran every check on that layout, the testbench on the netlists, equivalence, DRC and LVS
included: ``SIGNOFF PASS`` with 29 checks passed. The project's own checks ran on the same layout and all passed.
Figures carried over from release 1.0 name run r08 or r09 (runs/r08-revision-2.rst, runs/r09-release.rst), those of
release 1.1 run r15 or r16 (runs/r16-release-1-1.rst), and those of release 1.2 run r20 or r21
(runs/r20-release-1-2.rst).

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
the same file, byte for byte, as those of r13, r20 and r23.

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
``write_abstract_lef -bloat_occupied_layers`` and then opened again on M8 and M9 by scripts/abstract_open.py. It
closes M1 to M7, V1 to V6 and the threshold-voltage layers over the whole outline, so the top routes no signal over
the block. On M8 it obstructs only the block's own M8 straps (10 of each net, 1.6 um wide at a 10.8 um pitch), on V7
and V8 only their footprints (V8 cut back where a strap crosses a supply pin), and on M9 nothing: the M9 straps are
the supply pins, and no obstruction lies over them. The gaps between the M8 straps, at least 6.6 um, are open to the
top's grid. Since release 1.6 both layouts' abstracts are written this way; release 1.5's hand-off LEF so written is a
new revision of its views, with its layout unchanged.

``make test-top`` shows that a top-level grid joins the block's supply pins. flow/test_top.tcl places the abstract
in a top with a 20 um margin, builds M8 straps in the gaps between the block's M8 straps and M9 straps over the
block's M9 pins with the grid tool, and adds the M8 to M9 vias onto the pins with a macro grid on the instance that
holds only that connection: the grid tool alone cuts the top's M9 straps short of the block's pins and joins none of
them. The router's grid check must find each net connected, and every block M9 pin must carry vias of its own net,
with no top shape on a block strap or on a pin of the other net. On release 1.5's abstract 25 of 25 pins of each net
are reached (225 vias on ``VDD``, 250 on ``VSS``), and on the compact layout's 21 of 21 (189 and 210).
``make test-top-selftest`` shows the check failing on a grid shifted half a pitch off the pins, on a top strap laid
over a block strap, on the closed abstract and on an abstract whose ``VDD`` pin has moved off the block's vias. No
DRC of the top and no drop analysis of the top's grid were run.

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

The grid below them is set in flow/settings.tcl and flow/pdn.tcl. Its layers and pitches are those of release 1.0;
since release 1.5 the east bank of each macro pair has its own M5 and M7 straps (`Release 1.5 at 1.0 GHz`_):

=========== ============ ============ =====================================================
layer       width (um)   pitch (um)   role
=========== ============ ============ =====================================================
M1, M2      0.018        0.54         standard-cell rails
M5          0.12         5.4          straps over the rows and over the macros
M6          0.288        21.6         sparse straps; 5.4 um pitch over the macros
M7          0.544        21.6         sparse straps; 4.18 um pitch over the macros
M8, M9      1.6          10.8         mesh; the M9 straps are the supply pins
=========== ============ ============ =====================================================

The top joins the block on its M9 straps, from its own M8 straps through V8 vias onto the pins, as ``make test-top``
does (`Routing over the block`_), or with M9 straps of its own in the same columns. Each block strap ends 2.151 um
inside the north and south edges.

The sign-off judges the static drop at the typical corner (0.70 V) with the power of the testbench's workload, in
which each macro takes its Liberty power at that activity plus the 1.2 mW that the limits add for it. Every M9 strap
is taken as an ideal source over its whole length, so the figures are the drop inside the block alone. The drops of
the two levels add, and the limit is 3% of the supply (21 mV) on each rail.

With the SRAM port clocks gated, the workload no longer bounds the block's power. The macro's Liberty puts its
energy on the clock pins alone, 1.345 pJ for each edge, and the workload is mostly outer products, which never read
the scoreboard banks, so it clocks few of the 40 macro ports in a cycle. The plan therefore judges the supply against
the block with every macro port clocked in every cycle (doc/plan.rst, Power grid).

That bound lies above what the function can sustain. Each scoreboard orientation has one read and one write in a
cycle and a slice operation needs two of each, so slice operations that alternate between the orientations clock
both ports of all 16 scoreboard banks, 32 ports in every cycle. The queue starts at most one read in a cycle, and
since decode takes one instruction in a cycle, it is written once for each instruction, so its four macros average
about half of their eight ports. The function therefore allows about 36 clocked ports in a cycle. This ceiling is
reasoned from the RTL and was not measured.

Three figures describe the drop:

* The sign-off at the workload, by its ``ir`` check with signoff/pungwe_seq.toml.
* The sign-off at a stress run, by ``make stress-power``. It runs the sign-off's ``bench``, ``power`` and ``ir``
  checks with signoff/pungwe_seq_stress.toml into an output folder of its own, and then counts the clocked macro
  ports in a cycle from that run's activity (scripts/macro_ports.tcl). The configuration's workload is the stress
  bench tb/stress/pungwe_seq_stress_tb.sv, in which the cluster offers two slice reads in every cycle for 2,000
  cycles, slot 0 horizontal and slot 1 vertical, and the array takes every micro-op. The signed-off configuration,
  the testbench and its model are not changed by it.
* The project's own estimate at the bound, by ``make ir-bound``.

The estimate runs OpenROAD's power-grid analysis, which the sign-off runs, on the final DEF. It takes the power of
every standard cell from the sign-off's instance power table (``power/instances.tsv``, at the workload's activity).
Each of the 20 macros gets 4.575 mW on its two clock pins (1.345 pJ on both edges of every 1.176 ns cycle, from the
Liberty and the functional SDC), its leakage and switching power from the same table (2.62 mW for all 20) and the
1.2 mW of the limits. The analysis runs at the typical corner with the kit's layer and via resistances (the flow's
for M8 and M9), and holds every M9 strap at 0.70 V over its whole length, as the sign-off does. ``make ir-bound
MACRO_POWER=workload`` gives the macros the table's power instead, which puts the estimate beside the sign-off for
the same layout and power. On r23 it reads 6.78 mV on ``VDD`` and 7.40 mV on ``VSS`` there, against the sign-off's
6.8 and 7.4 mV.

================================ ========================= ========================= =========================
figure                           sign-off, workload (r23)  sign-off, stress run      own estimate, bound (r23)
                                                           (r26, r23 layout)
================================ ========================= ========================= =========================
made by                          the sign-off's ``ir``     ``make stress-power``     ``make ir-bound``
                                 check
macro ports clocked in a cycle   3.30 of 40                34.34 of 40               40 of 40
power                            49.67 mW                  122.09 mW                 133.56 mW
worst static drop, ``VDD``       0.97% (6.8 mV)            2.23% (15.58 mV)          2.27% (15.88 mV)
worst static drop, ``VSS``       1.06% (7.4 mV)            2.27% (15.87 mV)          2.32% (16.24 mV)
left for the top, ``VDD``        2.03% (14.2 mV)           0.77% (5.42 mV)           0.73% (5.12 mV)
left for the top, ``VSS``        1.94% (13.6 mV)           0.73% (5.13 mV)           0.68% (4.76 mV)
================================ ========================= ========================= =========================

The clocked ports come from ``tclsh scripts/macro_ports.tcl`` on the activity file of each sign-off run. In the
stress run every scoreboard bank's read port is clocked in 0.997 to 0.998 of the cycles and its write port in 0.912,
and each queue macro's ports in 0.457 and 0.489. The stress run puts 105.38 mW into the macros (24.00 mW of it from
the limits) and 16.71 mW into the rest, 5.28 mW of it in the clock tree, and its worst drops lie at the vertical
scoreboard's segment 5 on ``VDD`` (152.616, 16.080) and the horizontal scoreboard's segment 3 on ``VSS`` (125.886,
94.416). At the workload the macros take 34.22 mW of the 49.67 mW, and the current is 71.0 mA on each rail. At the
bound they take 118.12 mW (91.50 mW on their clock pins, 2.62 mW of leakage and switching and 24.00 mW from the
limits), the standard cells keep the workload's 15.45 mW, and the current is 190.8 mA on each rail.

======= ============================================== ==============================================
net     place of the worst drop, sign-off at the       place of the worst drop, own estimate at the
        workload (r23, x, y in um)                     bound (r23, x, y in um)
======= ============================================== ==============================================
``VDD`` clock buffer ``clkbuf_leaf_35_clk``            vertical scoreboard, segment 5 (152.616, 16.080)
        (214.92, 60.75)
``VSS`` clock buffer ``clkbuf_leaf_35_clk``            queue bank 0, bits 127:64 (72.426, 94.416)
        (214.92, 60.48)
======= ============================================== ==============================================

Up to release 1.2 the estimate ran the router's grid analysis, and at the workload it read the drops at the macros
1.65 to 1.98 times the sign-off's. Both analyses took the same power, sources and resistances. They differ in where a
macro's current enters the grid. OpenROAD's analysis, which the sign-off runs, injects a macro's current at one node
that is joined to every supply stripe of the macro, so the current divides by each stripe's resistance to the grid
and the macro has one voltage. The router's analysis gives each of the macro's M4 supply stripes (18 on ``VDD``, 19
on ``VSS``) an even share, spread along the stripe, with no tie between the stripes, and reports the worst stripe.
Each stripe reaches the grid through the M5 straps of its net over the macro, which meet the M6 straps every 5.4 um,
so a stripe that lies away from an M6 strap drives its current along the M5 strap. At the worst macro of r20 the
M5 strap alone gave 4.60 of the router's 10.5 mV on ``VDD`` and 6.87 of its 13.25 mV on ``VSS``. At the standard
cells the two analyses agreed within about 5%. The estimate now runs OpenROAD's analysis and reads the Liberty and
SDC files as text, because the analysis gave other drops in a session with Liberty loaded. On r20 it read the
sign-off's drops within 2% at every macro and every standard cell, both at the workload and at the power of a
stress run.

The two current models bracket the real macro, whose internal grid is neither ideal nor absent. The sign-off's model,
which the estimate follows, ties all of a macro's supply pins as an ideal internal grid would, and the router's
assumes no internal grid at all. The estimate at the bound agrees with release 1.0's sign-off at the bound on the
same grid, 16.1 mV on ``VDD`` and 16.5 mV on ``VSS`` at 138.2 mW (r08, r09).

On the estimate at the bound, the top's grid must deliver about 191 mA to each instance with at most 5.12 mV of drop
on ``VDD`` and 4.76 mV on ``VSS`` at the block's M9 straps, across all 25 straps of each net. The estimate keeps the
standard cells at the workload's power, the clock gates in front of the macro ports included, since the bound raises
only the macros. The table does not split a macro's internal power between its clock and data pins, so the estimate
replaces all of it (7.60 mW for the 20 macros at the workload) by the clock pins' power at the bound, and the data
pins' share of it is left out. The power, the drops and the share left for the top rest on the SRAM's typical-only
model and are estimates.

``make ir-stripes`` runs the same estimate in the router's analysis, and gives for every macro the part of its drop
that falls along its own M5 strap, from the current of each piece of the strap (r42). On both current grids at the
bound it reads:

============ ======== ========================== ========================== ========================== =============
layout       macro    router's model, ``VDD``    router's model, ``VSS``    sign-off's model           bar
             power                                                          (``make ir-bound``)
============ ======== ========================== ========================== ========================== =============
release 1.5  1.2 mW   14.78 mV (2.11%), 6.99 mV  18.34 mV (2.62%), 10.26 mV 11.14 mV ``VDD``,          15.0 mV
                      on the strap               on the strap               10.80 mV ``VSS``           ``VDD``,
                                                                                                       15.4 mV
                                                                                                       ``VSS``
release 1.5  1.41 mW  15.24 mV (2.18%), 7.21 mV  18.91 mV (2.70%), 10.58 mV 11.49 and 11.14 mV
                      on the strap               on the strap
compact      1.2 mW   14.81 mV (2.12%), 7.00 mV  18.26 mV (2.61%), 10.23 mV 11.14 and 10.80 mV         13.8 mV
                      on the strap               on the strap                                          ``VDD``,
                                                                                                       14.3 mV
                                                                                                       ``VSS``
compact      1.41 mW  15.27 mV (2.18%), 7.22 mV  18.84 mV (2.69%), 10.55 mV 11.48 and 11.14 mV
                      on the strap               on the strap
============ ======== ========================== ========================== ========================== =============

Every figure of both models is within 3% (21 mV) for the block alone. The router's model misses the block's bar on
``VSS`` in both layouts by 2.9 to 4.5 mV, on ``VDD`` in the compact layout by 1.0 and 1.5 mV, and on ``VDD`` in
release 1.5 with 1.41 mW a macro by 0.24 mV. With the top's drop of DR-22 and DR-29 at 224 mA, its total exceeds
21 mV on both rails of both layouts (up to 25.5 mV, compact ``VSS``). In every macro the largest drop along a strap
lies at the northmost stripe, and at the worst macros the worst node lies at the far end of that stripe. The macro
grid's last M6 strap lies 5.05 um (``VSS``) and 4.67 um (``VDD``) below the bank's north edge, so the three
northmost stripes of each net feed the M5 strap from one side over 4.79 and 3.64 um, and about half of the drop
(10.2 and 7.0 mV) falls along that strap. The two layouts have the same grid over the macros and read alike. The
miss stays open for the next release's grid (`Open points`_).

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
SS     224.5                         184.8 to 230.0               13.1                         7.06
TT     166.3                         138.8 to 171.9               10.5                         7.24
FF     134.4                         113.0 to 140.8               9.4                          7.51
====== ============================= ============================ ============================ ==============

The arrivals and the port-register spread come from the sign-off report of r23 (figures
``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``, items ``port_skew/func/*``, each against a limit of
58.8 ps). The clock tree paths and the pin capacitance come from the Liberty views of r23, at an ideal transition on
``clk``. The sign-off's clock check passes on r23. It also records a clock skew of 25.7 ps, which it does not judge,
and a clock-pin slew of 43.9 ps at TT.

The project's own clock check (``make clock-report``) passes on r23. It leaves out the 120 spare flops. With its own
extraction, the mean register latency is 225.4 ps at SS, 166.5 ps at TT and 134.2 ps at FF, and the skew over all
register clock pins is 24.8, 20.0 and 18.1 ps, against the 40 ps that the tree builder is given (31.8, 20.6 and
19.5 ps in release 1.2). The port registers lie within 12.6, 9.9 and 8.7 ps and the SRAM clock pins within 10.2, 9.5
and 8.7 ps of the mean at SS, TT and FF, against 30 ps for each, and the clock-pin slew at TT is 41.5 ps. The tree is
5 to 6 cells deep from ``clk`` to a sink. Thirteen clock gates and copies stand on port paths, with 113.1 to 199.7 ps
of latency at SS. ``make gate-enables`` times the enables of all 599 gates and copies, with +102.0 ps of setup at SS
and +36.0 ps of hold at FF on r23.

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
covers the report outputs. The period is 1,000 ps in ``func`` since release 1.5 (1,176 ps before) and 10 ns in ``shift``, with 35 ps of setup and 8 ps of
hold uncertainty in both (signoff/pungwe_seq.limits.toml, constraints/).

Release 1.5 at 1.0 GHz
----------------------

Release 1.5 (r33) runs the same function in the same outline, pins and M9 straps at 1.000 ns. For the SoC:

* Clock: ``clk`` at 1,000 ps in ``func``; mean insertion at the registers 228.2, 168.0 and 135.1 ps at SS, TT and FF
  (``make clock-report``), register skew 30.8, 24.7 and 22.6 ps, the port registers within 16.0 ps and the SRAM clock
  pins within 12.4 ps of the mean at SS.
* Port timing: the budgets are unchanged (470 ps west, 420 ps east, from the mean clock arrival), so each port keeps
  176 ps less of the cycle: 495 ps west and 545 ps east after the setup uncertainty (doc/plan.rst, Timing budgets).
  The sign-off judged them at 1.000 ns (setup +51.6 ps and hold +3.6 ps at worst inside and at the ports). The
  hand-off Liberty views of r33 give ``minimum_period`` 963.3, 759.3 and 666.1 ps at SS, TT and FF, each written in a
  session of its own corner; the port arcs of the table above are r23's and were not read again.
* Power: 53.67 mW at the workload (clock tree 5.74 mW, leakage 2.68 mW, macros 35.56 mW), against 49.67 mW at
  850 MHz. At the bound (every macro port clocked in every cycle, 5.38 mW a macro on its clock pins, the limits'
  1.2 mW a macro) the block takes 152.34 mW, 217.6 mA on each rail; with the macro share scaled to the clock
  (1.41 mW) 156.54 mW, 223.6 mA.
* Supply: the block's own drop at the bound is 11.14 mV on ``VDD`` and 10.80 mV on ``VSS`` (``make ir-bound``), and
  11.49 and 11.14 mV with 1.41 mW a macro. A top grid that dropped 5.12 mV (``VDD``) and 4.76 mV (``VSS``) at
  190.8 mA, the share that release 1.4 left it, drops about 6.0 and 5.6 mV at 223.6 mA, and the sum stays within the
  21 mV limit with 3.5 mV (``VDD``) and 4.3 mV (``VSS``) to spare. The share left for the top is unchanged or larger:
  21 − 11.49 = 9.51 mV on ``VDD`` and 21 − 11.14 = 9.86 mV on ``VSS`` at 223.6 mA. At the workload the drop is
  7.91 mV (``VDD``) and 8.43 mV (``VSS``); at the stress run (139.0 mW) 10.9 and 10.6 mV.
* Grid: the two banks of a macro pair abut, and the grid tool removed the east (mirrored) bank's first M5 and M7
  straps, which fell in the west bank's halo. Release 1.5 builds a macro grid for each orientation and starts the
  east banks' M5 and M7 straps 2.4 um inside their west edge, so that every bank has two M5 and two M7 straps of each
  net and full M6 straps (runs/r33-release-1-5.rst). Nothing above M7 changed.

The sections above give release 1.4's figures where they name r23 or r29.

Compact layout (release 1.6)
----------------------------

The compact layout (r38, ``make LAYOUT=compact``) is the same netlist and function in a narrower outline, for a
channel of the same height about 41 um shorter. The cluster's and the array's wiring meets it where it meets release
1.5: only the east edge and the south pins move.

=================== ======================================================= ==========================================
item                compact layout                                          release 1.5
=================== ======================================================= ==========================================
die                 229.446 x 110.700 um, 25,399.7 um2                      270.054 x 110.700 um, 29,895.0 um2
core                225.126 x 106.380 um, origin (2.160, 2.160)             265.734 x 106.380 um, the same origin
west pins           754, the heights, layers and order of release 1.5       754
east pins           557 at x 229.446 um, the heights, layers and order of   557 at x 270.054 um
                    release 1.5
south pins          35 on M5 in the centre channel, the same order, ``clk`` 35, ``clk`` at x 135.084 um
                    at x 118.668 um
M9 supply straps    21 of each net, the same x as release 1.5's first 21    25 of each net
                    (``VSS`` 3.36 to 4.96 um up to 219.36 to 220.96 um,
                    ``VDD`` 5.96 to 7.56 um up to 221.96 to 223.56 um)
=================== ======================================================= ==========================================

The sign-off's ``frozen`` check holds ports, pins, pin order and outline to outline/compact.def, which
``scripts/outline_cut.py narrow`` writes from release 1.5's cut, and ``make straps-check`` holds the 21 straps of
each net to it. The hand-off LEF's outline and 1,346 signal pins equal the cut's (``make handoff-outline``).

Clock, from the project's clock report and the sign-off on r38: the mean insertion at the registers is 216.6, 159.8
and 128.4 ps at SS, TT and FF (the sign-off reads 214.5, 158.6 and 127.8 ps), the register skew 29.8, 21.4 and
18.5 ps, the port registers within 14.3 ps and the SRAM clock pins within 9.7 ps of the mean at SS, and the clock-pin
slew at TT 37.2 ps. The tree drives 340 clock gates and 169 copies of 89 of them, each copy covering a square of
60 um.

The clock and port arcs of each layout's own Liberty views (``make port-arcs``, scripts/liberty_ports.py; each view
written in a session of its own corner from the SDC without driving cells). The clock tree path is the rising arc
at the smallest transition; setup, hold and clock-to-output are the largest over each edge's ports at the same
point of their tables.

====================== ========= ========= ========== ========== =========== =========== ===========
view                   minimum   clock     clock      ``clk``    west setup, east setup, south setup,
                       period    tree path tree path  (fF)       hold, out   hold, out   hold, out
                       (ps)      min (ps)  max (ps)              (ps)        (ps)        (ps)
====================== ========= ========= ========== ========== =========== =========== ===========
compact, SS            963.6     178.2     226.1      5.61       164.7,      120.4,      -40.1,
                                                                 139.5,      144.1,      154.4,
                                                                 555.1       577.1       447.6
compact, TT            752.2     133.2     167.1      5.79       104.0,      70.9,       -31.2,
                                                                 107.0,      111.7,      115.7,
                                                                 397.9       418.2       328.8
compact, FF            655.3     108.3     135.9      6.07       69.9,       47.8,       -25.2,
                                                                 91.2,       93.8,       96.2,
                                                                 310.4       329.8       261.7
release 1.5, SS        963.3     180.9     227.4      11.00      163.2,      116.1,      25.8,
                                                                 140.4,      144.2,      159.0,
                                                                 568.6       569.4       455.8
release 1.5, TT        759.3     136.2     172.1      11.18      100.9,      71.1,       12.1,
                                                                 108.7,      112.0,      114.8,
                                                                 409.9       411.6       329.8
release 1.5, FF        666.1     111.2     142.6      11.46      68.5,       46.7,       0.4,
                                                                 93.4,       95.3,       94.9,
                                                                 322.0       322.5       261.6
====================== ========= ========= ========== ========== =========== =========== ===========

Release 1.5's rows are read from its views as written again in release 1.6 (the same layout, r33's DEF); they
replace the port arcs of r23 in `Clock`_. The south setup and hold are those of ``rst_n`` and the scan ports.

Power and supply, from the sign-off on r38 and ``make ir-bound LAYOUT=compact``:

================================ ========================== ==========================
figure                           compact (r38)              release 1.5 (r33)
================================ ========================== ==========================
power at the workload            52.55 mW (clock tree 4.88, 53.67 mW (clock tree 5.74,
                                 leakage 2.68)              leakage 2.68)
drop at the workload             9.09 mV (``VDD``),         7.91 mV (``VDD``),
                                 9.33 mV (``VSS``)          8.43 mV (``VSS``)
drop at the stress run           11.9 mV (``VDD``), 12.1 mV   10.9 mV (``VDD``), 10.6 mV
(``make stress-power``)          (``VSS``) at 138.1 mW      (``VSS``) at 139.0 mW
power at the bound (1.2 mW a     151.21 mW, 216.0 mA a rail 152.34 mW, 217.6 mA a rail
macro)
drop at the bound                11.14 mV (``VDD``),        11.14 mV (``VDD``),
                                 10.80 mV (``VSS``)         10.80 mV (``VSS``)
the same at 1.41 mW a macro      11.48 and 11.14 mV at      11.49 and 11.14 mV at
                                 222.0 mA                   223.6 mA
M9 straps of each net            21                         25
current per strap at the bound   10.29 mA (10.57 mA at      8.70 mA (8.94 mA at
                                 1.41 mW)                   1.41 mW)
bar for the block's drop at the  13.8 mV (``VDD``),         15.0 mV (``VDD``),
bound (DR-29, DR-22)             14.3 mV (``VSS``)          15.4 mV (``VSS``)
left for the top at 1.41 mW      9.52 mV (``VDD``),         9.51 mV (``VDD``),
                                 9.86 mV (``VSS``)          9.86 mV (``VSS``)
================================ ========================== ==========================

The block's analysis holds every M9 strap at the supply, so the drop that the fewer straps add falls on the top's
grid, which its figure cannot show. Each strap carries 18% more current than in release 1.5 at the bound (10.29
against 8.70 mA), and a top grid sized for release 1.5 needs about 19% more current capacity for each strap, or
more straps of its own between the block's. The top grid of DR-22 over 21 straps drops about 7.14 mV (``VDD``) and
6.67 mV (``VSS``) at 224 mA, which with the block's 11.48 and 11.14 mV at 1.41 mW a macro totals 18.6 and 17.8 mV,
within the 21 mV limit.

Spare cells
-----------

The block holds 60 groups of spare cells, ``spare_g00`` to ``spare_g59``, so that a functional fix after tape-out
can be made in the metal layers alone. Every group holds the same 14 cells, set in flow/settings.tcl
(``spare_group``):

========================= ============================= ================================================
cells                     type                          inputs
========================= ============================= ================================================
``flop0``, ``flop1``      ``SDFHx1_ASAP7_75t_L``        tie-low (``CLK``, ``D``, ``SI`` and ``SE``)
``tielo``                 ``TIELOx1_ASAP7_75t_L``       drives the tie-low net ``spare_gNN_lo``
``tiehi``                 ``TIEHIx1_ASAP7_75t_L``       drives the tie-high net ``spare_gNN_hi``
``inv0``, ``inv1``        ``INVx2_ASAP7_75t_L``         tie-low
``buf0``, ``buf1``        ``BUFx2_ASAP7_75t_L``         tie-low
``nand2``                 ``NAND2x1_ASAP7_75t_L``       tie-high
``nor2``                  ``NOR2x1_ASAP7_75t_L``        tie-high
``aoi21``                 ``AOI21x1_ASAP7_75t_L``       tie-high
``oai21``                 ``OAI21x1_ASAP7_75t_L``       tie-high
``xor2``                  ``XOR2x1_ASAP7_75t_L``        tie-low
``ao22``                  ``AO22x1_ASAP7_75t_L``        tie-high
========================= ============================= ================================================

The flops are the design's own scan flop, and their clock and scan enable are held low. Every output is open, and
the tie cells drive their group's two tie nets only. ASAP7 has no two-way select cell, so the AO22 with one of the
group's inverters makes one. The 840 spare cells take 107.6 um2, 1.06% of the 10,182.3 um2 of the design's 60,868
cells, fillers and taps apart, against bounds of 1.0% and 2.0%.

flow/spares.tcl places one group at each point of a 12 by 5 lattice over the core. A group takes two rows, the flops
and tie cells in the lower and the gates in the upper. A group whose point falls on a macro or its halo is moved into
the nearest rows that can hold it. The script then adds a group wherever a point of a row is still further than
17 um from every group, and none was needed on r23. The spare check (``make spare-check``) counts every row point:
the farthest, at (267.89, 2.16) um, is 13.8 um from a group, against the limit of 20 um. The box of every group in
the final layout of r23, as the check writes it, is in doc/spare_groups.csv (group, then x and y of the lower-left
and upper-right corners in um). The groups of each lattice column are numbered from south to north:

======= ==================== ============== ===================
column  groups               lattice x (um) group boxes, x (um)
======= ==================== ============== ===================
0       ``g00`` to ``g04``   13.2           11.0 to 15.3
1       ``g05`` to ``g09``   35.4           33.0 to 37.5
2       ``g10`` to ``g14``   57.5           51.1 to 59.5
3       ``g15`` to ``g19``   79.7           77.3 to 81.7
4       ``g20`` to ``g24``   101.8          99.1 to 105.2
5       ``g25`` to ``g29``   124.0          121.7 to 126.1
6       ``g30`` to ``g34``   146.1          143.5 to 148.0
7       ``g35`` to ``g39``   168.2          164.8 to 171.5
8       ``g40`` to ``g44``   190.4          188.4 to 192.3
9       ``g45`` to ``g49``   212.5          210.3 to 214.7
10      ``g50`` to ``g54``   234.7          232.4 to 237.0
11      ``g55`` to ``g59``   256.8          254.7 to 258.9
======= ==================== ============== ===================

The lattice rows lie at y 12.8, 34.1, 55.4, 76.6 and 97.9 um, and in columns 0 to 2 and 8 to 11 the centres of the
groups lie within 0.3 um of them. In column 2 the first and last groups stand at x 51.1 to 54.8 um, west of the halo
of the westmost macros. In columns 3 to 7, over the macro rows, the first and last points fall on macros, so those
groups stand in the rows just north of the south macro row (boxes within y 32.4 to 34.8 um) and just south of the
north macro row (within y 76.4 to 78.3 um), beside the groups of the second and fourth points.

flow/detail.tcl sources flow/spares.tcl after global placement and scan stitching and before detailed placement.
Detailed placement then legalizes the groups with the design's cells in one pass, and every spare is set FIRM
(fixed). The spares and their tie nets are dont_touch, so the clock tree, repair, routing and fill neither move,
size, buffer nor remove them. The groups are placed after global placement because the spares have no connections
for the placer to pull on, so the placer spreads the logic first and the groups land among it. They are placed before
the clock tree so that the tree and the repair buffers take their room around the groups.

The spare check checks the content and ties of every group, the reach and the share of the area, and that every
spare stands where detailed placement fixed it. The 120 spare flops are left out of the scan chains, the clock
report and the scan enable report, and the SLVT share counts the spares apart. A change that puts spares to use
names them in a file (eco/single/spares_used.txt for release 1.4). With ``SPARES_USED`` set to that file, the scan
chain trace, the clock report, the scan enable report, the SLVT share, the floorplan check's chain count, the
hold-buffer count and the placement check of CI count them as design cells. A flop in use must then be clocked, on a
chain and on the ``scan_en`` tree, and its clock pin enters the skew and insertion figures. The spare check lets the
pins of a spare in use leave its ties, holds its cell and place, and fails a listed spare that is still wired as its
group left it. The final netlist with the spares was proved equal to the synthesized netlist and to the RTL by the
sign-off's equivalence checks of r23 (``equiv`` and ``rtl``), and the hand-off netlist holds all 840 spares.

A metal-only change takes over spares with ``make eco-metal ECO_BASE=<folder> ECO_CHANGES=<file> ECO_OUT=<folder>``,
where the base folder holds the layout's final.def, final.gds and final.odb. The change file gives one edit on each
line (example in tests/eco/example.txt):

=========================== ==================================================================
line                        edit
=========================== ==================================================================
``net NET``                 makes a new net
``join INSTANCE PIN NET``   takes the pin off its net and puts it on ``NET``
``leave INSTANCE PIN``      takes the pin off its net
=========================== ==================================================================

A gate is taken over by leaving its output pin, which frees the net, and joining a spare's pins to the gate's nets,
which takes the spare's inputs off their tie net. The stage changes connections only, so no instance is added,
removed, moved, resized or turned. It routes the changed nets alone, on the flow's signal layers, with every other
wire held, and writes the DEF, the GDS, the database and the netlist of the changed layout into the output folder.
``make eco-metal`` then runs ``make eco-signoff``, the whole sign-off on the changed layout with
signoff/pungwe_seq_eco.toml, whose frozen check holds the base's cells and their places, the pins, the outline and
the base layers. The trial on a copy of the r23 layout is recorded in runs/r25-eco-trial.rst.

Each changed net keeps the layer range and the spacing rule that the flow gives it. The DEF holds the spacing rules
but not the per-net layer ranges of the buses (M6-M7) and of the spaced clock trunks (M4-M7), so the stage reads
these from the base's database first. A changed clock net without a range of its own takes M4-M7 if it reaches no
register clock pin and M2-M7 if it does, as in the flow: the clock nets of r23 that reach register clock pins carry
43% of their wire on M2 and M3. The range report (range_report.txt in the output folder) gives each changed clock or
bus net's wire by layer, its range and its rule. The stage stops before it writes the GDS when such a net has a
shape above its range, has lost its rule, or reaches a pin by a piece of wire below its range that is longer than
the base's own nets of the same kind and range have. On r23 these are 1.50 um for the buses, 2.95 um for clock nets
on M4-M7 and none below M2 for the clock leaves. ``make eco-range-selftest`` routes a changed trunk on M2 and M3 and
sees the stage refuse it.

``make eco-checks ECO_OUT=<folder> SPARES_USED=<list>`` (``make single-checks`` in release 1.4) runs the project's own layout checks that apply to a metal-only change on
the changed layout, with the spares in use counted: the spare check, the scan shift, the clock report, the scan
enable report, the floorplan check, the clock gate enables, the SLVT share and the bus plan. The floorplan check
reads the changed layout's final database there, since the change has no placed database of its own.

Release 1.4 ECO
---------------

Since release 1.5 the patches of this change are in the main sources, and the ``single-*`` targets named below
exist only in a checkout of commit ``53e9445``, which rebuilds release 1.4's layout (eco/single/README.rst).

Release 1.4 adds the single-issue setting (doc/interface.rst, Registers) to release 1.3's layout by a change of the
metal layers alone. The RTL change is eco/single/rtl.patch: the decode stage gains the register ``issue_single``,
written by a configuration packet of kind 2 on the free-running clock with an enable on its D side and a synchronous
reset, and the issue stage's pair decision becomes ``pair_alone = pair_busy || single``, which splits every pair as a
pair with a busy second tag is split. The change was derived and applied in these steps, each a make target:

#. ``make single-src`` applies the patches to copies of the RTL, model and bench; ``make single-synth`` synthesizes
   the patched RTL as the frozen RTL was (49,686 cells against 49,183; synthesis does not keep the structure of the
   unchanged logic, so the netlist serves the cones and the equivalence check, not the layout).
#. ``make single-cones`` (scripts/eco_cones.py) simulates the frozen RTL's netlist, the patched RTL's and release
   1.3's final netlist from the same random register states, inputs and SRAM outputs, 512 patterns at a time. With
   the new register at 0 the two synthesized netlists agree at all 17,887 ends (register inputs, clock-gate enables,
   SRAM pins and outputs). With it drawn at random, 241 ends change: the lookup stage's valid bits and micro-op words,
   the skid, the tag counter, the in-flight valid bits, the issue valid bits, the stage's upper clock-gate enable, the
   scoreboard's pair flag, its read stage and its SRAM read addresses. Release 1.3's final netlist agrees with the
   frozen netlist at every end that both hold. Among the nets in the fan-in of every changed end, one alone makes
   the layout equal to the patched netlist when ~single is ANDed into it: ``_016625_``, the output of the OA332
   ``_051675_``, with two loads. The script also finds the nets of the layout that carry the decode's inputs.
#. Release 1.3's layout was timed at the candidate points before the change file was fixed (scripts/eco_net_slack.tcl
   on the base database): ``_016625_`` has +121.6 ps of setup at SS and +80.0 ps of hold at FF, and its latest input
   is C2 (arrival 676 ps), while the first input group (A1 at 599 ps, A2 and A3 at 410 ps) has 183 and 373 ps of
   setup. An AND gate on ``_016625_`` itself cost 63 to 70 ps in two trials (AO22, then NAND2 and INV in group 56),
   so the change ANDs ~single into the A group instead, where it adds nothing to the latest path. The decode's
   inputs have 213 ps of setup or more.
#. eco/single/changes.txt holds the edits, each commented with the RTL signal that it implements. ``make single-cones``
   applies it to release 1.3's final netlist and compares every end with the patched netlist, once with uniform
   patterns and once with the register bits of a kind 2 packet drawn mostly set, so that the decode is reached; it
   passes, and its self-test (``make single-cones-selftest``) fails a change file that reads bit 28 where the decode
   needs bit 30.
#. ``make single-eco`` applies the change file to release 1.3's final layout with the metal-only stage (`Spare
   cells`_), ``make single-slack`` times every changed net before and after, and ``make single-signoff`` runs the
   sign-off with signoff/pungwe_seq_single.toml, the cone check, the reset check in four states and the own layout
   checks on the change.

The 15 spares in use, listed in eco/single/spares_used.txt:

============ ============================================ ==============================================================
group        cells                                        function
============ ============================================ ==============================================================
``g18``      ``nor2``, ``oai21``, ``nand2``, ``aoi21``,   ``issue_write``: decode valid, class 8 and kind 2, from the
             ``ao22``                                     decode register's bits and one existing decode term
``g17``      ``flop0``, ``nand2``, ``ao22``, ``oai21``,   the register, its hold select and reset, and the first
             ``buf0``                                     repeater of its output
``g32``      ``buf0``                                     repeater
``g47``      ``buf0``                                     repeater
``g56``      ``ao22``, ``nand2``, ``inv0``                ~single into the A group of the pair decision's gate
============ ============================================ ==============================================================

The OAI21 with its B input left on the tie-high net serves as a two-input NOR, the AOI21 with both A inputs on one
net as a two-input NOR, and the AO22 with both B inputs on the tie-low net as a two-input AND. 55 groups are as
placed, and the five groups in use keep their flop1, inverters, buffers and XOR2 not named above, 825 spare cells in
all. The register's output crosses from x 78 to x 255 um, so it is repeated in groups 17, 32 and 47.

The register is a full part of the design:

* Its clock pin is on ``clknet_leaf_154_clk``, a leaf of the free-running clock that also clocks the decode stage's
  valid bits (``decode_valid``, ``decode_phase``, ``dec_valid``), 9 um away. The leaf had 17 sinks and has 18.
* Its scan enable is on ``net376``, the branch of the ``scan_en`` tree that reaches ``decode_valid``.
* It is stitched into scan chain 2 between ``u_cracker.decode_phase`` and ``u_cracker.decode_valid``: the hop from
  ``decode_phase`` to ``decode_valid`` is cut and the flop put in it. All three are on the same clock leaf, so neither
  new hop needed a hold pad. Chain 2 has 878 flops, and the chains hold 877 or 878.
* Its D input is ``~(reset | ~(issue_write ? scalar[0] : issue_single))``, which reads the existing reset net
  ``net5963``.

The spares in use keep their names in the layout, since a rename would move nothing yet break the frozen placement:
the register ``u_cracker.issue_single`` of the RTL is ``spare_g17_flop0`` in the final netlist, the hand-off netlist
and the GDS.

The metal-only stage routed 36 nets again (15 new, 13 design nets and 8 tie nets), the other 63,224 kept their
wiring, and no instance was added, removed, moved, resized or turned. The changed clock leaf kept the range that the
flow gives a leaf, M2 to M7, and has no spacing rule in the base or the change; it runs on M2 to M5 after the change
(58.6 um) where the base ran on M2 to M7 (54.3 um). A metal-only change may touch every metal layer, M1 included: the
router's V1 vias put enclosures on M1. The layers below M1 come from the cells, which the sign-off's frozen check
holds to the same cells in the same places and its LVS check to their library layouts.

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

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, which hold all 14,037 flops of the
design. The 120 spare flops stand on no chain (`Spare cells`_). The chains are stitched in the layout after global
placement, each in a vertical strip of the block, and reordered once the clock tree is built. The RTL therefore ties
``scan_out`` low, and the scan-inserted netlist of the hand-off is the reference for test. The reorder takes the
flops of one clock-gate branch together, branches in the order of their mean clock arrival, latest first, so the order
of the flops differs from that of release 1.1. A chain never ends on a register that samples an input port. The ASAP7
scan flop has an inverted output only, so a chain with an odd number of flops inverts.

========================================= ======= ======================
chains                                    flops   ``scan_out`` gives
========================================= ======= ======================
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14       877     the inverted bit
3, 6, 9, 12, 15                           878     the bit as shifted in
========================================= ======= ======================

The lengths and polarities come from the project's scan shift simulation of the r23 layout's scan-inserted netlist,
the file that ``make handoff`` copies as the hand-off netlist (``make scan-sim``: ``16 passed, 0 failed``, 1,852
edges at 10 ns with ``scan_en`` high, in the own checks of r23). They are unchanged from release 1.0.

In functional operation ``scan_en`` is held low, and the functional constraints hold it at 0. The chains shift in mode
``shift`` at 10 ns with ``scan_en`` high. The shift constraints leave ``scan_en`` free, so its tree of 439 buffers to
the 14,636 SE pins (14,037 scan flops and the test enables of 599 clock gates and copies) is timed as an input with
the 2 ns budget. On r23 the project's scan enable report gives a hold slack of +44.7 ps at SS and +25.1 ps at FF at
those pins and a worst transition of 138.5 ps at SS against the limit of 320 ps, and the sign-off's worst setup path
in shift mode is that of ``scan_en``, with 7.179 ns of slack at SS. The top must therefore have ``scan_en`` settled
within 2 ns of the mean clock arrival at the registers and must not change it before that arrival. A capture at
1,176 ps right after a change of ``scan_en`` is not constrained in either mode.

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
failing on a LEF with one pin renamed and on a Liberty file with one bus reversed, and it did so on the views of
r23.

On the views of r23 the check gave ``4 passed, 0 failed``, as on r15 and r20: 1,346 signal pins for 1,346 port bits
and 2 supply pins in the LEF, and 33 pins and buses (25 buses) for 33 ports in each of the three Liberty files.
``make handoff`` wrote every view of r23 from the final database. The LEF is the same file, byte for byte, as that
of r20, and the netlist is the file that the scan shift simulation of r23 ran on. The GDS is the final GDS as
merged again from the same final DEF after the sign-off ran. Its SHA-256 sum (``8df4776a``) differs from that of the
GDS that the sign-off of r23 checked (``cc101bb8``), and the two files were not compared record by record.

========================================== ====================================== ==================================
view                                       how it is made                         what checks it
========================================== ====================================== ==================================
``pungwe_seq.gds``                         copy of the final GDS, merged from     DRC and LVS by tracing
                                           the final DEF and the cells' GDS       passed on the final GDS of r23
                                                                                  (merged again since, see above)
``pungwe_seq.v``                           written from the final database        scan shift simulation (the same
                                           without fillers and taps, scan chains  file, r23). Sign-off equivalence
                                           and spares included                    passed on the layout of r23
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
one whose arrival was nearest the mean in that session (``issue.entry[42].held_class[0]$_DFF_P_/CLK`` in both
files of r23), and the clock is propagated. The files state the period, uncertainties, derates, drivers and loads of
`Clock`_ bit by bit, and the functional file holds ``scan_en`` at 0. Apart from the reference pin they are the files
of releases 1.1 and 1.2, line for line. The driving cell stands on ``clk`` too, and a top that drives the pin from its
own tree must leave it out. The session read the SS libraries and no extracted parasitics. On the sign-off's timing
of r23 that pin is clocked 2.1 ps after the mean arrival at SS, 0.7 ps after it at TT and 0.1 ps before it at FF (its
arrival in ``timing/func/*/sta.tsv`` against the figures ``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and
``_FF_ns``), so the hand-off SDC places every port budget that much later, or at FF that much earlier, than the
budgets that the sign-off judged. On r20 the reference pin (``egress.buffer_entry[3].uop0[102]$_DFF_P_/CLK``) lay
3.5 ps after the mean at SS, 2.9 ps at TT and 2.6 ps at FF.

The three SPEF files are one extraction. The kit gives one set of RC rules (``rcx_patterns.rules``), which serves the
slow and the fast corner alike, and each corner's session extracts the final database with it. The sign-off of r23
extracts with the same rules, and its SS, TT and FF files are byte for byte equal. The hand-off files of r23 are not
(their SHA-256 sums differ, and the TT and FF files have 6 lines more than the SS file, of about 3.92 million). Of
their 62,662 nets, 37 differ between SS and FF (1,410 lines) and 36 between SS and TT (1,396 lines), in the numbering
of the nodes of a coupled net and in how a few nets are split into segments. Every net has the same total capacitance
in all three files, and the net capacitances add to 137.957 pF in each (137.250 pF on r20). The differences are
those between runs of one extraction, not corners, so a top must take the same parasitics at the slow and the fast
corner, with no RC spread between them.

What was not checked:

* The kit has no LVS deck, so the sign-off traces metal and vias to the cells' pins and extracts no device, with the
  SRAMs taken as their LEF pins. Its DRC deck ran on 68 of the die's 336 windows, and 44,595 markers in 13 rules that
  stock blocks break too were not judged (r23).
* In the sign-off of r23 the layout's netlist was proved equal to the synthesized netlist and to the RTL, with
  ``scan_en`` at 0: 14,077 registers' next states, 14,037 clocks and resets and 614 outputs. The counts are those of
  release 1.2, so the spare flops, whose clocks are tied low and whose outputs are open, are not among the registers
  compared. The hand-off netlist, written from the same database, is not compared by the sign-off. The equivalence
  check of CI (``make equiv``) compares the placed netlist, before the clock tree, with the RTL. The clock gate copies
  are made after it, so only the sign-off's check covers them. ``scan_out`` is covered only by the scan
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
gives the worst arc of each port group, at ideal transitions and at the budget's load of `Clock`_ (views of r23, at
1.176 ns; release 1.5's ``minimum_period`` is in `Release 1.5 at 1.0 GHz`_).

===================================== ================== ========= ========= =========
ports                                 arc                SS (ps)   TT (ps)   FF (ps)
===================================== ================== ========= ========= =========
``in_valid``, ``in_data0/1``          setup, largest     250.2     166.5     124.5
``in_valid``, ``in_data0/1``          hold, largest      145.9     113.7     97.5
``ord_`` inputs                       setup, largest     83.6      43.7      24.1
``ord_`` inputs                       hold, largest      144.3     112.9     97.5
``uop_ready``                         setup              127.3     78.8      53.2
``uop_ready``                         hold               120.8     96.0      84.0
``cpl_valid``, ``cpl_data0/1[6:0]``   setup, largest     65.4      39.3      25.0
``cpl_valid``, ``cpl_data0/1[6:0]``   hold, largest      143.8     106.6     91.2
``cpl_data0/1[95:7]``                 setup, largest     −27.5     −32.4     −32.1
``cpl_data0/1[95:7]``                 hold, largest      158.6     119.1     97.0
``rst_n``                             setup              −76.0     −65.1     −55.0
``rst_n``                             hold               152.7     114.6     97.6
``scan_in``                           hold, largest      168.4     122.4     100.0
``in_ready``, ``ord_`` outputs        latest             671.8     484.7     380.0
``in_ready``, ``ord_`` outputs        earliest           317.1     235.0     188.8
``in_cpl_valid``, ``in_cpl_data0/1``  latest             419.0     298.2     231.9
``in_cpl_valid``, ``in_cpl_data0/1``  earliest           303.4     222.8     177.4
``uop_valid``, ``uop_data0/1``        latest             573.7     423.8     340.1
``uop_valid``, ``uop_data0/1``        earliest           319.1     231.4     181.9
``scan_out``                          latest             478.1     344.4     270.6
``clk``                               ``minimum_period`` 1,116.1   849.1     717.4
===================================== ================== ========= ========= =========

The hold arcs are large because they are referred to the pin. Referred to the mean clock arrival at the registers,
which is one insertion delay later, every hold arc of the table is negative, so an input may change from that arrival
on, as the minimum budget of 0 ps states. A top whose tree meets the block as `Clock`_ describes sees the budgets that
the sign-off judged. The latest ``in_cpl_`` output arc is that of ``in_cpl_valid[1]``, as on r20, and the data bits
leave by 394.9 ps at SS. With the west report output registers beside their pins, it is about 186 ps earlier at SS
than in release 1.0 (605.1 ps, views of r08). The latest ``uop_`` arc is that of ``uop_valid`` (573.7 ps at SS), and
the ``uop_data`` bits leave by 408.3 ps.

The model has these limits:

* It covers mode ``func`` alone. ``scan_en`` is held at 0 there and has no arc, so neither shift timing nor the
  ``scan_en`` tree is in any view. Shift at the top must be timed with the block's netlist and SPEF and the shift SDC.
* Paths inside the block appear only through ``minimum_period``, and hold inside the block is not modelled. The view
  sessions of r23 read a worst setup slack of 59.9 ps at SS and a worst hold slack of 12.0 ps at SS, 11.9 ps at TT and
  6.0 ps at FF, against the sign-off's +68.9 ps of setup and 19.3, 12.0 and 5.8 ps of hold. Hold at the top is
  therefore best confirmed by flat timing of both netlists with their SPEF.

Open points
-----------

* The test top (``make test-top``) shows a top grid joining the supply pins, but neither a DRC of such a top nor an
  analysis of its drop was run, and the top's own grid tool needs the macro-grid connection to place the vias
  (`Routing over the block`_).
* The three SPEF files are one extraction, so the views give the top no RC corners (`Hand-off views`_).
* The reference pin of the hand-off SDC is clocked 2.1 ps after the mean arrival that the port budgets were signed
  off against at SS, 0.7 ps after it at TT and 0.1 ps before it at FF (r23).
* The macro's current model brackets the static drop at the bound. The sign-off's analysis, which the estimate
  follows, ties all of a macro's supply pins as an ideal internal grid would. With an even share of the current on
  each supply stripe and no tie between them (``make ir-stripes``, r42), the bound with the limits' 1.2 mW a macro
  reads 14.78 mV on ``VDD`` and 18.34 mV on ``VSS`` in release 1.5's layout and 14.81 and 18.26 mV in the compact
  layout, and 15.24 and 18.91 mV, and 15.27 and 18.84 mV, with 1.41 mW. Each is within 3% (21 mV) for the block
  alone, but over the block's bar on ``VSS`` in both layouts (15.4 and 14.3 mV), on ``VDD`` in the compact layout
  (13.8 mV) and on ``VDD`` in release 1.5 with 1.41 mW (15.0 mV), so that with the top's share the total exceeds
  21 mV on both rails. About half of each figure falls along the M5 strap between a bank's three northmost stripes
  and its last M6 strap, 4.67 to 5.05 um below its north edge. The grid change planned for the next release is six
  M6 strap pairs over each bank in place of five (``macro_m6_offset`` 0.35 um in place of 1.35 um), estimated to
  bring the figure to about 11 mV on both rails. Which model is nearer the real macro is not known (`Power`_).
* The timing views, the power and the IR drop rest on the SRAM's typical-only model and are estimates.
