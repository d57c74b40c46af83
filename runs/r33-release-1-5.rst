r33: release 1.5, the 1.0 GHz grade, signed off
===============================================

Run r33 is the whole sign-off of release 1.5's layout at 1.000 ns: the folded RTL of r32, synthesized and laid out
with the flow of r32 and one change, the supply grid below M9 over the macro rows (design review DR-22). It ran at
commit ``3c6a50a`` with ``signoff run signoff/pungwe_seq.toml --record`` and wrote the release's rows of
runs/signoff.csv. The final DEF's sha256 begins ``354f8eb2``; a second build of the same commit in another folder
gave the same DEF.

The supply grid
---------------

``make ir-bound`` on r32's layout, with r32's instance power at 1.000 ns, read 18.05 mV on ``VDD`` and 18.45 mV on
``VSS`` at the bound (the limits' 1.2 mW a macro), and 18.62 and 19.02 mV with 1.41 mW a macro, as DR-22 expected.
The ten east (mirrored) banks of the macro pairs dropped 15.9 to 18.5 mV and the ten west banks 9.5 to 10.5 mV. The
two banks of a pair abut, and the grid tool removes a macro grid's strap that falls in another macro's 2 um halo. The
west bank's grid is built first, so its halo took the east bank's first M5 and M7 straps: each east bank kept one M5
and one M7 strap per net and M6 stubs of 0.5 um, and its current at the bound, 9.6 mA, went through one 0.12 um M5
strap.

flow/pdn.tcl now builds one macro grid for each orientation (R0 and MY), with the same widths, pitches and
connections, and the east banks' M5 and M7 straps start 2.4 um inside their west edge, past the neighbour's halo
(flow/settings.tcl). Each east bank now has the straps of its west neighbour. The M9 straps are release 1.4's
(``make straps-check``: 25 straps of each net, as pins and as special wires). Placement, the clock tree and repair
are those of r32 (the stages' reports are equal); routing changed around the new straps.

================================= =============================== ===============================
figure                            r32 grid (release 1.4's)        r33 grid
================================= =============================== ===============================
bound, 1.2 mW a macro (152.3 mW)  18.05 mV VDD, 18.45 mV VSS      11.14 mV VDD, 10.80 mV VSS
bound, 1.41 mW a macro (156.5 mW) 18.62 mV VDD, 19.02 mV VSS      11.49 mV VDD, 11.14 mV VSS
stress run (139.0 mW)             not run                         10.9 mV VDD, 10.6 mV VSS
workload (53.7 mW)                8.4 mV (1.20%), sign-off        7.91 mV VDD, 8.43 mV VSS (1.20%)
================================= =============================== ===============================

The current at the bound is 217.6 mA on each rail (223.6 mA with 1.41 mW a macro). The worst drops at the bound lie
at the vertical scoreboard's segment 5 (``VDD``, 152.616, 16.080) and queue bank 0, bits 63:0 (``VSS``, 64.066,
94.416); all 20 banks read 9.4 to 11.5 mV, and the standard cells of the middle band about 8 mV. The stress run is
``make stress-power`` on the same DEF (sha256 ``354f8eb2``) in a build folder of its own: sign-off ``bench``,
``power`` and ``ir`` with signoff/pungwe_seq_stress.toml, 34.34 of 40 macro ports clocked in a cycle, worst drops at
the vertical scoreboard's segment 5 (``VDD``) and the horizontal scoreboard's segment 2 (``VSS``).

Sign-off
--------

``SIGNOFF PASS pungwe_seq: 29 passed``; not applicable: antenna (the kit has none), rebuilt, levels, faults, and
record, whose 19 figures were written, not compared.

======================= ==========================================================================================
check                   result
======================= ==========================================================================================
lock, design            3 of 3, 14 of 14; the locked bench and model are the project's
bench, coverage         15 of 15; lines and branches 100%; latencies 8, 2, 2 cycles, 500 outer products per 1,000
                        cycles, single mode 10 cycles and 250
mutants                 100% of all, 95% of control (19 of 20)
gatesim, equiv, rtl     pass; 14,038 registers
frozen                  4 of 4 against outline/release_1_4.def: ports, pins, pin order and outline are release
                        1.4's (cells added 61,846 and nets rerouted 62,804 count the whole new layout, and are
                        not judged)
slack                   36 of 36: setup +51.6 ps at SS in ``func`` (+223.8 TT, +287.8 FF); hold +15.5, +8.5 and
                        +3.6 ps at SS, TT and FF in both modes
clocks                  skew 30.4 ps, port skew 16.8 ps, clock slew 34.6 ps, mean arrival 229.5, 169.4 and
                        136.6 ps at SS, TT and FF
power, ir               53.67 mW (clock tree 5.74, leakage 2.68, macros 35.56 mW); drop 7.91 mV ``VDD``, 8.43 mV
                        ``VSS`` (1.20%)
drc, lvs, routing       0 violations; 0 router markers
goals                   7 of 7: period 1.000 ns, the latencies, rates and die area
======================= ==========================================================================================

Own checks (``make own-checks``, ``make hold-buffers``, ``make handoff``): floorplan 9 of 9; spare check; scan shift
16 of 16 chains (14,038 scan flops); reset check in four states; clock report 10 of 10 (register skew 30.8, 24.7 and
22.6 ps at SS, TT and FF; SRAM clock pins 12.4 ps and port registers 16.0 ps from the mean at SS; clock pin slew
41.6 ps at TT); gate enables +99.2 ps setup at SS and +43.3 ps hold at FF; SLVT 1.7%; bus plan 19 of 19 at
1.000 ns; scan-enable report 7 of 7 (14,664 pins); hand-off views 4 of 4 and the LEF's outline and 1,346 signal pins
equal release 1.4's; M9 straps at release 1.4's places. Hold buffers after repair: 2,391 (1,002 on input ports, 344
on scan hops, 426 functional, 537 at SRAM pins, 82 other).

.. image:: r33-layout.png
   :alt: routed layout of release 1.5

The final layout (``make layout-picture``): logic, registers, the clock tree and hold buffers in colours of their
own, the 20 macros in blue and the 60 spare groups in green.

Release 1.4 against release 1.5
-------------------------------

Release 1.4 from r29 (release 1.3's layout with the ECO), release 1.5 from r33. Power, drop and the timing through
the macros rest on the SRAM's typical-only model and are estimates.

========================================== ========================== ==========================
figure                                     release 1.4 (r29)          release 1.5 (r33)
========================================== ========================== ==========================
period at SS                               1.176 ns (850 MHz)         1.000 ns (1.0 GHz)
setup slack at SS, TT, FF; TNS at SS       +68.9, +325.7, +407.2 ps;  +51.6, +223.8, +287.8 ps;
                                           0                          0
hold slack at SS, TT, FF, both modes       +19.5, +12.0, +5.8 ps      +15.5, +8.5, +3.6 ps
register skew at SS, TT, FF (own)          24.9, 20.0, 18.1 ps        30.8, 24.7, 22.6 ps
mean insertion at SS, TT, FF               225.4, 166.5, 134.2 ps     228.2, 168.0, 135.1 ps
SRAM pins, port registers from the mean    10.2, 12.6 ps              12.4, 16.0 ps
synthesized cells (sign-off's count)       49,183 placed              49,172
registers                                  14,038 (one a spare)       14,038
SLVT share                                 1.3%                       1.7%
power, clock tree, leakage (workload)      49.67, 4.70, n/a mW        53.67, 5.74, 2.68 mW
static drop, workload                      1.06% (7.4 mV)             1.20% (8.43 mV)
static drop, stress run                    2.27% (15.9 mV), r26 at    1.56% (10.9 mV) at 1.000 ns
                                           1.176 ns
static drop at the bound (1.2 mW a macro)  15.88 mV VDD, 16.24 mV VSS 11.14 mV VDD, 10.80 mV VSS
                                           at 1.176 ns                at 1.000 ns
current per rail at the bound              190.8 mA                   217.6 mA
utilization (sign-off)                     n/a                        53.3%
cell area of the final layout              10,290 um2                 10,300 um2
hold buffers after repair                  2,467                      2,391
wire                                       720.2 mm                   682.4 mm
bus repeaters placed by script             0                          0
clock gate enables, setup SS and hold FF   +102.0, +36.0 ps           +99.2, +43.3 ps
ingress, order latency; rate (single = 0)  8, 2 cycles; 500           8, 2 cycles; 500
single-mode latency, rate                  10 cycles; 250             10 cycles; 250
mutants, all and control                   30 of 30, 19 of 20         100%, 19 of 20
line and branch coverage                   100%                       100%
========================================== ========================== ==========================

Release 1.4's leakage was not read out of its record; the sign-off's utilization figure was not recorded for it.

Release runs
------------

r35 ran in a fresh clone of ``97befb9`` beside the project's shared folder, with an empty build folder: ``make final
layout-picture handoff`` (4 min 24 s: synthesis, the layout, the picture and the hand-off views), then ``make
signoff`` (35 min), which found them built and ran the whole sign-off and the project's own checks. ``SIGNOFF PASS
pungwe_seq: 30 passed``, the record check among them (21 of 21 against r33's rows), and every own check passed
(floorplan, spare check, scan shift, reset check in four states, clock report, gate enables, SLVT share, bus plan,
scan-enable report, hand-off views, the LEF against release 1.4's outline and pins, the M9 straps). The final DEF is
r33's byte for byte (sha256 ``354f8eb2``).

r36 ran ``signoff run signoff/pungwe_seq.toml --release`` on the same checkout, into an output folder of its own, in
37 min: ``SIGNOFF PASS pungwe_seq: 30 passed``, with ``release`` true in its report and nothing open.

CI (``.ci/run``, 12 steps) passed 12 of 12 in a fresh clone of ``97befb9`` with an empty home folder, in 24 min.
