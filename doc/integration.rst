Pungwe-SEQ integration
======================

Pungwe-SEQ is a hard block of the matrix coprocessor. The SoC places two instances of it, one for each coprocessor,
each with its west edge facing the CPU cluster and its east edge abutting the outer-product array. The block is flat,
has one clock and one supply pair, and is delivered as GDS, a scan-inserted netlist, an abstract LEF, a Liberty timing
model for each corner, SPEF for each corner and SDC for each mode. What the block does at its ports is specified in
doc/interface.rst, and how it is built in doc/plan.rst.

The figures below are measured on the two layouts that ship, which are laid out from one synthesized netlist
(50,017 cells, 14,038 registers): release 1.5's layout, run r45 (final DEF sha256 ``9ef14622``), and the compact
layout, run r46 (final DEF sha256 ``39d07130``, `Compact layout (release 1.6)`_). A figure that names no run is one of
r45. Figures of other builds name their run, whose record is in runs/.

The sign-off runs every check on each layout, the testbench on the netlists, equivalence, DRC and LVS included, and
gives ``SIGNOFF PASS`` with 29 checks passed on r45 and on r46. The project's own layout checks run on the same
layouts and pass. The second macro current model (``make ir-stripes``) misses the block's bar for the drop at the
bound on ``VSS`` in both layouts and on ``VDD`` in the compact layout (`Open points`_).

Outline
-------

The block's origin is the south-west corner of the die. The LEF places its origin there (``FOREIGN pungwe_seq 0 0``)
and has no ``SYMMETRY`` statement. The outline was frozen at RTL freeze, and the sign-off's ``frozen`` check holds
the layout's outline, ports and pins to outline/release_1_4.def.

====================== ===================================================== ====================================
item                   value                                                 source
====================== ===================================================== ====================================
die                    270.054 x 110.700 um, 29,895.0 um2                    sign-off of r45; LEF ``SIZE``
core                   265.734 x 106.380 um (4,921 sites by 394 rows),       sign-off of r45; flow/settings.tcl
                       lower-left corner at (2.160, 2.160)
macros                 20 ``fakeregfile_64x64``, 8.36 x 28.0 um each, N and  final DEF of r45, of which the
                       FN, in two rows between x 59.886 and 183.526          hand-off GDS is the layout
south macro row        y 2.160 to 30.160                                     final DEF of r45
north macro row        y 80.496 to 108.496                                   final DEF of r45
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
gives the spans on which flow/pins.tcl places the groups, as its log reports them for the r45 layout, measured from
the south edge for the west and east groups and from the west edge for the south group. Every pin of the hand-off LEF
lies within them.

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

The west edge holds 754 pins. Each group does not fit in its half of the edge at the closest step that flow/pins.tcl
allows (0.140 um), so the script shares the edge in proportion to the pin counts. The report pins stand at the south end
of the ingress group, nearest the band along which the report bus arrives, and the ingress ports follow them in the
order of the table. Their pin centres in the LEF of r45 are:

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

Inside the block, signals and the clock use M2 to M7 (r45 and r46: no signal net above M7 and no supply net above M9,
sign-off routing check), and the supply grid uses M1, M2 and M5 to M9. The abstract LEF is written with
``write_abstract_lef -bloat_occupied_layers`` and then opened again on M8 and M9 by scripts/abstract_open.py. It
closes M1 to M7, V1 to V6 and the threshold-voltage layers over the whole outline, so the top routes no signal over
the block. On M8 it obstructs only the block's own M8 straps (10 of each net, 1.6 um wide at a 10.8 um pitch), on V7
and V8 only their footprints (V8 cut back where a strap crosses a supply pin), and on M9 nothing: the M9 straps are
the supply pins, and no obstruction lies over them. The gaps between the M8 straps, at least 6.6 um, are open to the
top's grid. Both layouts' abstracts are written this way.

``make test-top`` shows that a top-level grid joins the block's supply pins. flow/test_top.tcl places the abstract
in a top with a 20 um margin, builds M8 straps in the gaps between the block's M8 straps and M9 straps over the
block's M9 pins with the grid tool, and adds the M8 to M9 vias onto the pins with a macro grid on the instance that
holds only that connection: the grid tool alone cuts the top's M9 straps short of the block's pins and joins none of
them. The router's grid check must find each net connected, and every block M9 pin must carry vias of its own net,
with no top shape on a block strap or on a pin of the other net. On release 1.5's abstract (r45) 25 of 25 pins of
each net are reached (225 vias on ``VDD``, 250 on ``VSS``), and on the compact layout's (r46) 21 of 21 (189 and 210).
``make test-top-selftest`` shows the check failing on a grid shifted half a pitch off the pins, on a top strap laid
over a block strap, on the closed abstract and on an abstract whose ``VDD`` pin has moved off the block's vias. No
DRC of the top and no drop analysis of the top's grid are run.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the 25 M9 straps of each net in its own mesh, all
running south to north. The straps are read from the hand-off LEF of r45.

