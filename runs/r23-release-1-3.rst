r23: release 1.3, spare cells
=============================

Release 1.3 readies the block for changes after tape-out that redo the metal masks alone. It adds 60 groups of spare
cells to the layout and a metal-only ECO stage to the flow, settles the static drop at the supply bound, and traces
the hold buffers on the input ports. The RTL, the synthesized netlist (49,183 cells), the ports, latencies,
throughput, the outline (die 270.054 x 110.700 um) and every target are those of release 1.2, and the testbench and
reference model are release 1.0's, held by the sign-off's lock check. Run r23 is the layout of the release, made by
``make`` at commit ``193626c`` on 8 threads, and the whole sign-off on it passed. Every later commit of the release
leaves the layout's inputs alone, and ``make final`` at ``9e3eedb`` gave the same final DEF, byte for byte (sha256
``4b2317f8``).

.. image:: r23-layout.png
   :alt: final layout of r23 with the spare groups in green

Logic is grey, registers orange, the clock tree purple, hold buffers red and the macros blue. Each spare cell is
green with a green frame 2 um around it, so each group shows as a green square.

Spare cells
-----------

Each group holds two inverters, two buffers, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an AO22 (with an inverter,
the two-way select that the library lacks), two SDFHx1 and a tie-high and a tie-low cell, with every input on a tie
and every output open (doc/integration.rst, Spare cells). flow/spares.tcl puts one group at each point of a 12 by 5
lattice over the core, moved into the nearest rows where a point falls on a macro, in the detailed placement stage:
after global placement and scan stitching, so that the groups land among the spread logic, and before detailed
placement, which legalizes them with the design's cells in one pass. Each spare is then fixed and, with its tie nets,
kept from repair by ``dont_touch``, so that no later stage moves, sizes, buffers or removes it.

``make spare-check`` on r23::

   groups 60, farthest row point (267.89, 2.16) um is 13.80 um from a group (limit 20.0)
   spare cells 840 (107.6 um2), design cells 60868 (10182.3 um2), spare share 1.06% (bounds 1.0 to 2.0%)
   spare check: PASS (0 failures)

The check also proves that each spare stands where detailed placement fixed it, with the same cell and orientation,
and that no design pin joined a tie net. Its self-test fails on a copy of the final DEF with one spare resized, one
moved by a site and one input taken off its tie. The equivalence checks of the sign-off proved the final netlist with
the spares equal to the synthesized netlist and to the RTL. The 120 spare flops drive nothing, so they are not among
the 14,077 registers that it compares. The scan chains, the own clock report and the scan-enable report leave the
spare flops out, and the SLVT share counts the spares apart.

Global routing with the spares
------------------------------

The first layout with the spares left one gcell edge a track over its adjusted capacity in global routing, at
(115.1, 62.1) um, beside the pair of M5 straps at x 115.9 um. The router's congestion table put it on M2, and the one
net that crossed the edge on M2 was ``clknet_leaf_15_clk``, the trunk to the cracker's predicate clock gates, which
carries the tree builder's double-spacing rule and was routed on the signal layers there. Less capacity held back on
M2 or M4, 100 congestion iterations and padding the cells around the edge each left the overflow there or moved it to
another strap pair. Holding the 76 clock nets under the spacing rule to M4 to M7 (flow/groute.tcl, commit
``193626c``) left no overflow, and detailed routing ended with no violation.

Closure
-------

The sign-off of r23 on the working build (``signoff run signoff/pungwe_seq.toml --out build/signoff/r23``)::

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  clocks       10 of 10 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on it (``make -k own-checks``): skew 24.8, 20.0 and 18.1 ps at SS, TT and FF, SRAM clock pins
within 10.2 ps and port registers within 12.6 ps of the mean at SS, SLVT 1.3%, the bus plan's worst stage +103.0 ps
(report input register to station), the scan_en tree +44.7 ps of hold at SS and +25.1 ps at FF, and the scan shift
through all 16 chains.

The worst setup path at SS in ``func`` (+68.9 ps) runs from the ordering unit's port register
``u_order.port_slot[0].addr[7]`` to ``u_order.compare_slot[0].slot_hit[3]``. It is limited by the range compare's
logic: 30 cells, a carry chain of AO221 cells and wide AND and OR trees, 1.01 ns from the register's output.

The worst hold path at FF is the same in both modes (+5.8 ps): the scan hop from
``issue.entry[18].held_sequence[11]`` to the SI pin of ``issue.entry[63].held_sequence[11]``, between two copies of
the entries' write gates whose leaves differ by 25 ps. It has no hold buffer and is limited by the 4 ps margin that
repair keeps on scan hops. The worst functional hold end at FF is +6.1 ps, from ``issue.issue_uop1[116]`` to the
D pin of ``egress.station_uop1_n[116]``, a bus stage at the 6 ps margin of paths between flops.

