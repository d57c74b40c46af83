r37: trial of the compact layout
================================

Run r37 is the trial of release 1.6's derivative (architecture, Release 1.6: a compact derivative, row "trial
first"; design review DR-25): release 1.5's synthesized netlist (49,172 cells, the same file as r33's) placed and
globally routed on the compact floorplan, ``make LAYOUT=compact`` at commit ``3d78842`` with the settings being
tried. It decided the zone widths, the placer's density and the global-route settings of the compact layout, and
that 25,400 um2 holds.

Budget
------

The compact die is 229.446 x 110.700 um (25,399.7 um2), core 225.126 x 106.380 um (4,169 sites, 394 rows). The
macros, halos and 10 um channels keep their size, so the 752 sites of the cut come out of the west and east zones.
r33's final cells (taps and spares in, fill out, ``make zone-utilization``) fill those zones to one density
(51.1% and 51.3%), so the cut was split in proportion to their rows: 304 sites (16.416 um) from the west zone and
448 (24.192 um) from the east, which leaves both ends at one density with r33's cells.

============ ==================== ==================== ===================================
zone         release 1.5 (um)     compact (um)         rows beside the macro rows (um)
============ ==================== ==================== ===================================
west         2.160 to 59.886      2.160 to 43.470      52.704, now 36.288 after the 5 um cut
macro band   59.886 to 183.526    43.470 to 167.110    unchanged
east         183.526 to 267.894   167.110 to 227.286   79.326, now 55.134
rows         20,182.4 um2         15,862.5 um2         21.4% less
============ ==================== ==================== ===================================

At global placement the padded cell area (one site on each side of every cell) over the free rows is 0.687 (the
placer's "minimum feasible density"), against 0.543 in release 1.5's outline, so the 0.62 of release 1.5 cannot
hold it. The compact layout places at 0.72 (flow/settings.tcl, ``place_density``).

Placement
---------

The floorplan check (``scripts/check_floorplan.tcl``) on the placed database passes 10 of 10, shortest row
36.288 um against 14.0 um (DR-26). Utilization by zone after detailed placement (``make zone-utilization``):

============ =========== ============= ============= ============= =============
zone         cells       cell um2      row um2       compact       release 1.5
============ =========== ============= ============= ============= =============
west         18,557      2,397.1       4,090.8       58.6%         47.1%
macro band   19,180      3,499.9       5,675.1       61.7%         48.0%
east         21,106      3,708.7       6,096.6       60.8%         48.1%
all          58,843      9,605.6       15,862.5      60.6%         47.8%
============ =========== ============= ============= ============= =============

Placed timing at SS, the clock gates at their early latency (``make trial-timing``, flow/gate_latency.tcl with
r23's leads), against release 1.5's placed database timed the same way:

=========================== =================== ======================================================
layout                      worst, TNS (ps)     ends under 50 ps by class
=========================== =================== ======================================================
compact                     +27.7, 0            ordering range compare: 8 ends, +27.7 ps worst
release 1.5 (r33's flow)    -3.7, -10.7         clock-gate enables 10 (-3.7), issue pair decision 33
                                                (+31.3), ordering range compare 1 (+46.4)
=========================== =================== ======================================================

No end fails at placement, and placed timing is within 50 ps of the period. The compact layout reads better than
release 1.5's at placement: the scoreboard write gates' enables, which fail there in release 1.5 by 3.7 ps, come
from the issue logic over shorter wires.

.. image:: r37-placed.png
   :alt: placed compact layout

Global route
------------

The global-route stage (flow/groute.tcl) runs after the tree and repair, and fails the flow on any overflowing
gcell of the router's congestion report. With release 1.5's settings it left one gcell edge a track over on M2 in
the issue logic, beside an M5 strap, with free tracks beside it. Each try below ran the stage again from the same
repaired database, or the flow from placement where the change came earlier; the placement itself did not change.

===================================================== ========= ==================================================
try                                                   overflow  where, and what was learnt
===================================================== ========= ==================================================
release 1.5's settings                                1         M2, issue logic at (120.8, 42.2) um, beside an M5
                                                                strap
M2 held back 10% and then 5% (from 15%)               1, 1      the same edge: its capacity is set by the strap's
                                                                vias, not by the adjustment
one site of padding beside every cell in each         4         worse: the hot spots come from cells added after
legalization                                                    placement. 5 x 5 um windows over 80% full rise
                                                                from 1 after placement to 33 after the tree, where
                                                                up to 15 copies of neighbouring clock gates stand
                                                                at the middle of their registers
gate copies over 60 um squares (from 40 um): 169      1         the issue logic clears; one edge is over at the
copies of 89 gates against 308                                  east pin edge of ``scoreboard.orientation[1]``
                                                                ``.segment[5]``, over the bank, where only M5 and
                                                                M7 run vertically under the macro grid's M7 straps
and 150 congestion iterations (from 50)               1         the same edge
and M5 held back 15% (from 25%)                       1         the same edge
and M7 held back 0% (from 10%)                        1         back to the M2 edge in the issue logic
and M3, M5 held back 15%, M7 0%                       0         taken
===================================================== ========= ==================================================

The last try was taken into flow/settings.tcl for the compact layout: gate copies over 60 um squares, and M3 and M5
held back 15% and M7 not at all; M2, M4 and M6 as in release 1.5. Overflow by layer after the first global route
of the taken run, against r33's flow:

======= ====================== ====================== ==================
layer   compact usage          release 1.5 usage      overflow (both)
======= ====================== ====================== ==================
M2      21.5%                  19.1%                  0
M3      30.2%                  28.0%                  0
M4      38.4%                  34.5%                  0
M5      23.2%                  21.9%                  0
M6      34.0%                  29.9%                  0
M7      21.9%                  21.4%                  0
======= ====================== ====================== ==================

The router's tightest area is at (122.0, 25.1) um, 106% of what detailed routing can fill, and 0.3% of the die is
above 100%. Detailed routing then finished with 0 violations, and the sign-off's slack, electrical and frozen groups
passed on the routed layout (the record of release 1.6, runs/r38-release-1-6.rst).

Decision: 25,400 um2 holds, with the zone widths above, so the compact layout goes on at that area.