======= ===== ============ ============ ==================================== ======================
net     count width (um)   pitch (um)   x of the straps (um)                 y (um)
======= ===== ============ ============ ==================================== ======================
``VSS`` 25    1.6          10.8         3.36 to 4.96, then every 10.8 up to  2.151 to 108.549
                                        262.56 to 264.16
``VDD`` 25    1.6          10.8         5.96 to 7.56, then every 10.8 up to  2.151 to 108.549
                                        265.16 to 266.76
======= ===== ============ ============ ==================================== ======================

The grid below them is set in flow/settings.tcl and flow/pdn.tcl, and the east bank of each macro pair has M5 and M7
straps of its own (`Release 1.5 at 1.0 GHz`_):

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

With the SRAM port clocks gated, the workload does not bound the block's power. The macro's Liberty puts its
energy on the clock pins alone, 1.345 pJ for each edge, and the workload is mostly outer products, which never read
the scoreboard banks, so it clocks few of the 40 macro ports in a cycle. The plan therefore judges the supply against
the block with every macro port clocked in every cycle (doc/plan.rst, Power grid).

That bound lies above what the function can sustain. Each scoreboard orientation has one read and one write in a
cycle and a slice operation needs two of each, so slice operations that alternate between the orientations clock
both ports of all 16 scoreboard banks, 32 ports in every cycle. The queue starts at most one read in a cycle, and
since decode takes one instruction in a cycle, it is written once for each instruction, so its four macros average
about half of their eight ports. The function therefore allows about 36 clocked ports in a cycle. This ceiling is
reasoned from the RTL, not measured.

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
Each of the 20 macros gets 5.38 mW on its two clock pins (1.345 pJ on both edges of both pins in every 1.000 ns
cycle, from the Liberty and the functional SDC), its leakage and switching power from the same table (2.62 mW for
all 20) and the 1.2 mW of the limits. The analysis runs at the typical corner with the kit's layer and via
resistances (the flow's for M8 and M9), and holds every M9 strap at 0.70 V over its whole length, as the sign-off
does. ``make ir-bound MACRO_POWER=workload`` gives the macros the table's power instead, which puts the estimate
beside the sign-off for the same layout and power. On r23 it reads 6.78 mV on ``VDD`` and 7.40 mV on ``VSS`` with
them, against that layout's sign-off figures of 6.8 and 7.4 mV.

================================ ========================= ========================= =========================
figure                           sign-off, workload (r45)  sign-off, stress run      own estimate, bound (r45)
                                                           (r45)
================================ ========================= ========================= =========================
made by                          the sign-off's ``ir``     ``make stress-power``     ``make ir-bound``
                                 check
macro ports clocked in a cycle   3.30 of 40 (r23)          34.34 of 40               40 of 40
power                            53.74 mW                  139.01 mW                 152.41 mW
worst static drop, ``VDD``       1.19% (8.31 mV)           1.57% (11.0 mV)           1.59% (11.14 mV)
worst static drop, ``VSS``       1.25% (8.78 mV)           1.61% (11.3 mV)           1.54% (10.80 mV)
left for the top, ``VDD``        1.81% (12.69 mV)          1.43% (10.0 mV)           1.41% (9.86 mV)
left for the top, ``VSS``        1.75% (12.22 mV)          1.39% (9.7 mV)            1.46% (10.20 mV)
================================ ========================= ========================= =========================

The clocked ports come from ``tclsh scripts/macro_ports.tcl`` on the activity file of each sign-off run. In the stress
run every scoreboard bank's read port is clocked in 0.997 to 0.998 of the cycles and its write port in 0.912, and each
queue macro's ports in 0.458 and 0.489. The stress run puts 119.31 mW into the macros (24.00 mW of it from the limits)
and 19.70 mW into the rest, 5.96 mW of it in the clock tree. Its worst drops lie at the clock buffers behind the port
clock gates of the horizontal scoreboard's segment 6, ``clkbuf_0__014876_`` (write port) on ``VDD`` (189.162, 106.65)
and ``clkbuf_0__014877_`` (read port) on ``VSS`` (189.162, 105.84). These are standard cells, whose power the estimate
at the bound keeps at the workload's, so on ``VSS`` the stress run's drop is above that estimate. At the workload the
macros take 35.56 mW of the 53.74 mW, and the current is 76.8 mA on each rail. At the bound they take 134.22 mW
(107.60 mW on their clock pins, 2.62 mW of leakage and switching and 24.00 mW from the limits), the standard cells keep
the workload's 18.18 mW, and the current is 217.7 mA on each rail.

======= ============================================== ==============================================
net     place of the worst drop, sign-off at the       place of the worst drop, own estimate at the
        workload (r45, x, y in um)                     bound (r45, x, y in um)
======= ============================================== ==============================================
``VDD`` clock buffer ``clkbuf_leaf_2__014805_``        vertical scoreboard, segment 5 (152.616, 16.080)
        (218.16, 83.97)
``VSS`` clock buffer ``clkbuf_leaf_2__014783_``        queue bank 0, bits 63:0 (64.066, 94.416)
        (209.358, 82.08)
======= ============================================== ==============================================

The router's grid analysis (``make ir-stripes``, below) takes the same power, sources and resistances as OpenROAD's and
differs in where a macro's current enters the grid. OpenROAD's analysis, which the sign-off and the estimate run,
injects a macro's current at one node that is joined to every supply stripe of the macro, so the current divides by each
stripe's resistance to the grid and the macro has one voltage. The router's analysis gives each of the macro's M4 supply
stripes (18 on ``VDD``, 19 on ``VSS``) an even share, spread along the stripe, with no tie between the stripes, and
reports the worst stripe. Each stripe reaches the grid through the M5 straps of its net over the macro, which meet the
M6 straps every 5.4 um, so a stripe that lies away from an M6 strap drives its current along the M5 strap. At the
standard cells the two analyses agree within about 5% (r20). The estimate reads the Liberty and SDC files as text,
because the analysis gives other drops in a session with Liberty loaded. On r20 it reads the sign-off's drops within 2%
at every macro and every standard cell, both at the workload and at the power of a stress run.

The two current models bracket the real macro, whose internal grid is neither ideal nor absent. The sign-off's model,
which the estimate follows, ties all of a macro's supply pins as an ideal internal grid would, and the router's
assumes no internal grid at all.

On the estimate at the bound, the top's grid must deliver 217.7 mA to each instance across all 25 straps of each net,
with at most the drop that the table leaves for the top at the block's M9 straps (`Release 1.5 at 1.0 GHz`_ gives the
same with 1.41 mW a macro). The estimate keeps the standard cells at the workload's power, the clock gates in front of
the macro ports included, since the bound raises only the macros. The table does not split a macro's internal power
between its clock and data pins, so the estimate replaces all of it (8.94 mW for the 20 macros at the workload) by
the clock pins' power at the bound, and the data pins' share of it is left out. The power, the drops and the share
left for the top rest on the SRAM's typical-only model and are estimates.