The worst clock-gate enable path (``make gate-enables``) is setup +102.0 ps at SS from the read data of
``scoreboard.orientation[1].segment[0].bank.macro_cell`` to the enable of ``issue.stage_upper_gate.gate_cell``,
limited by the macro's read time, an estimate of the typical-only model, and hold +36.0 ps at FF from the input port
``ord_bar_open`` to the enable of ``u_order.bar_tag_gate.gate_cell``, limited by the port's hold buffers.

Hold buffers after repair (``make hold-buffers``) are 2,467, below release 1.2's 2,475 and release 1.0's 2,642.
1,052 stand on input ports, and their cause is traced in r24. Trial r24, which chose the port budgets' reference
register on the wire estimate, was not taken into the flow.

Before and after
----------------

Release 1.2 from r20 (commit ``515f502``), release 1.3 from r23. The power, the IR drop and the timing through the
macros rest on the SRAM's typical-only model and are estimates.

========================================== ======================== ==========================
figure                                     release 1.2 (r20)        release 1.3 (r23)
========================================== ======================== ==========================
synthesized cells                          49,183                   49,183
cells of the final layout, design          59,067                   58,739
spare cells (groups)                       none                     840 (60)
spare cell area (share of the design's)    none                     107.6 um2 (1.06%)
clock gates (copies)                       340 (259)                340 (259)
clock buffers, clock wire                  942, 46.6 mm             943, 46.7 mm
hold buffers after repair                  2,475                    2,467
on input ports                             1,057                    1,052
on scan hops, different branches           328                      368
on scan hops, same branch                  15                       5
on functional paths                        419                      391
at SRAM pins                               550                      566
other                                      106                      85
cell area of the final layout              10,187 um2               10,290 um2
utilization after scan insertion           49.8%                    50.1%
wire                                       717 mm                   720 mm
power, workload                            49.7 mW                  49.7 mW
macros (of which the limits add)           34.2 mW (24.0)           34.2 mW (24.0)
the rest                                   15.5 mW                  15.5 mW
clock tree                                 4.74 mW                  4.70 mW
static IR drop, workload                   0.95% (6.6 mV)           1.06% (7.4 mV)
static IR drop, stress run                 2.27% (15.9 mV), r20     2.27% (15.9 mV), r26
setup slack at SS, TT, FF                  +67.0, +333.6, +417.0 ps +68.9, +325.7, +407.2 ps
hold slack at SS, TT, FF, both modes       +18.1, +11.5, +4.8 ps    +19.3, +12.0, +5.8 ps
register skew at SS, TT, FF                31.8, 20.6, 19.5 ps      24.8, 20.0, 18.1 ps
mean insertion at SS, TT, FF               224.4, 164.6, 131.9 ps   225.4, 166.5, 134.2 ps
SRAM clock pins from the mean, SS          10.6 ps                  10.2 ps
port registers from the mean, SS           16.6 ps                  12.6 ps
clock gate enables, setup SS and hold FF   +101.4, +32.3 ps         +102.0, +36.0 ps
SLVT share                                 1.3%                     1.3%
mutants, all and control                   30 of 30, 19 of 20       30 of 30, 19 of 20
line and branch coverage                   100%                     100%
========================================== ======================== ==========================

The cell area of the final layout counts the spares (10,182.3 um2 without them). The stress run on r20 is that of
r26's first measurement, made before the spares, with the same bench.

Release runs
------------

r27 ran ``make signoff`` in a fresh clone of ``09cb558`` beside the project's shared folder, with an empty build
folder: synthesis, the layout, the hand-off views, the whole sign-off into ``build/signoff/pungwe_seq`` and the own
checks, in 22 min 44 s. Its final DEF is that of r23, byte for byte (sha256 ``4b2317f8``)::

   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed with the figures of r23: the floorplan check (9 passed), the spare check, the scan shift
through 16 chains (16 passed), the reset check, the clock report (10 passed), the gate enables, the SLVT share, the bus
plan (19 passed), the scan-enable report (7 passed) and the hand-off check (4 passed). An earlier clone of the same
commit outside the project's folder gave the same DEF and ``SIGNOFF PASS`` with 28 passed, its lock check not
applicable there, since it found no shared folder to compare with.

r28 ran ``signoff run signoff/pungwe_seq.toml --release --out build/signoff/release`` on the same checkout and
build::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true``, with nothing open and no signoff/pending file, in 15 min 57 s.

``make final`` in fresh clones of release 1.2 (``515f502``), 1.1 (``2b8853a``) and 1.0 (``830f029``) gave their
recorded final DEFs, byte for byte (sha256 ``c96fc18b``, ``e97cf328`` and ``22c6aae2``). CI (.ci/run) passed, 11 of
11, in a fresh clone of ``b0e85f9``.

Not covered
-----------

The DRC deck runs on 68 of the die's 336 windows, and 44,595 markers in 13 rules that stock blocks break too are not
judged. The kit has no LVS deck, so the sign-off traces metal and vias to the cells' pins. The spare flops are not in
the scan chains, so no scan test reaches them.
