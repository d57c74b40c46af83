Releases
========

Each release of Pungwe-SEQ is one commit of this repository. A release is signed off from a clean checkout of its
commit with an empty build folder: ``make signoff`` rebuilds every result from synthesis and runs the sign-off and the
project's own checks, and ``signoff run ... --release`` repeats the sign-off with the release bars. The run records in
runs/ hold the report lines, and runs/index.rst the table of every run. Releases 1.0 to 1.4 run at 850 MHz (1.176 ns
at SS, 0.63 V, 100 C), releases 1.5 and later at 1.0 GHz (1.000 ns). Figures that rest on the SRAM's typical-only
model (timing through the macros, power, IR drop) are estimates.

The sections give each release as it stood when it was made, newest first. What a section lists as open was open at
that release; the README gives what is open now.

Release 1.8
-----------

Release 1.8 is commit ``db58b9a``. It mends two faults of the function, in the RTL, the reference model and
doc/interface.rst, and rebuilds both layouts from the mended RTL. It also corrects ten places of the specification,
makes the four-state reset check judge the completion-report outputs, and measures the bus plan and the scan chains on
the layouts that ship.

============ ================================================================== ==================================
item         change                                                             result
============ ================================================================== ==================================
masks        an outer product's micro-op carries ``Pm`` and ``Pn`` expanded by  the config run's ``SMOPA``,
             its source size as column mask (bits 113:50) and row mask (bits    ``UMOPA`` and ``BFMOPA`` pairs
             177:114), so that BF16 and INT8 predicates reach the array per     give distinct micro-ops; every
             source element (doc/interface.rst, ZA geometry, Micro-ops)         run fails on release 1.7's RTL
LD1          an ``LD1`` zeroes the inactive elements of its slice, so its       the hazards run's 48 ``LD1``
             hazard footprint is the whole slice, in the lookup stage, the      cases pass; with release 1.7's
             recorded segments and the scoreboard (doc/interface.rst, Hazards)  issue unit they fail
reset check  ``make xcheck`` judges ``in_cpl_valid`` as a control output and    pass on the RTL; its self-test's
             each ``in_cpl_data`` word under its lane's valid                   new fault fails
interface    ten corrections of doc/interface.rst: the period, bit 17, the      text only
             edge after a completion, ``in_ready`` after a completion, tags not
             in flight on lane 0, addresses above 2\ :sup:`64` − 1, a barrier
             open and close at one edge, a row of the ``single`` = 1 table, the
             first rule of ``single``, two ``LD1`` of one granule
layouts      both layouts laid out again from the new netlist (50,017 cells);   r45 and r46: ``SIGNOFF PASS``
             the compact layout at placement density 0.70 (0.72 before), where  with every own check; record
             0.72 left one or two gcells a track over in global routing         rows renewed
hand-off     doc/bus_plan.rst and the scan chains of doc/integration.rst        r45 and r46
             measured on both delivered layouts
============ ================================================================== ==================================

====================================== ============================== ==============================
figure                                 release 1.5's layout (r45)     compact layout (r46)
====================================== ============================== ==============================
final DEF sha256                       ``9ef14622``                   ``39d07130``
setup at SS, TNS                       +56.0 ps, 0 (+51.6 in r33)     +35.4 ps, 0 (+43.8 in r38)
hold at SS, TT, FF (func)              +13.2, +12.2, +4.0 ps          +19.4, +11.7, +3.5 ps
register skew at SS, TT, FF (own)      33.9, 25.4, 23.2 ps            34.9, 24.9, 20.3 ps
mean insertion at SS, TT, FF (own)     218.3, 161.1, 129.5 ps         221.7, 163.8, 132.0 ps
port registers, SRAM pins from mean    16.7, 13.2 ps                  18.3, 10.8 ps
cells synthesized, registers           50,017, 14,038 (49,172)        50,017, 14,038
hold buffers after repair, at inputs   2,402, 957 (2,391 in r33)      2,635, 969 (2,484 in r38)
SLVT share                             3.7% (1.7%)                    2.0% (1.7%)
power at the workload                  53.74 mW (53.67)               52.80 mW (52.55)
drop at the workload                   8.31 mV VDD, 8.78 mV VSS       7.97 mV VDD, 8.44 mV VSS
drop at the stress run                 11.0, 11.3 mV at 139.0 mW      12.4, 13.9 mV at 138.1 mW
drop at the bound (1.2 mW a macro)     11.14, 10.80 mV at 217.7 mA    11.14, 10.80 mV at 216.4 mA
the second macro current model         14.78, 18.34 mV                14.81, 18.26 mV
wire                                   732.0 mm (682.4)               663.4 mm (651.5)
worst bus stage                        +74.9 ps                       +77.8 ps
mutants, coverage                      30 of 30, 19 of 20; 100%       30 of 30, 19 of 20; 100%
====================================== ============================== ==============================

Figures in brackets are release 1.7's (r33, r38). The netlist grows by 845 cells, the masks' expansion and
multiplexers in the cracker and the hazard mask in the issue unit, and the wire by 7% and 2%. Release 1.5's layout
keeps every setting; the compact layout's placement density is 0.70. The record rows of both layouts were renewed
with ``--record`` (runs/signoff.csv). The release runs are in runs/r45-release-1-8.rst: r45 and r46, the whole
sign-off of each layout with ``--record`` and every own check on the sources of commit ``6077413``, and r47,
``signoff run signoff/pungwe_seq.toml --release`` on the same build. In a clean checkout of ``db58b9a`` with an
empty build folder, ``make signoff`` rebuilt both layouts from synthesis with r45's and r46's final DEFs and layout
pictures byte for byte, and gave ``SIGNOFF PASS`` for each (29 passed, record 21 of 21; the lock check has no
../shared/lock beside a clone elsewhere and is not applicable there) with every own check passed, in 52 minutes;
``.ci/run`` passed 12 of 12 in another fresh clone with an empty home folder (r48).

Open at release 1.8: the second macro current model's miss (the row ``ir-stripes`` of signoff/pending, figures of
r45 and r46 equal to r42's), the testbench's weaknesses of doc/verification.rst (and the new ones: only the directed
``LD1`` cases catch an issue unit that orders ``LD1`` by its active elements, the stand-in shares the reference model,
a barrier open and close at one edge with none open is taken as a broken rule by the bench's model, which never sends
it), the four-state reset check's blind spot for a valid that keeps its value through reset, the own bound estimate that
no longer bounds the stress run (standard cells at the workload's power), the ECO scripts that
run only on release 1.7's layouts (commit ``312dbe2``), and the items of release 1.7 that the README lists as open.

Release 1.7
-----------

Release 1.7 is commit ``88c94d3``. It changes no layout and no RTL. Release 1.5's layout and the compact layout are
those of release 1.6, built from the same sources, and the function is release 1.5's, cycle for cycle (architecture,
Release 1.7). Its items are the testbench's open weaknesses, the second macro current model and the README.