``make ir-stripes`` runs the same estimate in the router's analysis, and gives for every macro the part of its drop
that falls along its own M5 strap, from the current of each piece of the strap. At the bound with the limits' 1.2 mW
a macro it reads:

============ =================================== =================================== =================== =========
layout       router's model, ``VDD``             router's model, ``VSS``             sign-off's model    bar
                                                                                     (``make ir-bound``)
============ =================================== =================================== =================== =========
release 1.5  14.78 mV (2.11%), 6.99 mV on the    18.34 mV (2.62%), 10.26 mV on the   11.14 mV ``VDD``,   15.0 mV
(r45)        strap, at the vertical scoreboard's strap, at queue bank 0, bits 63:0   10.80 mV ``VSS``    ``VDD``,
             segment 5                                                                                   15.4 mV
                                                                                                         ``VSS``
compact      14.81 mV (2.12%), 7.00 mV on the    18.26 mV (2.61%), 10.23 mV on the   11.14 mV ``VDD``,   13.8 mV
(r46)        strap, at the vertical scoreboard's strap, at the horizontal            10.80 mV ``VSS``    ``VDD``,
             segment 7                           scoreboard's segment 0                                  14.3 mV
                                                                                                         ``VSS``
============ =================================== =================================== =================== =========

Every figure of both models is within 3% (21 mV) for the block alone. The router's model misses the block's bar on
``VSS`` in both layouts, by 2.94 mV (r45) and 3.96 mV (r46), and on ``VDD`` in the compact layout by 1.01 mV, and
meets it on ``VDD`` in release 1.5's layout with 0.22 mV to spare. Where it misses the bar, the block's drop with the
top's share of DR-22 and DR-29 exceeds 21 mV (24.9 mV on the compact layout's ``VSS``, with the top's 6.67 mV). With
1.41 mW a macro the router's model has run only in r42, on the layouts of r33 and r38, where it read 15.24 and
18.91 mV (release 1.5) and 15.27 and 18.84 mV (compact). In every macro the largest drop along a strap lies at the
northmost stripe of the net. The macro grid's last M6 strap lies 5.05 um (``VSS``) and 4.67 um (``VDD``) below the
bank's north edge, so the three northmost stripes of each net feed the M5 strap from one side over 4.79 and 3.64 um,
and about half of the drop (10.2 and 7.0 mV) falls along that strap. The two layouts have the same grid over the
macros and read alike (`Open points`_).

Clock
-----

``clk`` enters on M5 at the middle of the south edge and drives one tree, which balances the SRAM clock pins with the
registers. The tree drives 340 clock gates, one for each register group that is written as a whole and one for each
SRAM port, enabled by the port's enable, and 233 copies of 107 of the gates, each beside a part of its group
(doc/plan.rst, Clocking and reset). Port budgets are counted from the mean clock arrival at the registers, not from
the ``clk`` pin. The insertion delay below is that mean arrival, measured from the pin.

====== ============================= ============================ ============================ ==============
corner mean arrival at the registers Liberty clock tree path,     port registers from the mean ``clk`` pin
       (ps)                          rising, min to max (ps)      (ps)                         capacitance
                                                                                               (fF)
