r32: trial of the folded RTL at 1.000 ns
========================================

Run r32 is the trial of release 1.5 (architecture, Release 1.5: a 1.0 GHz grade, row "trial first"): release 1.4's
function, with its patches folded into the main sources (commit ``a298478``), synthesized at 1.000 ns and placed on
release 1.4's floorplan with the flow unchanged (commit ``3cdf07a``). Nothing in the RTL, floorplan or flow
settings was changed for it. The run was then carried on through the clock tree and routing, again with nothing
changed, and timed by the sign-off's slack, electrical and clocks groups.

Placed timing, before any change
--------------------------------

``make trial-timing`` (scripts/trial_timing.tcl) times the placed database at SS with placement parasitics, the
functional SDC (1.000 ns, 35 ps setup uncertainty, 5% OCV, 10% on the SRAM's cells), the scan flops as placed and
every clock gate at its estimated early latency: each gate's clock pin ahead of the ideal edge by its lead in
flow/gate_leads.csv, the sinks behind it at the edge (flow/gate_latency.tcl, design review DR-21). The leads are
read from r23's routed layout by ``make clock-spread`` and scripts/gate_leads.py: 321 gates and their clones, 24 to
124 ps, each gate taking the largest lead of its clones; 20 of the 340 gates that the r23 table lacks take the
largest, 123.9 ps.

Synthesis at 1.000 ns gave 49,192 cells (14,038 registers, 20 macros), against 49,183 for release 1.3 at
1.176 ns; placement 54,555 cells at 50.1% utilization.

Failing ends (slack below 0) and ends below 50 ps, by class (scripts/timing_classes.py), with the gate leads:

====================================== ==== ========= ======== =====================================================
class                                  ends worst ps  TNS ps   worst end and cause
====================================== ==== ========= ======== =====================================================
clock-gate enables                     10   -3.7      -10.7    the write gates of scoreboard banks 0 to 3 of
                                                               orientation 0, from ``issue.stage_uop0_n[53]``: the
                                                               gate sees its clock 68 to 124 ps early
issue pair decision                    33   +31.3     0        ``scoreboard.read_stage[1].valid`` from the issue
                                                               stage
ordering range compare                 1    +46.4     0        ``u_order.entry_wait[1][3]`` from the ingress slot
all                                    44   -3.7      -10.7    4 ends below 0, all clock-gate enables
====================================== ==== ========= ======== =====================================================

On the ideal clock (``NO_GATE_LEADS=1``) the same database reads +31.3 ps at worst, with no gate enable below
50 ps: the leads take 35 ps from the worst enable, as DR-21 said they would. The report bus stage, the completion
stage and the scoreboard read to the hazard decision, which the plan expected to fail from r23's and r29's slack at
1.176 ns, have more than 50 ps at placement: synthesis at 1.000 ns built those cones for the shorter period (r23's
netlist was synthesized at 1.176 ns). Placed timing is within 50 ps of the period (-3.7 ps), so routing was started
without a change.

.. image:: r32-placed.png
   :alt: placed layout of the trial at 1.000 ns

The placed layout (``make placed-picture``): release 1.4's floorplan, the 20 macros in blue and the 60 spare groups
in green.

Through routing, unchanged
--------------------------

The flow's own reports at SS and FF (build/logs, the stage lines of flow/corners.tcl):

============================ ========== ======== ======== =========== ======== =======
stage                        SS setup   SS hold  FF hold  TNS setup   cells    SLVT
============================ ========== ======== ======== =========== ======== =======
clock tree, before repair    -221.7     -68.2    -47.2    -4,254.0    55,615   4.0%
repair                       +31.1      +21.0    +5.8     0           59,249   1.7%
global route, after repair   +9.1       +16.2    +2.7     0           59,610   1.7%
routed, after the ECO stage  +33.3      +15.7    +4.7     0           59,612   1.7%
============================ ========== ======== ======== =========== ======== =======

Before repair the worst end was the enable of ``issue.stage_upper_gate`` (a clone of it): one AO21x1 drove five
clones of the gate (196.8 ps), and the ICGx8DC's setup is 94.9 ps. Repair resized and buffered it. Detailed routing
ended with 0 violations and global routing with 0 overflowing gcells.

Sign-off, ``signoff run signoff/pungwe_seq.toml --only slack,electrical,clocks`` on the routed layout:

======================= ===================================================================
check                   result
======================= ===================================================================
slack                   PASS, 36 of 36: setup +54.3 ps at SS in ``func``; hold +10.2, +8.3
                        and +3.3 ps at SS, TT and FF in both modes
electrical              PASS, 13 of 13
======================= ===================================================================

The worst setup path at SS runs from ``issue.stage_uop0_n[50]`` into the write port of
``scoreboard.orientation[0].segment[0]``; the worst hold path at FF ends at ``scoreboard.read_stage[0].segments[2]``.

The project's own checks on the same layout: ``make clock-report`` 10 of 10 (register skew 18.7 ps, SRAM clock pins
7.2 ps and port registers 9.1 ps from the mean, clock pin slew 41.3 ps at TT); ``make hold-buffers`` 2,391 (1,002 on
input ports); ``make vt-share`` 1.7% SLVT; ``make gate-enables`` 626 enables, worst +97.8 ps setup at SS and
+42.3 ps hold at FF; ``make bus-plan`` 19 of 19 at 1.000 ns; ``make straps-check`` every M9 strap at release 1.4's
place.

What the trial decided
----------------------

* No class fails after routing, so no RTL fix of architecture, Release 1.5, row "fixes by class" is made: each one
  would change the RTL of a block that meets 1.000 ns with +54.3 ps at SS. The function stays release 1.4's, the
  locked bench's, with no register moved.
* The clock-gate enables are the class that the early latency exposes at placement; the tree and repair close them
  (+97.8 ps after routing).
* What remains for release 1.5 is the supply (design review DR-22): the grid below M9 over the macro rows, and the
  whole sign-off.

A whole sign-off of this layout (``signoff run signoff/pungwe_seq.toml``, without ``--record``) then passed 29
checks and failed only ``record``, whose rows of release 1.4 knew neither the single-mode figures nor the new period,
power (53.66 mW) and wire (682.2 mm). Its drop at the workload was 8.4 mV (1.20%). The run's figures are not
recorded; r33 is the recorded run.