============ ================================================================== ==================================
item         change                                                             result
============ ================================================================== ==================================
R16-1        the README becomes the short hand-off page that the specification  the README and this document
             asks for, and the history of releases 1.0 to 1.6 moves here
R16-2        the second macro current model (an even share of a macro's current ``make ir-stripes`` (r42) at 1.2 mW
             on each of its M4 supply stripes, no tie between them) is run at   a macro: 14.78 and 18.34 mV
             the bound on both current grids and compared with each layout's    (release 1.5), 14.81 and 18.26 mV
             bar (15.0 and 15.4 mV for release 1.5's layout, 13.8 and 14.3 mV   (compact), within 3% for the
             for the compact layout) and with 3% per rail                       block, over the bar on ``VSS``
                                                                                in both and on ``VDD`` in the
                                                                                compact layout; open, with the
                                                                                next grid change in r42
R16-3 to     the testbench's weaknesses that releases 1.4 to 1.6 found: the     fixed: the stand-in's variant
R16-5        memory run's held tags, the check of bound micro-ops that failed   ``fast`` passes every run, its
             at seeds 6 and 48 for want of a bound micro-op, and pairs after a  fault ``clearsingle`` fails 10 of
             packet that writes 0 (R14-4); doc/verification.rst                 12; the random run passes at
                                                                                seeds 1 to 64 in both builds;
                                                                                mutants 30 of 30 and 19 of 20,
                                                                                coverage 100%
============ ================================================================== ==================================

The release runs (runs/r43-release-1-7.rst) followed the release commit, in a clean checkout with an empty build
folder. ``make final`` and ``make final LAYOUT=compact`` gave release 1.6's final DEFs byte for byte (``354f8eb2``
and ``b7295442``), and the same layout pictures. ``make signoff`` gave ``SIGNOFF PASS pungwe_seq: 30 passed`` and
``SIGNOFF PASS pungwe_seq_compact: 30 passed``, record 21 of 21 against r33's and r38's rows, with every own check
that it runs passing (r43), and ``signoff run signoff/pungwe_seq.toml --release`` gave ``SIGNOFF PASS`` with release
true and nothing not run (r44). The bench's recorded figures (``bench_cycles`` 2,219 from the workload run, 500, 8,
2 and 2, and 10 and 250 in single mode) did not move, since the workload run is unchanged and the latency run prints
the same figures, so no record row was renewed. On the same checkout ``make ir-stripes`` gave r42's figures to the
digit and ``make ir-bound`` passed on both layouts; in another fresh clone of the same commit ``.ci/run`` passed 12
of 12 and then ``make bench-seeds`` passed every seed.

Open at release 1.7: the second macro current model's miss against the block's bar (R16-2, the row ``ir-stripes`` of
signoff/pending), the testbench's new weaknesses of doc/verification.rst (the configuration run's rounds of writes
in both slots take no bound micro-op; the directed runs run at seed 1 in the sign-off; seeds 6 and 48 are not in the
sign-off's list of at most 12 runs), and the items of release 1.6 that the README lists as open.

Release 1.6
-----------

Release 1.6 is commit ``87a4388``. It adds a compact derivative of release 1.5 for the SoC's cost-down sibling:
release 1.5's RTL and synthesized netlist, cycle for cycle, laid out again in an outline of the same height and 15%
less area, with the cluster still to the west and the array to the east. Release 1.5's layout stays the main product
and is built from the same sources, byte for byte (architecture, Release 1.6: a compact derivative; design review
DR-25 to DR-29).

* One variable selects the layout: ``make ... LAYOUT=compact`` builds the derivative into build/compact with the
  values of flow/settings.tcl for it, and release 1.5's values and command order are untouched. ``make signoff`` signs
  off both layouts, one after the other, each into its own folder with its own configuration (signoff/pungwe_seq.toml
  and signoff/pungwe_seq_compact.toml, with their stress and ECO configurations) and its own record rows (DR-27).
* Outline (DR-25, DR-26): die 229.446 x 110.700 um (25,399.7 um2, goal ``die_area_um2`` at most 25,400), core 225.126
  x 106.380 um. The macros, halos and channels keep their size, so the 752 sites come from the west and east zones
  (304 and 448 sites, one density for r33's cells in both), and the shortest row is 36.3 um. The trial (r37,
  runs/r37-compact-trial.rst) placed at +27.7 ps with the gate leads, and global routing reached no overflow with gate
  copies over 60 um squares and less of M3, M5 and M7 held back.
* Pins (DR-28): the west pins where release 1.5 has them, the east pins at the same heights, layers and order on the
  new edge, the south pins in the same order in the centre channel, held by the sign-off's ``frozen`` check against
  outline/compact.def (written from release 1.5's cut by ``scripts/outline_cut.py narrow``), with its 21 M9 straps of
  each net held by ``make straps-check`` and the LEF by ``make handoff-outline``. ``make cross-layout`` shows each of
  these checks, the floorplan check, the spare check and the drop at the bound failing on the other layout's outline.
* Supply (DR-29): 21 M9 straps of each net carry 10.29 mA each at the bound (8.70 mA in release 1.5). The block's drop
  at the bound is 11.14 mV (``VDD``) and 10.80 mV (``VSS``), within 13.8 and 14.3 mV, and 11.48 and 11.14 mV with 1.41
  mW a macro; doc/integration.rst gives the top's share and the extra current per strap.
* Views: the compact layout's own GDS, netlist, LEF, Liberty at each corner, SPEF and SDC, and its integration notes.
  For both layouts the abstract now closes M1 to M7 and, on M8 and M9, only the block's own straps, with no
  obstruction over a supply pin, and ``make test-top`` builds a top-level M8/M9 grid with the grid tool that joins
  every M9 pin. Release 1.5's abstract LEF made this way is a new revision of its views; its layout and its other
  views are unchanged. The port arcs in doc/integration.rst are read from each layout's own views (``make
  port-arcs``).
* The function is frozen: no RTL change. The bench's check that a section takes a bound micro-op was read at seeds 6
  and 48: each failing section offered bound micro-ops, and each lost its binding before the bench took it, so it is a
  weakness of the bench, not an RTL fault (doc/verification.rst).