====== ============================= ============================ ============================ ==============
SS     217.8                         176.3 to 229.0               16.2                         6.59
TT     160.9                         130.5 to 169.7               11.6                         6.77
FF     129.6                         105.2 to 139.3               11.5                         7.05
====== ============================= ============================ ============================ ==============

The arrivals and the port-register spread come from the sign-off report of r45 (figures
``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``, items ``port_skew/func/*``, each against a limit of
50 ps). The clock tree paths and the pin capacitance come from the Liberty views of r45, at an ideal transition on
``clk``. The sign-off's clock check passes on r45. It also records a clock skew of 32.4 ps, which it does not judge,
and a clock-pin slew of 39.3 ps at TT.

The project's own clock check (``make clock-report``) passes on r45. It leaves out the 120 spare flops. With its own
extraction, the mean register latency is 218.3 ps at SS, 161.1 ps at TT and 129.5 ps at FF, and the skew over all
register clock pins is 33.9, 25.4 and 23.2 ps, against the 40 ps that the tree builder is given. The port registers lie
within 16.7, 11.5 and 11.2 ps and the SRAM clock pins within 13.2, 10.9 and 9.2 ps of the mean at SS, TT and FF, against
30 ps for each, and the clock-pin slew at TT is 40.8 ps. The tree is 5 to 6 cells deep from ``clk`` to a sink. Sixteen
clock gates and copies stand on port paths, with 140.5 to 184.0 ps of latency at SS. ``make gate-enables`` times the
enables of all 573 gates and copies, with +72.9 ps of setup at SS and +39.9 ps of hold at FF on r45.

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
covers the report outputs. The period is 1,000 ps in ``func`` and 10 ns in ``shift`` (constraints/), with 35 ps of
setup and 8 ps of hold uncertainty in both (signoff/pungwe_seq.limits.toml).

Release 1.5 at 1.0 GHz
----------------------

Release 1.5's layout (r45) runs the function at 1.000 ns in release 1.4's outline, with its pins and M9 straps, which
the sign-off's ``frozen`` check and ``make straps-check`` hold to outline/release_1_4.def. For the SoC:

* Clock: ``clk`` at 1,000 ps in ``func``. The insertion delay, the skew and the spread of the port registers are
  in `Clock`_.
* Port timing: the budgets are 470 ps west and 420 ps east from the mean clock arrival, so each port keeps 495 ps
  west and 545 ps east of the cycle after the setup uncertainty (doc/plan.rst, Timing budgets). The sign-off passes
  setup and hold at 1.000 ns in every corner, inside the block and at the ports (`Timing model`_ gives the worst
  slacks). The hand-off Liberty views give ``minimum_period`` 955.2, 751.2 and 668.7 ps at SS, TT and FF, each
  written in a session of its own corner.
* Power: at the workload the clock tree takes 5.31 mW and leakage 2.69 mW of the block's power (`Power`_). At the
  bound with the macro share scaled to the clock (1.41 mW a macro) the block takes 156.61 mW, 223.7 mA on each rail.
* Supply: with 1.41 mW a macro the block's own drop at the bound is 11.49 mV on ``VDD`` and 11.14 mV on ``VSS``
  (``make ir-bound MACRO_LIMIT_MW=1.41``), which leaves the top 21 − 11.49 = 9.51 mV and 21 − 11.14 = 9.86 mV at
  223.7 mA. The block's bar at the bound is 15.0 mV (``VDD``) and 15.4 mV (``VSS``), so that a top grid with 5.12 mV
  (``VDD``) and 4.76 mV (``VSS``) of drop at 190.8 mA, which drops about 6.0 and 5.6 mV at 224 mA, keeps the sum
  within 21 mV (DR-22). With the drop above, the sum has 3.5 mV (``VDD``) and 4.3 mV (``VSS``) to spare. The
  router's current model misses the bar on ``VSS`` (`Power`_, `Open points`_).
* Grid: the two banks of a macro pair abut. The grid has a macro grid for each orientation, and the east (mirrored)
  bank's M5 and M7 straps start 2.4 um inside its west edge, outside the west bank's halo, so that every bank has two
  M5 and two M7 straps of each net and full M6 straps (runs/r33-release-1-5.rst).

Compact layout (release 1.6)
----------------------------

The compact layout (r46, ``make LAYOUT=compact``) is the same netlist and function in a narrower outline, for a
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
each net to it. The hand-off LEF's outline and 1,346 signal pins equal the cut's (``make handoff-outline``, r46).

Clock, from the project's clock report and the sign-off on r46: the mean insertion at the registers is 221.7, 163.8
and 132.0 ps at SS, TT and FF (the sign-off reads 221.2, 163.9 and 132.3 ps), the register skew 34.9, 24.9 and
20.3 ps, the port registers within 18.3 ps and the SRAM clock pins within 10.8 ps of the mean at SS, and the clock-pin
slew at TT 41.0 ps. The tree drives 340 clock gates and 118 copies of 89 of them, each copy covering a square of
60 um. ``make gate-enables`` times the enables of all 458 gates and copies, with +84.5 ps of setup at SS and +53.1 ps
of hold at FF.

The table gives the clock and port arcs of each layout's own Liberty views, those of r46 and r45 (``make port-arcs``,
scripts/liberty_ports.py; each view written in a session of its own corner from the SDC without driving cells). The
clock tree path is the rising arc at the smallest transition; setup, hold and clock-to-output are the largest over
each edge's ports at the same point of their tables.

====================== ========= ========= ========== ========== =========== =========== ===========
view                   minimum   clock     clock      ``clk``    west setup, east setup, south setup,
                       period    tree path tree path  (fF)       hold, out   hold, out   hold, out
                       (ps)      min (ps)  max (ps)              (ps)        (ps)        (ps)
====================== ========= ========= ========== ========== =========== =========== ===========
compact, SS            973.9     178.4     231.3      5.98       159.9,      137.6,      -42.1,
                                                                 149.9,      145.2,      157.0,
                                                                 563.2       563.1       440.2
compact, TT            773.5     133.8     171.5      6.16       98.2,       84.1,       -38.3,
                                                                 111.5,      110.7,      118.1,
                                                                 404.4       405.7       318.5
compact, FF            677.5     109.7     139.6      6.44       66.2,       55.6,       -33.1,
                                                                 93.9,       95.2,       99.4,
                                                                 315.3       317.4       249.6
release 1.5, SS        955.2     176.3     229.0      6.59       191.5,      123.0,      25.5,
                                                                 144.9,      148.7,      166.7,
                                                                 548.9       576.1       456.1
release 1.5, TT        751.2     130.5     169.7      6.77       121.3,      75.1,       9.9,
                                                                 109.2,      113.4,      118.6,
                                                                 398.0       413.9       332.8
release 1.5, FF        668.7     105.2     139.3      7.05       87.4,       50.1,       -1.2,
                                                                 93.9,       94.5,       95.1,
                                                                 313.4       321.9       262.8
====================== ========= ========= ========== ========== =========== =========== ===========

The south setup and hold are those of ``rst_n`` and the scan ports.

Power and supply, from the sign-off on r46 and r45 and ``make ir-bound``:

================================ ========================== ==========================
figure                           compact (r46)              release 1.5 (r45)
================================ ========================== ==========================
power at the workload            52.80 mW (clock tree 4.75, 53.74 mW (clock tree 5.31,
                                 leakage 2.68)              leakage 2.69)
drop at the workload             7.97 mV (``VDD``),         8.31 mV (``VDD``),
                                 8.44 mV (``VSS``)          8.78 mV (``VSS``)
drop at the stress run           12.4 mV (``VDD``),         11.0 mV (``VDD``),
(``make stress-power``)          13.9 mV (``VSS``) at       11.3 mV (``VSS``) at
                                 138.1 mW                   139.0 mW
power at the bound (1.2 mW a     151.46 mW, 216.4 mA a rail 152.41 mW, 217.7 mA a rail
macro)
drop at the bound                11.14 mV (``VDD``),        11.14 mV (``VDD``),
                                 10.80 mV (``VSS``)         10.80 mV (``VSS``)
the same at 1.41 mW a macro      11.48 and 11.14 mV at      11.49 and 11.14 mV at
                                 222.4 mA                   223.7 mA
M9 straps of each net            21                         25
current per strap at the bound   10.30 mA (10.59 mA at      8.71 mA (8.95 mA at
                                 1.41 mW)                   1.41 mW)
bar for the block's drop at the  13.8 mV (``VDD``),         15.0 mV (``VDD``),
bound (DR-29, DR-22)             14.3 mV (``VSS``)          15.4 mV (``VSS``)
left for the top at 1.41 mW      9.52 mV (``VDD``),         9.51 mV (``VDD``),
                                 9.86 mV (``VSS``)          9.86 mV (``VSS``)
================================ ========================== ==========================

The block's analysis holds every M9 strap at the supply, so the drop that the fewer straps add falls on the top's
grid, which its figure cannot show. Each strap of the compact layout carries 18% more current at the bound than one
of release 1.5's (10.30 against 8.71 mA), and a top grid sized for release 1.5 needs about 19% more current capacity
for each strap, or more straps of its own between the block's. The top grid of DR-22 over 21 straps drops about
7.14 mV (``VDD``) and 6.67 mV (``VSS``) at 224 mA, which with the block's 11.48 and 11.14 mV at 1.41 mW a macro totals
18.6 and 17.8 mV, within the 21 mV limit. The compact layout's stress run, at 138.1 mW, drops more than its estimate
at the bound on both rails, at the same two clock buffers (``clkbuf_0__014876_`` on ``VDD`` at (172.746, 106.65) and
``clkbuf_0__014877_`` on ``VSS`` at (172.746, 105.84)), and its 13.9 mV on ``VSS`` lies 0.4 mV under the bar.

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
group's inverters makes one. The 840 spare cells take 107.6 um2, 1.05% of the 10,214.7 um2 of the design's 62,043
cells, fillers and taps apart, against bounds of 1.0% and 2.0% (1.06% of 10,148.4 um2 and 61,798 cells on r46).

flow/spares.tcl places one group at each point of a 12 by 5 lattice over the core. A group takes two rows, the flops
and tie cells in the lower and the gates in the upper. A group whose point falls on a macro or its halo is moved into
the nearest rows that can hold it. The script then adds a group wherever a point of a row is still further than
17 um from every group, and none is needed on r45 or r46. The spare check (``make spare-check``) counts every row
point: the farthest, at (267.89, 87.48) um, is 13.8 um from a group, against the limit of 20 um (on r46 the
farthest, at (227.29, 2.16) um, is 12.8 um from one). The check writes the box of every group (group, then x and y of
the lower-left and upper-right corners in um) to spare_groups.csv in the layout's report folder; doc/spare_groups.csv
holds the boxes of r45. The groups of each lattice column of r45 are numbered from south to north:

======= ==================== ============== ===================
column  groups               lattice x (um) group boxes, x (um)
======= ==================== ============== ===================
0       ``g00`` to ``g04``   13.2           11.2 to 15.2
1       ``g05`` to ``g09``   35.4           33.3 to 37.4
2       ``g10`` to ``g14``   57.5           51.1 to 59.3
3       ``g15`` to ``g19``   79.7           77.3 to 81.6
4       ``g20`` to ``g24``   101.8          99.3 to 104.8
5       ``g25`` to ``g29``   124.0          121.9 to 125.8
6       ``g30`` to ``g34``   146.1          144.1 to 148.3
7       ``g35`` to ``g39``   168.2          164.7 to 170.5
8       ``g40`` to ``g44``   190.4          188.4 to 192.3
9       ``g45`` to ``g49``   212.5          210.1 to 214.4
10      ``g50`` to ``g54``   234.7          232.5 to 236.7
11      ``g55`` to ``g59``   256.8          254.9 to 258.8
======= ==================== ============== ===================

The lattice rows lie at y 12.8, 34.1, 55.4, 76.6 and 97.9 um, and in columns 0 to 2 and 8 to 11 the centres of the
groups lie within 0.4 um of them. In column 2 the first and last groups stand at x 51.1 to 54.8 um, west of the halo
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
group left it. The final netlist with the spares is proved equal to the synthesized netlist and to the RTL by the
sign-off's equivalence checks of r45 and r46 (``equiv`` and ``rtl``), and the scan-inserted netlist that the hand-off
copies holds all 840 spares.

A metal-only change takes over spares with the metal-only ECO stage, which runs where `Release 1.4 ECO`_ states:
``make eco-metal ECO_BASE=<folder> ECO_CHANGES=<file> ECO_OUT=<folder>``, where the base folder holds the layout's
final.def, final.gds and final.odb. The change file gives one edit on each line (example in tests/eco/example.txt):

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

``make eco-checks ECO_OUT=<folder> SPARES_USED=<list>`` (``make single-checks`` in release 1.4) runs the project's
own layout checks that apply to a metal-only change on the changed layout, with the spares in use counted: the spare
check, the scan shift, the clock report, the scan enable report, the floorplan check, the clock gate enables, the SLVT
share and the bus plan. The floorplan check reads the changed layout's final database there, since the change has no
placed database of its own.

Release 1.4 ECO
---------------

The metal-only ECO stage that this section and `Spare cells`_ describe runs only in a checkout of commit ``312dbe2``,
on release 1.7's layouts. Its scripts and make targets stay in the tree, outside the build and CI. The ``single-*``
targets named below exist only in a checkout of commit ``53e9445``, which rebuilds release 1.4's layout
(eco/single/README.rst). The figures of this section are those of run r29 (runs/r29-release-1-4.rst), on release
1.3's layout, and the patches of the change are part of the main sources.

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
  latency is exactly 2 in every cycle, whatever the traffic (the testbench's ``FIGURE report_latency_cycles 2`` in
  the sign-off of r45 and r46).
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

The testbench's reset test, which resets the block in mid-traffic, passes in the sign-off of r45 and r46 on the RTL,
the synthesized netlist and the final netlist of each layout.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, which hold all 14,038 flops of the
design. The 120 spare flops stand on no chain (`Spare cells`_). The chains are stitched in the layout after global
placement, each in a vertical strip of the block, and reordered once the clock tree is built. The RTL therefore ties
``scan_out`` low, and the scan-inserted netlist of the hand-off is the reference for test. The reorder takes the
flops of one clock-gate branch together, branches in the order of their mean clock arrival, latest first. A chain
never ends on a register that samples an input port. The ASAP7 scan flop has an inverted output only, so a chain with
an odd number of flops inverts.

========================================= ======= ======================
chains                                    flops   ``scan_out`` gives
========================================= ======= ======================
0, 1, 3, 4, 6, 8, 9, 11, 12, 14           877     the inverted bit
2, 5, 7, 10, 13, 15                       878     the bit as shifted in
========================================= ======= ======================

Both layouts give these lengths and polarities, chain for chain, although their chains hold different flops. The
figures come from the project's scan shift simulation of each layout's scan-inserted netlist, the file that
``make handoff`` copies as the hand-off netlist (``make scan-sim`` on r45 and with ``LAYOUT=compact`` on r46:
``16 passed, 0 failed`` on each, 1,852 edges at 10 ns with ``scan_en`` high).

In functional operation ``scan_en`` is held low, and the functional constraints hold it at 0. The chains shift in mode
``shift`` at 10 ns with ``scan_en`` high. The shift constraints leave ``scan_en`` free, so its tree to the SE pins of
the scan flops and the test enables of the clock gates is timed as an input with the 2 ns budget. On r45 the tree
has 420 buffers to 14,611 SE pins (14,038 scan flops and the test enables of 573 clock gates and copies), and on r46
426 buffers to 14,496 SE pins (14,038 and 458). The project's scan enable report gives a hold slack at those pins of
+19.7 ps at SS and +19.4 ps at FF on r45 and +26.7 and +17.1 ps on r46, and a worst transition at SS of 167.9 and
143.9 ps against the limit of 320 ps. The sign-off's worst setup path in shift mode is that of ``scan_en``, with
7.135 ns of slack at SS on r45 and 7.096 ns on r46. The top must therefore have ``scan_en`` settled within 2 ns of
the mean clock arrival at the registers and must not change it before that arrival. A functional capture (1,000 ps)
right after a change of ``scan_en`` is not constrained in either mode.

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
failing on a LEF with one pin renamed and on a Liberty file with one bus reversed (views of r23).

On the views of r45 and r46 the check gives ``4 passed, 0 failed``: 1,346 signal pins for 1,346 port bits and 2
supply pins in the LEF, and 33 pins and buses (25 buses) for 33 ports in each of the three Liberty files. The netlist
is the scan-inserted netlist that the scan shift simulation runs on, and the GDS is a copy of the final GDS that the
sign-off checks (SHA-256 ``a67ba550`` on r45 and ``4d1ddbea`` on r46).

========================================== ====================================== ==================================
view                                       how it is made                         what checks it
========================================== ====================================== ==================================
``pungwe_seq.gds``                         copy of the final GDS, merged from     DRC and LVS by tracing on the
                                           the final DEF and the cells' GDS       final GDS (r45, r46)
``pungwe_seq.v``                           written from the final database        scan shift simulation (the same
                                           without fillers and taps, scan chains  file, r45, r46). Sign-off
                                           and spares included                    equivalence on the layout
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
one whose arrival is nearest the mean in that session (``issue.entry[42].held_class[0]$_DFF_P_/CLK`` in both
files of r23), and the clock is propagated. The files state the period, uncertainties, derates, drivers and loads of
`Clock`_ bit by bit, and the functional file holds ``scan_en`` at 0. The driving cell stands on ``clk`` too, and a
top that drives the pin from its own tree must leave it out. The session reads the SS libraries and no extracted
parasitics. On the sign-off's timing of r23 that pin is clocked 2.1 ps after the mean arrival at SS, 0.7 ps after it
at TT and 0.1 ps before it at FF (its arrival in ``timing/func/*/sta.tsv`` against the figures
``clock_arrival_clk_func_SS_ns``, ``_TT_ns`` and ``_FF_ns``), so the hand-off SDC places every port budget that much
later, or at FF that much earlier, than the budgets that the sign-off judges.

