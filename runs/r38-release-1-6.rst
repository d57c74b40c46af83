r38: release 1.6, the compact layout, signed off
================================================

Run r38 is the whole sign-off of the compact layout of release 1.6: release 1.5's synthesized netlist laid out with
``make final LAYOUT=compact`` at commit ``63165af`` (the settings of r37), in the 229.446 x 110.700 um outline. It
ran with ``signoff run signoff/pungwe_seq_compact.toml --record`` into build/compact/signoff and wrote the rows of
``pungwe_seq_compact`` in runs/signoff.csv; release 1.5's rows are unchanged. The final DEF's sha256 begins
``b7295442``.

.. image:: r38-layout.png
   :alt: routed compact layout of pungwe_seq

Sign-off
--------

``SIGNOFF PASS pungwe_seq_compact: 29 passed``; not applicable: antenna (the kit has none), rebuilt, levels, faults,
and record, whose 19 figures were written, not compared.

======================= ==========================================================================================
check                   result
======================= ==========================================================================================
lock, design            2 of 2 (0 of 4 locked files changed), 14 of 14
bench, coverage         15 of 15; lines and branches 100%; latencies 8, 2, 2 cycles, 500 outer products per 1,000
                        cycles, single mode 10 cycles and 250
mutants                 100% of all (30 of 30), 95% of control (19 of 20)
gatesim, equiv, rtl     pass; 14,078 registers' next states proved equal to the synthesized netlist and the RTL
frozen                  4 of 4 against outline/compact.def: ports, pins, pin order and outline, 0 changes
slack                   36 of 36: setup +43.8 ps at SS in ``func`` (+229.9 TT, +294.9 FF); hold +20.1, +11.7 and
                        +5.3 ps at SS, TT and FF in both modes
clocks                  10 of 10: mean arrival 214.5, 158.6, 127.8 ps; port registers within 13.2 ps of the mean
                        at SS; clock-pin slew 36.3 ps at TT
placement, routing      taps within 12.42 um; 0 opens, shorts or rule violations, nothing above M7
drc, lvs                pass, 258 rules
power, ir               52.55 mW at the workload (clock tree 4.88, leakage 2.68, macros 35.56 mW); drop 9.09 mV
                        (``VDD``) and 9.33 mV (``VSS``), 1.33% at most
goals                   8 of 8: ``die_area_um2`` 25,399.7 (at most 25,400 and 29,895), ``period_ns`` 1.000
======================= ==========================================================================================

The worst setup path at SS runs from ``u_order.port_slot[0].tag[1]`` to ``u_order.compare_slot[0].slot_hit[6]``, the
ordering range compare that r37 named at placement. The worst hold at FF is the scan hop from
``egress.buffer_entry[3].uop0[49]`` to ``issue.skid_uop0[42]``.

Own checks
----------

``make own-checks LAYOUT=compact`` passed every check on the same layout:

========================== =============================================================================
check                      result
========================== =============================================================================
floorplan                  10 of 10: outline 229.446 x 110.700 um, shortest row 36.288 um (at least 14)
spares                     60 groups, farthest row point 12.68 um from a group (limit 20), 1.07% of area
scan                       16 of 16 chains shift, 877 to 878 flops
reset check                pass
clock report               register skew 29.8, 21.4, 18.5 ps at SS, TT, FF (at most 40); mean latency 216.6,
                           159.8, 128.4 ps; SRAM pins 9.7 ps and port registers 14.3 ps from the mean
gate enables               509 gates and copies: setup +63.8 ps at SS, hold +56.7 ps at FF
SLVT share                 998 of 58,512 cells, 1.7%
bus plan                   19 of 19 stages at 1.000 ns
``scan_en`` tree           7 of 7, hold +53.6 ps at SS and +31.4 ps at FF
hand-off check             4 of 4; hand-off outline: the LEF's outline and 1,346 signal pins are the cut's
straps                     21 of 21 straps of each net where outline/compact.def has them
test top                   each net connected, 21 of 21 pins of each net reached
========================== =============================================================================

``make hold-buffers LAYOUT=compact`` counts 2,484 hold buffers after repair (930 on input ports, 564 at macro pins,
549 functional, 357 on scan hops), against 2,391 in r33 and the own bound of 2,642.

Supply
------

============================================== ================================ ================================
figure                                         compact (r38)                    release 1.5 (r33)
============================================== ================================ ================================
bound, 1.2 mW a macro (``make ir-bound``)      11.14 mV VDD, 10.80 mV VSS at    11.14 mV VDD, 10.80 mV VSS at
                                               151.2 mW, 216.0 mA a rail        152.3 mW, 217.6 mA a rail
bar for the block (DR-29, DR-22)               13.8 mV VDD, 14.3 mV VSS: pass   15.0 mV VDD, 15.4 mV VSS
bound, 1.41 mW a macro                         11.48 mV VDD, 11.14 mV VSS at    11.49 mV VDD, 11.14 mV VSS at
                                               222.0 mA                         223.6 mA
M9 straps, current per strap at the bound      21, 10.29 mA                     25, 8.70 mA
stress run (``make stress-power``)             11.9 mV VDD, 12.1 mV VSS at      10.9 mV VDD, 10.6 mV VSS at
                                               138.1 mW                         139.0 mW
workload (sign-off)                            9.09 mV VDD, 9.33 mV VSS         7.91 mV VDD, 8.43 mV VSS
============================================== ================================ ================================

The drop at the bound equals release 1.5's because the grid below M9 is the same over the macros, where the worst
drop lies (the vertical scoreboard's segment 3 for ``VDD``, the horizontal scoreboard's segment 0 for ``VSS``); the
block holds every M9 strap at the supply, so the six fewer straps show only in the current per strap that the top's
grid must carry. The stress run clocks 34.34 of 40 macro ports in a cycle, as in release 1.5, and its worst drops lie
at clock buffers of the east zone (172.7, 106.7 um), where the compact layout has 31% less row length beside the
macro rows.

Not run on this layout: the even-stripe current model of the macros (doc/integration.rst, Power), and a drop analysis
of the test top's grid.