* Compact layout's sign-off (r38, runs/r38-release-1-6.rst): ``SIGNOFF PASS``, 29 passed, every own check passed.
* Its metal-only ECO trial (r39, runs/r39-eco-trial-1-6.rst): eco/trial16/changes.txt through the whole sign-off with
  the compact ECO configuration, the frozen check against r38's final DEF.

Release 1.5 against the compact layout (r33 and r38; the sign-off's figures and the project's own checks):

====================================== ============================== ==============================
figure                                 release 1.5 (r33)              compact (r38)
====================================== ============================== ==============================
die, core (um)                         270.054 x 110.700,             229.446 x 110.700,
                                       265.734 x 106.380              225.126 x 106.380
die area                               29,895.0 um2                   25,399.7 um2
row area                               20,182.4 um2                   15,862.5 um2
utilization of the rows, west, band,   51.1%, 52.0%, 51.3%; 51.4%     63.7%, 65.1%, 65.1%; 64.7%
east; all (``make zone-utilization``)
setup at SS, TNS                       +51.6 ps, 0                    +43.8 ps, 0
hold at SS, TT, FF, both modes         +15.5, +8.5, +3.6 ps           +20.1, +11.7, +5.3 ps
register skew at SS, TT, FF (own)      30.8, 24.7, 22.6 ps            29.8, 21.4, 18.5 ps
mean insertion at SS, TT, FF (own)     228.2, 168.0, 135.1 ps         216.6, 159.8, 128.4 ps
port registers, SRAM pins from mean    16.0, 12.4 ps                  14.3, 9.7 ps
cells synthesized, registers           49,172, 14,038                 49,172, 14,038
gate copies                            286 of 95 gates                169 of 89 gates
hold buffers after repair              2,391                          2,484
SLVT share                             1.7%                           1.7%
power at the workload (clock tree,     53.67 mW (5.74, 2.68)          52.55 mW (4.88, 2.68)
leakage)
drop at the workload                   7.91 mV VDD, 8.43 mV VSS       9.09 mV VDD, 9.33 mV VSS
drop at the stress run                 10.9, 10.6 mV at 139.0 mW      11.9, 12.1 mV at 138.1 mW
drop at the bound (1.2 mW a macro)     11.14, 10.80 mV at 217.6 mA    11.14, 10.80 mV at 216.0 mA
M9 straps, current per strap (bound)   25, 8.70 mA                    21, 10.29 mA
wire                                   682.4 mm                       651.5 mm
global-route overflow                  0                              0
====================================== ============================== ==============================

Of the runs of release 1.6, r37 is the compact layout's trial, r38 its whole sign-off with ``--record`` (commit
``63165af``, final DEF sha256 ``b7295442``) and r39 its metal-only ECO trial. From a clean checkout of ``87a4388``
with an empty build folder (r40, runs/r40-release-1-6-clean.rst), ``make final layout-picture handoff`` and the same
with ``LAYOUT=compact`` rebuilt both layouts from synthesis, with r33's final DEF (sha256 ``354f8eb2``) and r38's
(``b7295442``) byte for byte, and ``make signoff`` then signed off both, one after the other: ``SIGNOFF PASS`` for
``pungwe_seq`` and for ``pungwe_seq_compact``, 30 passed each, the record check among them, with every own check
passed. ``make cross-layout`` in each layout failed every outline-bound check on the other layout's outline, as it
must. ``signoff run signoff/pungwe_seq_compact.toml --release`` on the same checkout, into an output folder of its
own, gave ``SIGNOFF PASS`` with nothing open (r41). ``.ci/run`` passed 12 of 12 in a fresh clone of the same commit.
The commits after ``87a4388`` add a case to the floorplan check's self-test and change documents and run records only.

Closed in release 1.6: the compact derivative in 25,400 um2 with its own configurations, record rows, checks and
views, the plan review's findings DR-25 to DR-29, and for both layouts an abstract with M8 and M9 open between the
block's straps, shown joined by a top-level grid.

Open at release 1.6: the compact layout rests on global-route settings of its own (less of M3, M5 and M7 held back)
and 60 um gate copies, found by the tries of r37; the drop that the fewer straps add falls on the top's grid, which
was not analysed, and the test top had no DRC; the even-stripe macro current model was not run on either layout. The
items of release 1.5 stay open, but for the abstract LEF, which no longer closes M8 and M9.

Release 1.5
-----------

Release 1.5 is commit ``97befb9``. It is a 1.0 GHz grade of release 1.4: release 1.4's function cycle for cycle at
every port, in release 1.4's die, core, rows, pins, pin layers and pin order, so that it replaces the 850 MHz part in
the SoC floorplan unchanged. It is a new implementation from RTL (architecture, Release 1.5: a 1.0 GHz grade; design
review DR-20 to DR-24):

* Release 1.4's RTL, model and bench patches are the main sources, so ``u_cracker.issue_single`` is a design register
  under its RTL name and the assertions' reset guard (R13-6) is in the main RTL. The locked bench and model are the
  project's (sign-off ``lock``), the single-mode goals are in the configuration, and every bench run has
  ``+period_ns=1.000`` (DR-23). eco/single is the record of release 1.4's change, which is rebuilt from its commit.
* The functional SDC sets 1.000 ns; the shift mode stays 10 ns, and the port delays stay 470 ps west and 420 ps east
  from the mean clock arrival. The goal ``period_ns`` is at most 1.000.
* The trial (r32, runs/r32-trial-1ghz.rst): synthesized at 1.000 ns and placed on release 1.4's floorplan, timed at SS
  with the clock gates at their early latency (DR-21), 4 ends failed by 3.7 ps at most, all clock-gate enables, and
  the classes that release 1.4's slack predicted had 31 ps or more. Routed with nothing changed, the sign-off's slack
  check passed at 1.000 ns (+54.3 ps). No RTL fix was made: the function and every latency are release 1.4's.
* The supply (DR-22): the east bank of each macro pair had lost its first M5 and M7 straps to its neighbour's halo.
  One macro grid for each orientation gives both banks their straps, and the drop at the bound falls from 18.05 and
  18.45 mV to 11.14 mV (``VDD``) and 10.80 mV (``VSS``) at 217.6 mA per rail, under the 15.0 and 15.4 mV that the
  SoC's grid leaves at 1 GHz. With the macro power scaled to the clock (1.41 mW a macro) it reads 11.49 and 11.14 mV.
  The M9 straps keep release 1.4's places (``make straps-check``).
* Outline and pins: the sign-off's ``frozen`` check compares ports, pins, pin order and outline with
  outline/release_1_4.def, a cut of release 1.4's final DEF with its die area, rows, macros and pins, written by
  scripts/outline_cut.py (DR-24). The hand-off LEF's outline and 1,346 signal pins equal the cut's (``make
  handoff-outline``).