The three SPEF files are one extraction. The kit gives one set of RC rules (``rcx_patterns.rules``), which serves the
slow and the fast corner alike, and each corner's session extracts the final database with it. The sign-off of r45
extracts with the same rules, and its SS, TT and FF files are byte for byte equal. The hand-off files of r45 are not
(their SHA-256 sums differ, and the TT and FF files have 4 lines more than the SS file, of about 3.99 million). Of
their 63,775 nets, 37 differ between SS and FF and 34 between SS and TT, in the numbering of the nodes of a coupled
net. Every net has the same total capacitance in all three files, and the net capacitances add to 139.100 pF in each.
The hand-off files of r46 differ alike, in 19 and 16 of their 63,530 nets, with 128.176 pF in each. The differences
are those between runs of one extraction, not corners, so a top must take the same parasitics at the slow and the
fast corner, with no RC spread between them.

What is not checked:

* The kit has no LVS deck, so the sign-off traces metal and vias to the cells' pins and extracts no device, with the
  SRAMs taken as their LEF pins. Its DRC deck runs on 68 of the die's 336 windows, and 43,948 markers in 14 rules
  that stock blocks break too are not judged (r45; on r46 56 of 276 windows and 45,305 markers).
* In the sign-off of r45 and r46 the layout's netlist is proved equal to the synthesized netlist and to the RTL, with
  ``scan_en`` at 0: 14,078 registers' next states, 14,038 clocks and resets, 614 outputs and 2,880 macro inputs. The
  spare flops, whose clocks are tied low and whose outputs are open, are not among the registers compared. The
  hand-off netlist, written from the same database, is not compared by the sign-off. The equivalence
  check of CI (``make equiv``) compares the placed netlist, before the clock tree, with the RTL. The clock gate copies
  are made after it, so only the sign-off's check covers them. ``scan_out`` is covered only by the scan
  shift simulation.
