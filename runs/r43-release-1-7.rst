r43 and r44: release 1.7 from a clean checkout
===============================================

Release 1.7 is commit ``88c94d3``. It was cloned into a fresh folder with an empty build folder, and built and
signed off there with the committed files and the installed tools alone. Release 1.7 changes no layout and no RTL
(doc/releases.rst, Release 1.7), so both layouts must come out as release 1.6's, byte for byte.

r43: both layouts
-----------------

``make final layout-picture handoff`` (148 s, synthesis included) and then ``make final layout-picture handoff
LAYOUT=compact`` (139 s, from release 1.5's synthesized netlist) rebuilt both layouts and their hand-off views. The
final DEFs are those of r33 and r38 byte for byte, and so are the layout pictures (runs/r33-layout.png and
runs/r38-layout.png, the same sha256):

============ ============================= ==================================================================
layout       final DEF                     sha256
============ ============================= ==================================================================
release 1.5  build/flow/final.def          ``354f8eb2b2191bfa1877d529a3ea04d5ade4ddc5b2e0fb2c9563e6d20cd05975``
compact      build/compact/flow/final.def  ``b729544269aca0634a2dd0aa19052017509cf145c7cc0c89d3c9eceba73a9a02``
============ ============================= ==================================================================

``make signoff`` then signed off both layouts, one after the other, each into its own folder with its own
configuration and record rows, and ran each layout's own checks (38 minutes in all, exit status 0):

============================== ================================================== ==================================
layout                         sign-off                                           own checks
============================== ================================================== ==================================
release 1.5                    ``SIGNOFF PASS pungwe_seq: 30 passed``; goals 7    every one passed; test top 25 of
(signoff/pungwe_seq.toml)      of 7, record 21 of 21 against r33's rows           25 M9 pins of each rail reached
compact                        ``SIGNOFF PASS pungwe_seq_compact: 30 passed``;    every one passed; test top 21 of
(pungwe_seq_compact.toml)      goals 8 of 8, record 21 of 21 against r38's rows   21 M9 pins of each rail reached
============================== ================================================== ==================================

Both runs report ``not applicable: antenna, rebuilt, levels, faults``, as in r40. The figures lines of both runs,
excerpted from the sign-off's summary:

.. code-block:: text

   pungwe_seq:         bench_outer_products_per_kcycle=500 bench_cycles=2219 bench_ingress_latency_cycles=8
                       bench_order_latency_cycles=2 bench_report_latency_cycles=2
                       bench_single_ingress_latency_cycles=10 bench_single_outer_products_per_kcycle=250
                       synth_cells=49172 die_area_um2=29895 core_area_um2=28269 cell_area_um2=10300
                       wire_length_um=6.8237e+05 power_mw=53.674 period_ns=1 setup_slack_ns=0.051603
                       hold_slack_ns=0.003592 timed_endpoints=74750 exceptions=1 excepted_endpoints=0
   pungwe_seq_compact: the same bench figures, synth_cells=49172 die_area_um2=25400 core_area_um2=23949
                       cell_area_um2=10199 wire_length_um=6.5147e+05 power_mw=52.551 period_ns=1
                       setup_slack_ns=0.043836 hold_slack_ns=0.005309 timed_endpoints=74399 exceptions=1
                       excepted_endpoints=0

The new testbench moves none of the recorded figures: the bench's seven figures are those of r33 and r38, and the
record check passed 21 of 21 rows for each layout with the rows unchanged. No row was renewed with ``--record``.

r44: release 1.5's layout with ``--release``
--------------------------------------------

``signoff run signoff/pungwe_seq.toml --release --out build/signoff/release -j 8`` on the same checkout, after r43:
``SIGNOFF PASS pungwe_seq: 30 passed``, release true, nothing not run (report.json: ``not_run`` empty), 17 minutes.
Setup +51.6 ps, hold +3.6 ps, goals 7 of 7, record 21 of 21 against r33's rows, the same figures as r43. The
sign-off's mutant step caught 30 of 30 and 19 of 20; its survivor, number 94 of the control draw, is
``look_wants[0]`` stuck at 1 at rtl/seq_scoreboard.sv:660, the change that doc/verification.rst (Surviving mutants)
reads as mutant 93 of release 1.1's draw and that no test can see.

The row ``ir-stripes`` of signoff/pending is an own check's miss, not a sign-off item, and stays open (below).

Own checks on the same checkout, after r44
------------------------------------------

=========================================== ==========================================================================
run                                         result
=========================================== ==========================================================================
``make ir-bound``, both layouts             the sign-off's model at the bound: 11.14 mV (``VDD``), 10.80 mV (``VSS``)
                                            on each, within 15.0 and 15.4 mV (release 1.5) and 13.8 and 14.3 mV
                                            (compact); 4 of 4 passed each
``make ir-stripes``, both layouts, at 1.2   the figures of r42 to the digit: release 1.5 14.78 mV (``VDD``, 6.99 on
and 1.41 mW a macro                         the M5 strap) and 18.34 mV (``VSS``, 10.26), compact 14.81 and 18.26 mV;
                                            at 1.41 mW 15.24 and 18.91 mV, and 15.27 and 18.84 mV. At 1.2 mW it fails
                                            on ``VSS`` of release 1.5 and on both rails of the compact layout, as in
                                            r42 (the bars are judged at 1.2 mW only)
``make ir-stripes-selftest``                passed
``make bench-seeds`` (in the CI clone)      0 failed; seeds 1 to 64 pass in the four-state simulator and in the
                                            two-state build on the RTL and the stand-in, with the stand-in's nine
                                            directed runs; the bound micro-op counts are those of doc/verification.rst
                                            (Seeds): fewest 6, 2 and 4, medians 87, 96 and 110, most 230, 249 and 249;
                                            112 s on this machine
``.ci/run`` in another fresh clone of       12 of 12 passed with an empty home folder (function 127 s, bench-selftest
``88c94d3``                                 332 s, early 161 s)
=========================================== ==========================================================================

Not run on this checkout: the ECO trials (r34 and r39 ran on the same DEFs), the stress runs (r33 and r38), ``make
cross-layout`` (r40 on the same layouts), and a rebuild of releases 1.0 to 1.6 from their own commits.

Open after these runs: the second macro current model's miss at the bound (signoff/pending, row ``ir-stripes``;
runs/r42-macro-current-model.rst), and the items that the README lists as open.
