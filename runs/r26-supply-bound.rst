r26: static drop at the supply bound
====================================

Since release 1.1 gates the SRAM clocks, the sign-off's workload no longer bounds the macros' power, and the plan
judges the supply against the block with every macro port clocked in every cycle (doc/plan.rst, Power grid). In
release 1.2 the project's own estimate put that bound at 3.75% on ``VDD`` and 4.67% on ``VSS``, over the 3% limit,
while at the workload it read the drops at the macros 1.65 and 1.98 times the sign-off's (review item R12-1). This
record finds the cause, corrects the estimate, measures a stress run with the sign-off's own checks and gives the
bound again. Run r26 is the stress run on the release 1.3 layout (r23).

Cause of the gap
----------------

The estimate and the sign-off took the same power for every instance, the same 25 M9 straps of each net as ideal
sources and the same layer and via resistances, save M8 and M9 (the flow's 0.336 and 0.356 ohm a square against
0.401), which is worth about 1%. The sign-off's own drop script of r20 (``ir/VDD.tcl``) gave its 6.33 mV in OpenROAD
and 10.5 mV in the router's grid analysis, so the analysis itself made the gap.

The two place a macro's current differently. At ``u_iq.bank[1].half[1]`` (3.394 mA on ``VDD``) OpenROAD feeds the
macro through one node joined to all 18 of its M4 supply stripes, whose vias to the M5 strap then carry 0.088 to
0.270 mA each as their resistance to the grid divides the current. The router gives each stripe 0.1886 mA at its own
via, with no tie between the stripes, and reports the worst. Every stripe reaches the grid through the one M5 strap
of its net over the macro, which meets the M6 straps every 5.4 um. With one layer resistive at a time in the router's
analysis, the M5 strap gave 4.60 of the 10.5 mV on ``VDD`` and 6.87 of 13.25 mV on ``VSS``, and the strap solved by
hand with 18 even currents gives 4.596 mV. In OpenROAD the same strap gave 0.002 mV, since the joined node lets the
current pass around it.

The estimate (scripts/ir_bound.tcl, ``make ir-bound``) therefore now runs OpenROAD's analysis on the final DEF, with
each layer's resistance from the kit and M8 and M9 from the flow, and reads the Liberty and SDC files as text: with a
Liberty file loaded in the session the analysis gave 20.9 mV with the SDC and 1.10 V without it, for the 6.33 mV
case. On r20 at the workload it read every macro at 0.983 to 0.998 of the sign-off's drop and the cells at 0.988 to
1.000 (1st to 99th percentile of 390,000 pins on each rail), and at the power of a stress run likewise. On r23 it
reads 6.78 and 7.40 mV against the sign-off's 6.8 and 7.4 mV. The self-test gained a case without a cut resistance,
which must fail.

Stress run
----------

The sign-off takes its power from a run of the design's bench and refuses an extra bench as the workload, so
signoff/pungwe_seq_stress.toml names tb/stress/pungwe_seq_stress.json, a copy of design.json whose bench is the
stress bench (doc/verification.rst, Stress bench), with the window from ``FIGURE stress_start_ns`` to
``stress_end_ns``. The signed-off configuration, the locked testbench, model and limits stay as they are.
``make stress-power`` runs the sign-off's ``bench``, ``power`` and ``ir`` checks with it into
``build/signoff/pungwe_seq_stress`` and counts the clocked macro ports in each cycle from the run's activity::

   PASS  bench        4 of 4 items passed, 49 s
   PASS  power        3 of 3 items passed, 496 s
   PASS  ir           2 of 2 items passed, 685 s
   drop/VDD  2.225 % (at most 3), 15.6 mV at scoreboard.orientation[1].segment[5].bank.macro_cell (152.616, 16.08)
   drop/VSS  2.2664 % (at most 3), 15.9 mV at scoreboard.orientation[0].segment[3].bank.macro_cell (125.886, 94.416)
   34.34 of 40 macro ports clocked per cycle

===================================== ======================== ======================== ========================
figure                                sign-off, workload (r23) sign-off, stress (r26)   own estimate, bound (r23)
===================================== ======================== ======================== ========================
macro ports clocked in a cycle        3.30 of 40               34.34 of 40              40 of 40
power                                 49.67 mW                 122.09 mW                133.56 mW
macros (of which the limits add)      34.22 mW (24.00)         105.38 mW (24.00)        118.12 mW (24.00)
the rest (clock tree)                 15.45 mW (4.70)          16.71 mW (5.28)          15.45 mW
worst drop, ``VDD``                   0.97% (6.8 mV)           2.23% (15.6 mV)          2.27% (15.9 mV)
worst drop, ``VSS``                   1.06% (7.4 mV)           2.27% (15.9 mV)          2.32% (16.2 mV)
===================================== ======================== ======================== ========================

Each scoreboard bank's read port is clocked in 0.997 to 0.998 of the cycles and its write port in 0.912, each queue
macro's ports in 0.457 and 0.489. The queue starts one read in a cycle from one of its two banks, and decode takes one
instruction in a cycle, so in steady state the queue is written once for each instruction, and 36 ports in a cycle
is the most that the function sustains. The run reaches 95% of that ceiling, and the bound of the plan lies above it.
That ceiling is reasoned from the RTL and was not measured. The same bench on the r20 layout gave 122.10 mW and
15.57 and 15.87 mV.

The estimate at the bound is 2.27% and 2.32%, under the 3% limit on both rails, so the grid was not changed. It
leaves 5.12 mV (0.73%) on ``VDD`` and 4.76 mV (0.68%) on ``VSS`` for the top, and the stress run 5.4 mV and 5.1 mV.
Release 1.0's sign-off at the bound gave 16.1 and 16.5 mV at 138.2 mW on the same grid (r08).

Not covered
-----------

The two analyses bracket the real macro, whose internal grid is neither ideal nor absent. With the router's even
current on each stripe the bound read 26.26 and 32.68 mV (3.75% and 4.67%) on r20, nearly all of the excess in the
M5 strap over each macro, so a top that wants margin against it would add straps there. The macro's power rests on
the SRAM's typical-only model and the limits' 1.2 mW, so every figure here is an estimate.