* ``make handoff-outline`` holds the LEF's size and the layer and shape of every signal pin to the outline cut, and
  scripts/abstract_open.py checks its obstructions against the final DEF's straps and vias. Nothing else compares
  the LEF with the layout. The LEF has no antenna data, and the kit has no antenna rules.
* The timing models are not compared with the sign-off's timing. Whether their constraint arcs include the 35 ps and
  8 ps uncertainties of the SDC is not checked.
* No check reads the SPEF files or the hand-off SDC files. The sign-off reads constraints/ directly.

Timing model
------------

Each Liberty view holds one cell, ``pungwe_seq``, in a library named after its corner (``pungwe_seq_SS`` and so on).
It is written with ``write_timing_model`` from the final database and its freshly extracted SPEF, in a session that
reads only that corner's cell libraries and the macro's. The session reads a copy of the functional constraints with
every ``set_driving_cell`` removed, because ``write_timing_model`` counts a driving cell into every arc. It also sets
the clock tree as built before reading the constraints, so the port delays count from the mean clock arrival. Each
corner has a session of its own because a session with several corners gives every view the slow clock-to-output,
which hides hold misses at the top.

Every arc is referred to the ``clk`` pin and so contains the insertion delay. An input has a setup and a hold arc to
``clk``. An output has two clock-to-output arcs. The one with ``sdf_cond`` set to ``1'b1`` holds the earliest times,
and the other the latest. ``clk`` carries ``min_clock_tree_path`` and ``max_clock_tree_path``, a ``min_pulse_width``
and a ``minimum_period``, which is the period less the worst setup slack inside the block in that session. The table
gives the worst arc of each port group, at ideal transitions and at the budget's load of `Clock`_, on the views of
r23, written at 1.176 ns. The views of r45 and r46 are not read by port group; their largest arcs of each edge, their
clock tree paths and their ``minimum_period`` are in `Compact layout (release 1.6)`_.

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
which is one insertion delay later, every hold arc of the table is negative, as is the largest of each edge on the
views of r45 and r46, so an input may change from that arrival on, as the minimum budget of 0 ps states. A top whose
tree meets the block as `Clock`_ describes sees the budgets that the sign-off judges. On the views of r23 the latest
``in_cpl_`` output arc is that of ``in_cpl_valid[1]``, and the data bits leave by 394.9 ps at SS. The latest ``uop_``
arc is that of ``uop_valid``, and the ``uop_data`` bits leave by 408.3 ps.