* Whole sign-off (r33, runs/r33-release-1-5.rst): ``SIGNOFF PASS``, 29 passed, with every own check passed.
* The metal-only ECO stage on the new layout: the trial change eco/trial15/changes.txt (four live gates taken over by
  spares, the function unchanged): 14 nets routed again, the other wiring unchanged, and ``SIGNOFF PASS`` (30 passed)
  with the frozen check against r33's final DEF, 0 cells added, removed, resized or moved (r34,
  runs/r34-eco-trial-1-5.rst).

Targets against the figures of r33, from the sign-off and the project's own checks:

======================================= ========================================== ==============================================
target                                  bound                                      measured
======================================= ========================================== ==============================================
period at SS                            1.000 ns (own goal; the limits allow       1.000 ns
                                        1.176 ns)
setup at SS, 5% OCV, 35 ps uncertainty  slack at least 0                           +51.6 ps, TNS 0
hold at SS, TT and FF, 8 ps uncertainty slack at least 0                           +15.5, +8.5, +3.6 ps, both modes
west input and output delay             470 ps                                     in the SDC, held by the sign-off
east input and output delay             420 ps                                     in the SDC, held by the sign-off
ingress to first micro-op, uncontended  at most 9 cycles (``single`` = 0)          8 (testbench, worst over both slots)
the same with ``single`` = 1            at most 10 cycles (own goal)               10 (testbench)
core address to ordering reply          at most 4 cycles                           2 (testbench)
completion to report                    exact                                      2 (testbench, every report)
outer products per 1,000 cycles         at least 500                               500 (testbench)
the same with ``single`` = 1            at least 250 (own goal)                    250 (testbench)
die area                                at most 29,895.0 um2                       29,895.0 um2 (release 1.4's outline)
SLVT share of cells                     at most 35%                                1.7% (``make vt-share``)
static IR drop per rail                 at most 3%                                 1.20% (8.43 mV) at the workload's 53.7 mW;
                                                                                   1.56% (10.9 mV) at the stress run, 139.0 mW;
                                                                                   1.59% (11.14 mV) own estimate at the bound
drop at the bound, for the SoC's grid   at most 15.0 mV VDD, 15.4 mV VSS (DR-22)   11.14 mV VDD, 10.80 mV VSS
port registers against the mean clock   within 30 ps                               16.0 ps (``make clock-report``)
SRAM clock pins against the mean        within 30 ps                               12.4 ps
skew over all register clock pins       within 40 ps (own)                         30.8, 24.7, 22.6 ps at SS, TT, FF
hold buffers after repair               at most 2,642 (own)                        2,391 (``make hold-buffers``)
spare cells                             a group within 20 um of every row point    60 groups (``make spare-check``)
cells                                   at most 100,000 (limits)                   49,172 synthesized
bus stages                              no negative slack                          worst +64.8 ps at 1.000 ns (``make bus-plan``)
mutants caught                          26 of 30, 14 of 20 in control logic        100%, 19 of 20 in control logic
line and branch coverage                at least 90%                               100%
======================================= ========================================== ==============================================

The table of release 1.4 against release 1.5 (period, slack, skew and insertion, cells and flops, SLVT, power with the
clock tree and leakage, the drop at the workload, the stress run and the bound, utilization, hold buffers, wire and
bus repeaters) is in runs/r33-release-1-5.rst.

Of the runs of release 1.5, r32 is the trial, r33 the whole sign-off with ``--record`` (commit ``3c6a50a``, final DEF
sha256 ``354f8eb2``) and r34 the metal-only ECO trial. From a clean checkout of ``97befb9`` with an empty build
folder, ``make final layout-picture handoff`` and then ``make signoff`` rebuilt every result from synthesis and signed
it off (run r35): ``SIGNOFF PASS``, 30 passed, the record check among them, with every own check passed and r33's
final DEF byte for byte (sha256 ``354f8eb2``). ``signoff run signoff/pungwe_seq.toml --release`` on the same checkout,
into an output folder of its own, gave ``SIGNOFF PASS`` with nothing open (run r36). ``.ci/run`` passed 12 of 12 in a
fresh clone of the same commit. The commits after ``97befb9`` change documents and run records only
(runs/r33-release-1-5.rst).

Releases 1.0 to 1.4 stay buildable from their commits: ``make final`` in a fresh clone gives their recorded final
DEFs, and ``make single-eco`` in a clone of ``53e9445`` gives release 1.4's (sha256 ``208b60f1``). Their recorded
sign-off ran against the lock of its time; since release 1.5 the lock holds release 1.4's bench and model, so their
own sign-off configurations no longer pass its lock check.

Closed in release 1.5: the 1.0 GHz grade with the function and outline of release 1.4, the plan review's findings
DR-20 to DR-24, review items R14-2 and R14-3 (the register has its RTL name) and R13-6 in the main RTL; R14-1 belonged
to release 1.4's metal-only change.

Open at release 1.5: no bus repeater is placed by script, only by repair (doc/bus_plan.rst); the RTL fixes that the
plan gave for the long bus stages, the ordering compare and the scoreboard read were not made, because those stages
meet 1.000 ns as synthesized (DR-20, DR-21); R14-4 (pairs after a clear) stands; the memory run's held tags and the
timing-dependent check of bound micro-ops are weaknesses of the locked bench (doc/verification.rst).

The input ports keep 1,002 hold buffers (r33), from the specification's zero minimum input delay at the FF corner.
Clocking their registers before the mean arrival would remove about a third of them, but when tried after the tree was
built it broke the skew limit and the port registers' window (r24), and building the tree to that target was not
tried. The static drop rests on a model that joins each macro's supply pins in one node; with an even current on each
of a macro's supply stripes instead, release 1.2's grid read 3.75% and 4.67% at the bound, and that model was not run
on release 1.5's grid (doc/integration.rst, Power). The patched bench of release 1.4, now the locked bench, requires
pairs to form again only after a reset, not after a packet that writes 0 (R14-4). The 120 spare flops are in no scan
chain. One mutant survives that no test can see (doc/verification.rst). Every hand-off view that rests on the SRAM's
typical-only model is an estimate, and the three SPEF files are one extraction, because the kit gives one set of RC
rules. The abstract LEF closes M1 to M9 over the whole block, and the M9 supply straps stop 2.15 um inside the north
and south edges (doc/integration.rst).

Release 1.4
-----------

Release 1.4 is commit ``53e9445`` (the figures of this section are r29's, and the ``single-*`` targets that it names
are those of that commit). It adds one setting for the SoC: a configuration packet of kind 2 writes the new register
``issue`` (field ``single``), and while it is set the east port presents one micro-op in each transfer, for bring-up
and as a fallback should the array's handling of pairs need to be avoided (doc/interface.rst, Registers, and Latency
and throughput). With ``single`` = 1 an outer product takes four transfers: slot 1 behind one reaches the east port
after 10 cycles, and the block sustains one micro-op a cycle, one outer product every four cycles. With ``single`` =
0, the reset value, the block is release 1.3 in every cycle.

