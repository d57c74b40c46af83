r42: the second macro current model on both grids
=================================================

The sign-off's drop analysis, which ``make ir-bound`` follows, joins all of a macro's supply pins in one node. The
router's own grid analysis feeds each M4 supply stripe of a macro alone: every stripe takes an even share of the
macro's current, spread along the stripe, and no stripe is joined to another. This second model read 26.26 mV
(``VDD``) and 32.68 mV (``VSS``) at the bound on release 1.2's grid (r20, r26) and was not run again until this
record. Run r42 runs both models at the bound on the two current grids, release 1.5's layout (final DEF sha256
``354f8eb2``, r33) and the compact layout (``b7295442``, r38), with the limits' 1.2 mW and with 1.41 mW a macro.
Both DEFs are the ones that release 1.7 rebuilds. No layout was changed.

What was run
------------

On the checkout of ``69a3748`` with the changes of this record:

* ``signoff run signoff/pungwe_seq.toml --only power --out build/signoff/pungwe_seq -j 8``, since the build folder
  held no power table of release 1.5: ``PASS power 3 of 3``, 53.674 mW at the workload (r33: 53.67 mW). The compact
  layout's table is r38's.
* ``make ir-bound`` and ``make ir-bound MACRO_LIMIT_MW=1.41``, each also with ``LAYOUT=compact``: the sign-off's
  model, in OpenROAD.
* ``make ir-stripes`` with the same four settings: the same script (scripts/ir_bound.tcl) with the same power,
  sources and layer resistances, run in the router, which reads the same DEF and LEF and holds every M9 node at the
  supply as the sign-off does.
* ``make ir-stripes-selftest``, which passed.

