r45 to r48: release 1.8, both layouts from the mended RTL
=========================================================

Release 1.8 mends two faults of the function (doc/releases.rst, Release 1.8): the micro-op of an outer product
carries ``Pn`` and ``Pm`` expanded by the source size, and an ``LD1`` is ordered by its whole slice. Both layouts are
built again from the new netlist. The runs were made on the sources of commit ``6077413`` (RTL ``8087fac``, testbench
``40d3f8d``, the compact layout's density ``6077413``), in a build folder emptied at the start of the session, with
8 threads.

Flow
----

``make synth`` gave 50,017 cells (49,172 in release 1.7), 14,038 registers and 20 macros in 10 s. ``make final`` took
2 min 19 s for release 1.5's layout. Global routing left no overflow, and the ECO stage started at +44.8 ps setup and
+14.5 ps hold (flow's own figures). ``make final LAYOUT=compact`` with release 1.7's settings failed in global routing
with 2 overflowing gcells (``global route leaves 2 overflowing gcells``): horizontal edges one track over in the
in-flight table and beside the report station, where the placement's bins had filled to the density target of 0.72.
Less of M2 held back (0.10 for 0.15) left 1 gcell, and less of M2 and M4 (0.10, 0.0) left 2 elsewhere, so both were
set back. With the placement density at 0.70, the minimum feasible density being 0.692, global routing left no
overflow and the ECO stage started at +27.0 ps setup (2 min 32 s). Between these trials the sign-off's ``--only
slack,electrical`` passed both layouts: +56.0 ps and +4.0 ps (release 1.5's layout), +35.4 ps and +3.5 ps (compact).
A second ``make final`` of each after a comment change gave the same DEFs byte for byte:

============ ============================= ==================================================================
layout       final DEF                     sha256
============ ============================= ==================================================================
release 1.5  build/flow/final.def          ``9ef1462268e30b2d3365406b3132a280258664bd3f488542495f994e96e1c020``
compact      build/compact/flow/final.def  ``39d071308ec5c8ba6c0449181f4efca1b41e98008f202ec4d32995b7929769af``
============ ============================= ==================================================================

.. image:: r45-layout.png
   :alt: r45, release 1.5's outline

.. image:: r46-layout.png
   :alt: r46, the compact layout

r45 and r46: whole sign-off with ``--record``
---------------------------------------------

``signoff run signoff/pungwe_seq.toml --record --out build/signoff/pungwe_seq -j 8`` (26 min) and the same with
signoff/pungwe_seq_compact.toml into build/compact/signoff/pungwe_seq_compact (27 min):

.. code-block:: text

   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pungwe_seq_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

   pungwe_seq:         bench_outer_products_per_kcycle=500 bench_cycles=2219 bench_ingress_latency_cycles=8
                       bench_order_latency_cycles=2 bench_report_latency_cycles=2
                       bench_single_ingress_latency_cycles=10 bench_single_outer_products_per_kcycle=250
                       synth_cells=49997 die_area_um2=29895 core_area_um2=28269 cell_area_um2=10322
                       wire_length_um=7.3199e+05 power_mw=53.742 period_ns=1 setup_slack_ns=0.056029
                       hold_slack_ns=0.004035 timed_endpoints=74591 exceptions=1 excepted_endpoints=0
   pungwe_seq_compact: the same bench figures, synth_cells=49997 die_area_um2=25400 core_area_um2=23949
                       cell_area_um2=10256 wire_length_um=6.6338e+05 power_mw=52.797 period_ns=1
                       setup_slack_ns=0.035406 hold_slack_ns=0.003471 timed_endpoints=74246 exceptions=1
                       excepted_endpoints=0

The sign-off's own count of synthesized cells (49,997) leaves out cells that synthesis's report counts (50,017). The
record rows of both layouts in runs/signoff.csv are those of these runs. Excerpts of report.json:

.. code-block:: text

   pungwe_seq  slack  setup/func/SS 0.056029 ns, u_order.port_slot[0].tag[2] to u_order.compare_slot[0].slot_hit[5]
                      hold/func/SS 0.013229 ns, TT 0.012233 ns, FF 0.004035 ns; setup/shift/SS 7.1347 ns (scan_en)
               ir     drop/VDD 1.187 %, 8.31 mV; drop/VSS 1.2541 %, 8.78 mV
               power  53.74 mW (clock 5.31, leakage 2.69) on test=workload at TT
               mutants all 30 of 30; control 19 of 20, survivor 94: scoreboard.look_wants[0] stuck at 1 (read enable)
               coverage lines 944 of 944, branches 289 of 289
   pungwe_seq_compact slack setup/func/SS 0.035406 ns, issue.stage_uop0_n[15] to a scoreboard bank's wdata_in[24]
                      hold/func/SS 0.019369 ns, TT 0.011719 ns, FF 0.003471 ns; setup/shift/SS 7.096 ns
               ir     drop/VDD 1.1387 %, 7.97 mV; drop/VSS 1.2054 %, 8.44 mV
               power  52.80 mW (clock 4.75, leakage 2.68)
               mutants and coverage as pungwe_seq, the same survivor

Own checks (``make -k own-checks``, and ``LAYOUT=compact``), every one passed on each layout:

==================================== ============================== ==============================
check                                r45                            r46
==================================== ============================== ==============================
floorplan                            10 passed, 0 failed            10 passed, 0 failed
spare check                          60 groups, farthest 13.80 um   60 groups, farthest 12.78 um
scan shift                           16 passed, 0 failed            16 passed, 0 failed
four-state reset check               xcheck: pass                   xcheck: pass
clock report, skew SS, TT, FF        33.9, 25.4, 23.2 ps            34.9, 24.9, 20.3 ps
port registers, SRAM pins (SS)       16.7, 13.2 ps                  18.3, 10.8 ps
gate enables, setup SS, hold FF      573 enables, +72.9, +39.9 ps   458 enables, +84.5, +53.1 ps
SLVT share                           2,235 of 59,914, 3.7%          1,203 of 59,669, 2.0%
bus plan                             19 passed, worst +74.9 ps      19 passed, worst +77.8 ps
scan enable report                   7 passed; 420 buffers, hold    7 passed; 426 buffers, hold
                                     +19.7 (SS), +19.4 ps (FF)      +26.7 (SS), +17.1 ps (FF)
hand-off check, outline, straps      4 passed; PASS; 25 straps      4 passed; PASS; 21 straps
test top                             25 of 25 M9 pins each rail     21 of 21 M9 pins each rail
==================================== ============================== ==============================

Further own figures: ``make hold-buffers`` 2,402 hold buffers after repair, 957 at input ports (r45), 2,635 and 969
(r46). ``make ir-bound`` 11.14 and 10.80 mV at 217.7 mA, 8.71 mA a strap (r45), 11.14 and 10.80 mV at 216.4 mA,
10.30 mA a strap (r46); with ``MACRO_LIMIT_MW=1.41`` 11.49 and 11.14 mV at 223.7 mA (r45). ``make stress-power``
passed bench, power and ir: 11.0 and 11.3 mV at 139.01 mW (r45), 12.4 and 13.9 mV at 138.13 mW (r46), 34.34 of 40
macro ports clocked a cycle. ``make ir-stripes`` (the second macro current model) failed as in r42: 14.78 mV VDD and
18.34 mV VSS against 15.0 and 15.4 mV (r45, VSS over), 14.81 and 18.26 mV against 13.8 and 14.3 mV (r46, both
over); it stays in signoff/pending. ``make bus-plan-selftest`` failed at 900 ps on both layouts, as it must.

r47: release 1.5's layout with ``--release``
--------------------------------------------

``signoff run signoff/pungwe_seq.toml --release --out build/signoff/release -j 8`` on the same build, after r45 and
r46: ``SIGNOFF PASS pungwe_seq: 30 passed; not applicable: antenna, rebuilt, levels, faults``, release true, nothing
not run (report.json: ``not_run`` empty), 26 minutes. Record 21 of 21 against r45's rows; setup +56.0 ps, hold
+4.0 ps, the same figures as r45. Mutants 30 of 30 and 19 of 20, with the same survivor.

r48: release 1.8 from a clean checkout
--------------------------------------

Release 1.8 is commit ``db58b9a``, which changes only documents and run records against ``6077413``. It was cloned
into a fresh folder outside the project's, with an empty build folder, and ``make signoff`` ran there with the
committed files and the installed tools alone (52 minutes, no error): synthesis, both layouts, their hand-off views,
the sign-off of each and every own check. The final DEFs and the layout pictures are r45's and r46's byte for byte
(``9ef14622``, ``39d07130``):

.. code-block:: text

   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pungwe_seq_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed (each layout)
   N/A   lock         there is no ../shared/lock, so nothing was compared

The lock check compares the project with the folder beside its checkout, which a clone elsewhere does not have; it
passed in r45, r46 and r47. Every own check of each layout passed (floorplan, spare check, scan shift 16 of 16, reset
check, clock report, gate enables, SLVT share, bus plan 19 of 19, scan enable, hand-off check, outline, straps, test
top). In another fresh clone of the same commit, ``.ci/run`` with an empty home folder passed 12 of 12 in 20 minutes.