The setting is added to release 1.3's placed and routed layout by a change of the metal layers alone:

* The frozen RTL, testbench, model and scripts are release 1.3's, so ``make final`` rebuilds release 1.3's final DEF
  byte for byte (sha256 ``4b2317f8``). The change to the RTL, the model and the bench, with the fix of review item
  R13-6 in the RTL's assertions, is a patch in eco/single that ``make single-src`` applies to copies. The sign-off's
  lock check still holds the project's testbench and model.
* The change file eco/single/changes.txt was derived from the patched RTL's netlist by ``make single-cones``
  (scripts/eco_cones.py), which finds the one net where the setting joins the old logic and checks that the layout
  with the change equals the patched netlist at every end. It takes over 15 spares of 5 groups: the register on
  ``spare_g17_flop0``, its decode, hold select and reset, three repeaters, and an AND into the early input group of
  the pair decision's gate, so that the latest path gains no gate (doc/integration.rst, Release 1.4 ECO).
* The register is on a leaf of the free-running clock beside the decode stage, on the ``scan_en`` tree, and in scan
  chain 2 between ``decode_phase`` and ``decode_valid``. One list of the spares in use (eco/single/spares_used.txt)
  makes it a design register in the spare check, the clock report, the scan shift, the scan-enable report and the
  floorplan check.
* The metal-only stage now gives changed clock and bus nets the layer range and spacing rule that the flow gives them
  and stops on one that leaves them. The project's own base-layer XOR and instance compare are retired: the sign-off's
  frozen check judges a metal-only change.
* Whole sign-off of the change with signoff/pungwe_seq_single.toml (r29): ``SIGNOFF PASS``, 29 passed. The frozen
  check against release 1.3's final DEF found 0 changes in base layers, placement, pins, pin order and outline, with
  36 nets routed again. ``equiv`` proved the changed netlist equal to the patched RTL's netlist, and ``rtl`` to the
  patched RTL. The patched bench checks the single-issue rule on every micro-op, in RTL and gate-level simulation.
  Every own check passed on the change.

Targets against the figures of r29, the layout of release 1.4, from the sign-off and the project's own checks:

======================================= ========================================== ==============================================
target                                  bound                                      measured
======================================= ========================================== ==============================================
setup at SS, 5% OCV, 35 ps uncertainty  slack at least 0                           +68.9 ps
hold at SS, TT and FF, 8 ps uncertainty slack at least 0                           +19.5, +12.0, +5.8 ps, both modes
west input and output delay             470 ps                                     in the SDC, held by the sign-off
east input and output delay             420 ps                                     in the SDC, held by the sign-off
ingress to first micro-op, uncontended  at most 9 cycles (``single`` = 0)          8 (testbench, worst over both slots)
the same with ``single`` = 1            at most 10 cycles (own goal)               10 (testbench)
core address to ordering reply          at most 4 cycles                           2 (testbench)
completion to report                    exact                                      2 (testbench, every report)
outer products per 1,000 cycles         at least 500                               500 (testbench)
the same with ``single`` = 1            at least 250 (own goal)                    250 (testbench)
die area                                at most 29,895.0 um2                       29,895.0 um2 (frozen outline)
SLVT share of cells                     at most 35%                                1.3% (``make vt-share``)
static IR drop per rail                 at most 3%                                 1.06% (7.4 mV) at the workload's 49.7 mW;
                                                                                   2.27% (15.9 mV) at the stress run of r26, 122.1 mW;
                                                                                   2.32% (16.2 mV) own estimate at the bound