The model has these limits:

* It covers mode ``func`` alone. ``scan_en`` is held at 0 there and has no arc, so neither shift timing nor the
  ``scan_en`` tree is in any view. Shift at the top must be timed with the block's netlist and SPEF and the shift SDC.
* Paths inside the block appear only through ``minimum_period``, and hold inside the block is not modelled. The view
  sessions of r45 read a worst setup slack of 44.8 ps at SS and a worst hold slack of 6.8 ps at SS, 10.1 ps at TT and
  5.3 ps at FF, against the sign-off's +56.0 ps of setup and 13.2, 12.2 and 4.0 ps of hold. Those of r46 read
  27.1 ps and 19.2, 12.7 and 4.8 ps, against the sign-off's +35.4 ps and 19.4, 11.7 and 3.5 ps. Hold at the top is
  therefore best confirmed by flat timing of both netlists with their SPEF.

Open points
-----------

* The test top (``make test-top``) shows a top grid joining the supply pins, but neither a DRC of such a top nor an
  analysis of its drop is run, and the top's own grid tool needs the macro-grid connection to place the vias
  (`Routing over the block`_).
* The three SPEF files are one extraction, so the views give the top no RC corners (`Hand-off views`_).
* The reference pin of the hand-off SDC is clocked 2.1 ps after the mean arrival that the port budgets are signed
  off against at SS, 0.7 ps after it at TT and 0.1 ps before it at FF (r23).
* The macro's current model brackets the static drop at the bound. The sign-off's analysis, which the estimate
  follows, ties all of a macro's supply pins as an ideal internal grid would. With an even share of the current on
  each supply stripe and no tie between them (``make ir-stripes``), the bound misses the block's bar on ``VSS`` in
  both layouts and on ``VDD`` in the compact layout, so that with the top's share the total exceeds 21 mV there
  (`Power`_). About half of each figure falls along the M5 strap between a bank's three northmost stripes and its
  last M6 strap. runs/r42-macro-current-model.rst derives a grid change of six M6 strap pairs over each bank in place
  of five (``macro_m6_offset`` 0.35 um in place of 1.35 um), which it estimates to bring the figure to about 11 mV on
  both rails. Which model is nearer the real macro is not known.
* The timing views, the power and the IR drop rest on the SRAM's typical-only model and are estimates.