``make ir-stripes`` also finds, for every macro, the part of its drop that falls along its own M5 strap over the
bank. The analysis writes the current of every piece of the grid without its sense. The script follows each strap
from its south end and, at every node, takes the sense of each via that leaves the next piece its current (the sums
close within the file's four digits, or the run stops). It then walks from each stripe's via along the strap,
against the flow, to the first M6 strap that feeds it, and adds the drop of each piece (M5 at 0.463 ohm a square,
0.12 um wide, 3.86 ohm/um). The macro's figure is the largest such walk.

As a cross-check, the router's SPICE deck of each net (``write_pg_spice``) was solved for its operating point with
ngspice for the four worst macros at 1.2 mW. The worst node and the strap's part agree with the router and the
script within 0.02 mV, and the deck gives the whole path of the worst node's current (second table). This solve is
not a make target.

Results
-------

The router's model is ``make ir-stripes`` and the sign-off's ``make ir-bound``. The worst macro is named by its
bank: queue bank 0, bits 63:0 is ``u_iq.bank[0].half[0]``, and the horizontal (H) and vertical (V) scoreboards are
``scoreboard.orientation[0]`` and ``[1]``.

============ ====== ======== ======== ==================== ============ =========== ========== ================
layout       rail   macro    current  worst macro          router's     along its   sign-off   bar, verdict of
                    power    a rail                        model        M5 strap    model      the router's
                    (mW)     (mA)                                                              figure
============ ====== ======== ======== ==================== ============ =========== ========== ================
release 1.5  VDD    1.2      217.6    V scoreboard,        14.78 mV     6.99 mV     11.14 mV   15.0 mV, within
                                      segment 5            (2.11%)      (47%)                  by 0.22 mV
release 1.5  VSS    1.2      217.6    queue bank 0,        18.34 mV     10.26 mV    10.80 mV   15.4 mV, over
                                      bits 63:0            (2.62%)      (56%)                  by 2.94 mV
release 1.5  VDD    1.41     223.6    V scoreboard,        15.24 mV     7.21 mV     11.49 mV   15.0 mV, over
                                      segment 5            (2.18%)                             by 0.24 mV
release 1.5  VSS    1.41     223.6    queue bank 0,        18.91 mV     10.58 mV    11.14 mV   15.4 mV, over
                                      bits 63:0            (2.70%)                             by 3.51 mV
compact      VDD    1.2      216.0    V scoreboard,        14.81 mV     7.00 mV     11.14 mV   13.8 mV, over
                                      segment 7 (segment   (2.12%)      (47%)                  by 1.01 mV
                                      3 in the sign-off's
                                      model)
compact      VSS    1.2      216.0    H scoreboard,        18.26 mV     10.23 mV    10.80 mV   14.3 mV, over
                                      segment 0            (2.61%)      (56%)                  by 3.96 mV
compact      VDD    1.41     222.0    V scoreboard,        15.27 mV     7.22 mV     11.48 mV   13.8 mV, over
                                      segment 7 (segment   (2.18%)                             by 1.47 mV
                                      3 in the sign-off's
                                      model)
compact      VSS    1.41     222.0    H scoreboard,        18.84 mV     10.55 mV    11.14 mV   14.3 mV, over
                                      segment 0            (2.69%)                             by 4.54 mV
============ ====== ======== ======== ==================== ============ =========== ========== ================

Every figure of both models lies within 3% of 0.70 V (21 mV) for the block alone, the largest being 18.91 mV (2.70%).
The router's figure misses the block's bar on ``VSS`` in both layouts and on ``VDD`` in the compact layout, at both
macro powers, and on ``VDD`` of release 1.5 at 1.41 mW. ``make ir-stripes`` fails accordingly at 1.2 mW, where it
judges the bars, as ``make ir-bound`` does, with the limits' share. The sign-off's model passes every bar, as in r33
and r38. With the top grid of DR-22 and DR-29 at 224 mA (6.0 and 5.6 mV over release 1.5's 25 straps, 7.14 and 6.67 mV
over the compact layout's 21), the router's figures at 1.41 mW give 21.2 mV (``VDD``) and 24.5 mV (``VSS``) in all for
release 1.5 and 22.4 and 25.5 mV for the compact layout, over 3% per rail on both rails of both layouts.

The router's lines from ``make ir-stripes LAYOUT=compact``::

   FAIL VDD: worst drop 14.81 mV, at most 13.80 mV for the SoC's grid, 10.29 mA a strap
   FAIL VSS: worst drop 18.26 mV, at most 14.30 mV for the SoC's grid, 10.29 mA a strap
   VDD: worst macro scoreboard.orientation[1].segment[7].bank.macro_cell, 14.81 mV, of which 7.00 mV (47%) along
   its M5 strap at x 161.342 from the stripe at y 29.136 to the M6 strap at y 25.494
   VSS: worst macro scoreboard.orientation[0].segment[0].bank.macro_cell, 18.26 mV, of which 10.23 mV (56%) along
   its M5 strap at x 75.900 from the stripe at y 108.240 to the M6 strap at y 103.446

The path of the worst node's current at 1.2 mW, from the SPICE solve (mV):

=================================== ============ ============ ============ ============
part                                release 1.5  release 1.5  compact      compact
                                    ``VDD``      ``VSS``      ``VDD``      ``VSS``
=================================== ============ ============ ============ ============
M9 to the M6 strap (M6, M7, M8 and  4.06         4.37         4.08         4.34
their vias)
V5, M6 to the M5 strap              1.00         1.10         1.01         1.09
M5 strap, M6 strap to the via       6.99         10.27        7.00         10.23
V4, M5 strap to the stripe          1.69         1.57         1.70         1.57
M4 stripe, via to the worst node    1.03         1.03         1.03         1.03
worst node                          14.78        18.34        14.81        18.27
=================================== ============ ============ ============ ============

Cause
-----

In every macro of both layouts the largest drop along a strap lies at the northmost stripe, and at the four worst
macros the SPICE solve puts the worst node at the far end of that stripe, with about half of its drop along the M5
strap between that stripe and the nearest M6 strap. The macro grid's M6 straps start 1.35 um (``VSS``) and 1.734 um
(``VDD``) above each bank's south edge at a 5.4 um pitch, so the fifth and last lies 5.05 um (``VSS``) and 4.67 um
(``VDD``) below the 28 um bank's north edge. The three northmost stripes of each net feed the strap from one side
only, over 4.79 um (``VSS``) and 3.64 um (``VDD``). At the worst ``VSS`` bank of the compact layout the three carry
0.80 mA into that end of the strap at x 75.900 um, and the strap's 0.12 um of M5 drops 10.23 mV between the northmost
via and the M6 strap. At the south edge one stripe of each net lies below the first M6 strap, at most 1.25 um from it.
The ``VSS`` end is the longer, so ``VSS`` is the worse rail.

The two layouts read within 0.1 mV of each other in both models, because the grid below M9 over the macros is the same
and the block's analysis holds every M9 strap at the supply. The compact layout's fewer M9 straps load only the top's
grid (DR-29). In the sign-off's model the joined node sends part of the northmost stripes' current through the stripes
next to an M6 strap. At the same bank its three northmost vias pass 0.44 mA into the strap's end (current file of
``STRAP_DROP=1 make ir-bound LAYOUT=compact``) against the router's 0.80 mA, and the macro's node reads 10.80 mV
against the router's worst stripe at 18.26 mV. The real macro's internal grid lies between the two, and the kit's
abstract shows none of it, so the figures bracket it.

On release 1.2's grid at 850 MHz this model read 26.26 and 32.68 mV. It reads less on today's grids at a higher
power because release 1.5 gave the east bank of each pair its second M5 strap of each net (r33), which halved the
current in each of that bank's straps.

Next grid change
----------------

The change is not made in this release, and the miss stays open (doc/integration.rst, Open points). The change that
cures it gives each bank a sixth M6 strap pair near its north edge, for example ``macro_m6_offset`` of 0.35 um in
place of 1.35 um in flow/settings.tcl, so that six pairs at the 5.4 um pitch cover the bank and the northmost ``VDD``
strap ends 0.12 um inside its north edge. No stripe is then more than 2.7 um from an M6 strap, and beyond the last M6
strap at each end of a strap lies one stripe at most, within 0.4 um. A one-dimensional model of the strap with the
measured via currents (0.28 and 0.30 mA) and ideal M6 straps reads 10.8 and 7.3 mV on today's grid (10.23 and 7.00 mV
measured) and 2.7 and 2.9 mV with six pairs. The router's figure would then fall to about 11 mV on both rails of both
layouts at 1.2 mW, within every bar, and the sign-off's by less. The pair takes about 12 of the 437 M6 tracks across
each macro row, where the buses run, so the change goes through the bus plan and the whole flow. These figures are an
estimate, to be measured with ``make ir-stripes`` and ``make ir-bound`` on the changed grid.

Not run
-------

The sign-off's ``ir`` check and the stress runs were not repeated, and no model of the macro's internal grid was
run. The macro's power rests on its typical-only model and the limits' share, so every figure here is an estimate.
The grid change above was not tried, and the top's grid was not analysed.