starting utilization                    46%, which fixed the outline at RTL freeze 50.1% after scan insertion, spares included
port registers against the mean clock   within 30 ps                               12.6 ps (``make clock-report``)
skew over all register clock pins       within 40 ps (own)                         24.9, 20.0, 18.1 ps at SS, TT, FF
hold buffers after repair               at most 2,642 (own)                        2,467 (release 1.3's; the change adds none)
spare cells                             a group within 20 um of every row point    13.8 um, 15 of 840 in use (``make spare-check``)
metal-only change                       no instance added, removed, moved, resized 0, the sign-off's frozen check
cells                                   about 50,000                               49,183 synthesized (frozen RTL)
bus stages                              no negative slack                          worst +100.0 ps (``make bus-plan``)
``scan_en`` tree in shift mode          no negative slack                          hold +44.2 ps at SS, +24.9 ps at FF
mutants caught                          26 of 30, 14 of 20 in control logic        30 of 30, 19 of 20 in control logic
line and branch coverage                at least 90%                               100%
======================================= ========================================== ==============================================

The bus plan reads +100.0 ps on its worst stage on every database read from a DEF, the base's included; the flow's own
database of the base reads +103.0 ps (runs/r29-release-1-4.rst). The hold-buffer count needs the clock-tree and repair
databases, which a metal-only change does not have; the change adds no instance.

Release 1.3 against release 1.4, from r23 and r29:

========================================== ========================== ==========================
figure                                     release 1.3 (r23)          release 1.4 (r29)
========================================== ========================== ==========================
instances of the final layout              58,739 design, 840 spare   the same instances
spare cells in use (groups touched)        0 (0)                      15 (5)
scan flops, register clock pins            14,037                     14,038
nets routed again by the change            none                       36; 964.0 um added,
                                                                      516.0 um removed
wire                                       719.8 mm                   720.2 mm
setup slack at SS, TT, FF                  +68.9, +325.7, +407.2 ps   +68.9, +325.7, +407.2 ps
hold slack at SS, TT, FF, both modes       +19.3, +12.0, +5.8 ps      +19.5, +12.0, +5.8 ps
least setup on a changed net, SS           +121.6 ps                  +111.3 ps
register skew at SS, TT, FF (own)          24.8, 20.0, 18.1 ps        24.9, 20.0, 18.1 ps
mean insertion at SS, TT, FF               225.4, 166.5, 134.2 ps     225.4, 166.5, 134.2 ps
SRAM pins, port registers from the mean    10.2, 12.6 ps              10.2, 12.6 ps
clock gate enables, setup SS and hold FF   +102.0, +36.0 ps           +102.0, +36.0 ps
power, clock tree                          49.67, 4.70 mW             49.67, 4.70 mW
static IR drop, workload                   1.06% (7.4 mV)             1.06% (7.4 mV)
latencies and rate, ``single`` = 0         8, 2 cycles; 500           8, 2 cycles; 500
latency and rate, ``single`` = 1           none                       10 cycles; 250
mutants, all and control                   30 of 30, 19 of 20         30 of 30, 19 of 20
line and branch coverage                   100%                       100%
========================================== ========================== ==========================

Run r29 is the change and its whole sign-off (runs/r29-release-1-4.rst). From a clean checkout of that commit with an
empty build folder, ``make signoff`` rebuilt release 1.3's layout and the change and signed off both (run r30):
``SIGNOFF PASS`` for release 1.3 (29 passed) and for the change (30 passed, the lock and record checks among them),
with every own check passed, and the final DEFs of r23 and r29 byte for byte (sha256 ``4b2317f8`` and ``208b60f1``).
``signoff run signoff/pungwe_seq_single.toml --release`` on the same checkout, into an output folder of its own, gave
``SIGNOFF PASS`` with nothing open (run r31). Fresh clones of releases 1.0 to 1.2 gave their final DEFs again (r29).
The commits after ``53e9445`` change documents and run records only.

Closed in release 1.4: the single-issue setting by a metal-only ECO signed off against release 1.3's layout, the plan
review's findings DR-15 to DR-19, review item R13-2 (changed clock and bus nets keep their layer ranges and rules),
R13-6 (the assertions at the first edge, fixed in the patched RTL), and for the spare flop in use R13-5 (it is in a
scan chain and compared by the equivalence check).

Open at release 1.4: the input ports keep 1,052 hold buffers, from the specification's zero minimum input delay at the
FF corner (r24). The static drop rests on a model that joins each macro's supply pins in one node, and with an even
current on each of a macro's supply stripes instead, the bound reads 3.75% and 4.67% (doc/integration.rst, Power). Of
release 1.4 itself: the sign-off's DRC deck ran on 21% of the changed wire and 2 of the 15 spares in use, and the rest
rests on the router's check (R14-1); the ``rtl`` check's counts are release 1.3's and do not show the new register
under its RTL name, though ``equiv`` counts it (R14-2); the register keeps its spare name, ``spare_g17_flop0``, in the
layout and the netlists (R14-3); the patched bench requires pairs to form again only after a reset, not after a packet
that writes 0 (R14-4). The 119 spare flops not in use are in no scan chain. The frozen RTL keeps the assertions that
fail once at the first edge in the four-state simulator (R13-6), which only the patched RTL fixes. One mutant survives
that no test can see. No bus repeater is placed by script. The hand-off views that rest on the SRAM's typical-only
model are estimates, the three SPEF files are one extraction, and the abstract LEF closes M1 to M9 over the whole
block.

Release 1.3
-----------

Release 1.3 is commit ``09cb558``. It readies the block for changes after tape-out that redo the metal masks alone,
and changes nothing that the block does: the RTL, the synthesized netlist, the ports, latencies, throughput, outline
and every target are those of release 1.2, and the testbench and reference model are release 1.0's, held unchanged by
the sign-off's lock check.

* 60 groups of spare cells stand over the standard-cell area, no row point further than 13.8 um from a group, 840
  cells in all and 1.06% of the design's cell area. They are placed and fixed in the detailed placement stage and kept
  by every later stage (runs/r23-release-1-3.rst, doc/integration.rst, Spare cells).
* ``make eco-metal`` applies a change file to a routed layout without touching any instance, routes the changed nets
  alone with every other wire held, writes the DEF, GDS and netlist and runs the whole sign-off with its frozen check;
  in release 1.3 it also checked the base layers by XOR, a check that release 1.4 retired. Its trial took four live
  gates over to spares and passed (runs/r25-eco-trial.rst).
* The project's estimate of the static drop now runs the analysis that the sign-off runs and reads its figures within
  2%. The sign-off measured a stress bench at 34 of the 40 macro ports per cycle, and the plan's bound, every port in
  every cycle, reads 2.27% and 2.32% (runs/r26-supply-bound.rst, doc/integration.rst, Power).
* The rise of the input-port hold buffers in release 1.2 is traced to the reference register of the port budgets at
  the FF corner (runs/r24-port-hold.rst).

Targets against the figures of r23, the layout of release 1.3, from the sign-off and the project's own checks:

======================================= ========================================== ==============================================
target                                  bound                                      measured
======================================= ========================================== ==============================================
setup at SS, 5% OCV, 35 ps uncertainty  slack at least 0                           +68.9 ps
hold at SS, TT and FF, 8 ps uncertainty slack at least 0                           +19.3, +12.0, +5.8 ps, both modes
ingress to first micro-op, uncontended  at most 9 cycles                           8 (testbench, worst over both slots)
core address to ordering reply          at most 4 cycles                           2 (testbench)
completion to report                    exact                                      2 (testbench, every report)
outer products per 1,000 cycles         at least 500                               500 (testbench)
die area                                at most 29,895.0 um2                       29,895.0 um2 (frozen outline)
SLVT share of cells                     at most 35%                                1.3% (``make vt-share``)
static IR drop per rail                 at most 3%                                 1.06% (7.4 mV) at the workload's 49.7 mW;
                                                                                   2.27% (15.9 mV) at the stress run, 122.1 mW;
                                                                                   2.32% (16.2 mV) own estimate at the bound
starting utilization                    46%, which fixed the outline at RTL freeze 50.1% after scan insertion, spares included
port registers against the mean clock   within 30 ps                               12.6 ps (``make clock-report``)
skew over all register clock pins       within 40 ps (own)                         24.8, 20.0, 18.1 ps at SS, TT, FF
hold buffers after repair               at most 2,642 (own)                        2,467 (``make hold-buffers``)
spare cells                             a group within 20 um of every row point    13.8 um, 1.06% of the cell area (``make spare-check``)
cells                                   about 50,000                               49,183 synthesized
bus stages                              no negative slack                          worst +103.0 ps (``make bus-plan``)
``scan_en`` tree in shift mode          no negative slack                          hold +44.7 ps at SS, +25.1 ps at FF
mutants caught                          26 of 30, 14 of 20 in control logic        30 of 30, 19 of 20 in control logic
line and branch coverage                at least 90%                               100%
======================================= ========================================== ==============================================

The table of release 1.2 against 1.3 is in runs/r23-release-1-3.rst.

Of the runs of release 1.3, r23 is the layout and its whole sign-off, r24 the trial of the port budgets' reference
register, r25 the ECO trial and r26 the stress run. From a clean checkout of that commit with an empty build folder,
``make signoff`` rebuilt every result from synthesis to the GDS and the hand-off views, and ran the sign-off and the
project's own checks: ``SIGNOFF PASS`` with 29 checks passed, the lock check among them, and every own check passed
(run r27). Its final DEF is that of r23, byte for byte (sha256 ``4b2317f8``). ``signoff run signoff/pungwe_seq.toml
--release`` on the same checkout, into an output folder of its own, gave ``SIGNOFF PASS`` as well, with nothing open
(run r28). The commits after ``09cb558`` and before release 1.4 change documents and run records only. ``make final``
in fresh clones of releases 1.2, 1.1 and 1.0 gave the final DEFs of r20, r16 and r08, byte for byte (sha256
``c96fc18b``, ``e97cf328`` and ``22c6aae2``), so all three still build as they did.

Closed in release 1.3: the spare cells with their check, the metal-only ECO stage and its trial, the static drop at
the supply bound (review item R12-1), and the cause of the rise of the input-port hold buffers.

Open at release 1.3: the input ports keep 1,052 hold buffers. Clocking their registers before the mean arrival would
remove about a third of them, but when tried after the tree was built it broke the skew limit and the port registers'
window (r24). With an even current on each of a macro's supply stripes, the bound reads 3.75% and 4.67% (R13-3). The
ECO stage routes a changed bus net on any signal layer, since the bus layer pairs are kept in the router's database
and not in the DEF that it reads (R13-2). The spare flops are in no scan chain (R13-5). One mutant survives that no
test can see, no bus repeater is placed by script, the hand-off views on the SRAM's typical-only model are estimates,
and the abstract LEF closes M1 to M9.

Release 1.2
-----------

Release 1.2 is commit ``515f502``. It changes how the clock tree is built and how hold is repaired, not what the block
does: the RTL, the synthesized netlist, the ports, latencies, throughput, outline and every target are those of
release 1.1, and the testbench and reference model are release 1.0's, held unchanged by the sign-off's lock check.
Each clock gate whose registers spread over more than 40 um is copied for each 40 um square of them, long clock trunks
take the tree builder's spacing rule, the scan chains take the flops of one clock-gate branch together, and hold is
repaired to a margin for each class of end (runs/r18-clock-skew-sources.rst, runs/r19-release-1-2-trials.rst,
runs/r20-release-1-2.rst).

Targets against the figures of r20, from the sign-off and the project's own checks:

======================================= ========================================== ==============================================
target                                  bound                                      measured
======================================= ========================================== ==============================================
setup at SS, 5% OCV, 35 ps uncertainty  slack at least 0                           +67.0 ps
hold at SS, TT and FF, 8 ps uncertainty slack at least 0                           +18.1, +11.5, +4.8 ps
ingress to first micro-op, uncontended  at most 9 cycles                           8 (testbench, worst over both slots)
core address to ordering reply          at most 4 cycles                           2 (testbench)
completion to report                    exact                                      2 (testbench, every report)
outer products per 1,000 cycles         at least 500                               500 (testbench)
die area                                at most 29,895.0 um2                       29,895.0 um2 (frozen outline)
SLVT share of cells                     at most 35%                                1.3% (``make vt-share``)
static IR drop per rail                 at most 3%                                 0.95% (6.6 mV) at the workload's 49.7 mW
starting utilization                    46%, which fixed the outline at RTL freeze 49.8% after scan insertion in the same outline
port registers against the mean clock   within 30 ps                               16.6 ps (``make clock-report``)
skew over all register clock pins       within 40 ps (own)                         31.8, 20.6, 19.5 ps at SS, TT, FF
hold buffers after repair               at most 2,642 (own)                        2,475 (``make hold-buffers``)
cells                                   about 50,000                               49,183 synthesized
bus stages                              no negative slack                          worst +82.7 ps (``make bus-plan``)
``scan_en`` tree in shift mode          no negative slack                          hold +45.1 ps at SS, +25.2 ps at FF
mutants caught                          26 of 30, 14 of 20 in control logic        30 of 30, 19 of 20 in control logic
line and branch coverage                at least 90%                               100%
======================================= ========================================== ==============================================

The table of release 1.1 against release 1.2 (clock tree, hold buffers by cause, power, slack, skew) is in
runs/r20-release-1-2.rst.

Of the runs of release 1.2, r18 traced the sources of the clock skew, r19 holds the twelve trials, and r20 is the
layout of the release with the sign-off's layout, power and timing checks. From a clean checkout of that commit,
``make signoff`` rebuilt every result to the GDS and the hand-off views, and ran the sign-off and the project's own
checks: ``SIGNOFF PASS`` with 29 checks passed, and every own check passed (run r21). The layout is that of r20, byte
for byte (sha256 ``c96fc18b``). ``signoff run signoff/pungwe_seq.toml --release`` on the same checkout, into an output
folder of its own, gave ``SIGNOFF PASS`` as well, with nothing open (run r22).

Closed in release 1.2: the sources of the clock skew (r18), the clock tree fixed at them with the own clock check
passing at every corner, the hold buffers below release 1.0's count, and the own estimate of the static drop at the
power bound.

Open at release 1.2: the static drop with every macro port clocked, which the sign-off does not measure, reads 3.75%
and 4.67% in the project's own estimate, over the 3% limit (R12-1). The input ports take 1,057 hold buffers, from the
specification's zero minimum input delay, 170 more than in release 1.1. The clock tree takes 4.74 mW against 3.50 mW,
because the copies put the long distances into the part of the tree that switches in every cycle. One mutant survives
that no test can see, no bus repeater is placed by script, the hand-off views on the SRAM's typical-only model are
estimates, and the abstract LEF closes M1 to M9.

Release 1.1
-----------

Release 1.1 is commit ``2b8853a``. It changes how the block is built, not what it does: the ports, latencies,
throughput, outline and every target are those of release 1.0, and the testbench and reference model are release
1.0's, held unchanged by the sign-off's lock check. Every register group that is written as a whole has a clock gate
of its own in place of per-bit hold multiplexers, each SRAM port's clock is gated by its enable, registers that copy
another hold its complement, the west report registers stand beside their pins, and the scan hops get a hold margin of
their own (runs/r11-attribution.rst, runs/r12-release-1-1.rst). Revision 2 had raised the synthesized size to 65,661
cells, and release 1.1 brings it back to 49,183.

Targets against the figures of r16, from the sign-off and the project's own checks:

======================================= ========================================== ==============================================
target                                  bound                                      measured
======================================= ========================================== ==============================================
setup at SS, 5% OCV, 35 ps uncertainty  slack at least 0                           +75.5 ps
hold at SS, TT and FF, 8 ps uncertainty slack at least 0                           +8.9, +10.1, +3.0 ps
ingress to first micro-op, uncontended  at most 9 cycles                           8 (testbench, worst over both slots)
core address to ordering reply          at most 4 cycles                           2 (testbench)
completion to report                    exact                                      2 (testbench, every report)
outer products per 1,000 cycles         at least 500                               500 (testbench)
die area                                at most 29,895.0 um2                       29,895.0 um2 (frozen outline)
SLVT share of cells                     at most 35%                                2.0% (``make vt-share``)
static IR drop per rail                 at most 3%                                 0.97% (6.8 mV) at the workload's 48.4 mW;
                                                                                   2.36% at the bound of 138.2 mW (release 1.0)
starting utilization                    46%, which fixed the outline at RTL freeze 49.8% after scan insertion
port registers against the mean clock   within 30 ps                               19.6 ps (``make clock-report``)
skew over all register clock pins       within 40 ps (own)                         44.8 ps at SS, missed; 37.5 ps at TT, 33.9 ps at FF
cells                                   about 50,000                               49,183 synthesized
bus stages                              no negative slack                          worst +133.6 ps (``make bus-plan``)
``scan_en`` tree in shift mode          no negative slack                          hold +23.9 ps at SS, +12.4 ps at FF
mutants caught                          26 of 30, 14 of 20 in control logic        30 of 30, 19 of 20 in control logic
line and branch coverage                at least 90%                               100%
======================================= ========================================== ==============================================

The table of release 1.0 against release 1.1 (cells by type, hold buffers, power, slack, skew) is in
runs/r12-release-1-1.rst.

Of the runs of release 1.1, r11 split release 1.0's cells by unit and cause, r12 to r15 are the layouts of the
release, and r16 and r17 its runs from a clean checkout (runs/r16-release-1-1.rst). ``make signoff`` rebuilt every
result to the GDS and the hand-off views and gave ``SIGNOFF PASS`` with 29 checks passed (r16), with the final DEF of
r15 (sha256 ``e97cf328``), and ``signoff run signoff/pungwe_seq.toml --release`` on the same checkout gave ``SIGNOFF
PASS`` as well (r17). Every own check passed but one item, which stood in ``signoff/pending``: the project's own clock
check found 44.8 ps of skew over all register clock pins at SS against the 40 ps given to the tree builder.

Closed in release 1.1: the cells and power of release 1.0 attributed by unit and cause, clock gates at the write
enables, fewer inverters at flop outputs, the west report registers beside their pins, and the review of release 1.1
(R11-1 to R11-4).

Open at release 1.1: the skew of the clock tree (44.8 ps at SS against 40), whose latest sinks are the sequence-tag
registers of in-flight entry 45, spread from x 117 to 232 um behind one gate; tighter limits and other tree settings
left 41.1 ps or more, or overflowed global routing. The hold buffers rose to 3,686, against 2,642 in release 1.0. One
mutant survives that no test can see, no bus repeater is placed by script, the hand-off views on the SRAM's
typical-only model are estimates, and the abstract LEF closes M1 to M9.

Release 1.0
-----------

Release 1.0 is commit ``830f029``, the first signed-off release: the specification with its review, the Murphi models,
the full-size RTL and its testbench, the first full pass to a signed-off GDS with RTL freeze, the cases of the second
review, and revision 2, the completion report to the cluster, with its review (DR-11 to DR-14), in the specification,
the RTL, the reference model, the testbench and the layout. The buses are held to their layer pair with stations
placed by script, the ``scan_en`` tree is timed in shift mode, and the bus plan, the hand-off views and the
integration notes are written (runs/r01-trial-synthesis.rst to runs/r09-release.rst).

Targets against the figures of r09, from the sign-off and the project's own checks:

======================================= ========================================== ==============================================
target                                  bound                                      measured
======================================= ========================================== ==============================================
setup at SS, 5% OCV, 35 ps uncertainty  slack at least 0                           +86.6 ps
hold at SS, TT and FF, 8 ps uncertainty slack at least 0                           +11.8, +11.5, +8.7 ps
ingress to first micro-op, uncontended  at most 9 cycles                           8 (testbench, worst over both slots)
core address to ordering reply          at most 4 cycles                           2 (testbench)
completion to report                    exact                                      2 (testbench, every report)
outer products per 1,000 cycles         at least 500                               500 (testbench)
die area                                at most 29,895.0 um2                       29,895.0 um2 (frozen outline)
SLVT share of cells                     at most 35%                                1.7% (``make vt-share``)
static IR drop per rail                 at most 3%                                 2.36% (16.5 mV) at 138.2 mW, of which the
                                                                                   macros take 118.1 mW
starting utilization                    46%, which fixed the outline at RTL freeze 54.9% after scan insertion with revision 2
                                        (45.96% in r06)
port registers against the mean clock   within 30 ps                               14.6 ps (``make clock-report``)
cells                                   the plan's size, corrected for revision 2  65,661 synthesized
bus stages                              no negative slack                          worst +106.1 ps (``make bus-plan``)
``scan_en`` tree in shift mode          no negative slack                          hold +36.3 ps at SS, +12.6 ps at FF
mutants caught                          26 of 30, 14 of 20 in control logic        29 of 30, 16 of 20 in control logic
line and branch coverage                at least 90%                               100%
======================================= ========================================== ==============================================

The first plan asked for about 50,000 cells, which the design met with 52,444 (r06). Revision 2 was estimated at about
8,000 cells more and synthesizes 13,217 more, so the plan's size was corrected (runs/r08-revision-2.rst).

Runs r01 to r08 took the design from trial synthesis to its first whole sign-off, with revision 2 in r08. From a clean
checkout of ``830f029``, ``make signoff`` rebuilt every result to the GDS and the hand-off views, and ran the sign-off
and the project's own checks in run r09 (runs/r09-release.rst): ``SIGNOFF PASS`` and every own check passed, with the
final DEF of r08 (sha256 ``22c6aae2``). ``signoff run signoff/pungwe_seq.toml --release`` on the same checkout gave
``SIGNOFF PASS`` as well (run r10). Nothing stood in ``signoff/pending``.

Open at release 1.0: five mutants survive that no test can see (doc/verification.rst gives each reason). The report
bus's west output registers stand up to 90 um from their pins, because holding them beside the pins overflowed global
routing, and no bus repeater is placed by script, only by repair (doc/bus_plan.rst). Every hand-off view that rests on
the SRAM's typical-only model is an estimate, and the three SPEF files are one extraction, because the kit gives one
set of RC rules. The abstract LEF closes M1 to M9 over the whole block, and the M9 supply straps stop 2.15 um inside
the north and south edges (doc/integration.rst).
