r29: release 1.4, the single-issue setting by a metal-only ECO
===============================================================

Release 1.4 adds the register ``issue`` (field ``single``, doc/interface.rst, Registers), which makes the east port
present one micro-op in each transfer, to release 1.3's placed and routed layout by a change of the metal layers
alone. The frozen RTL, model, bench and flow scripts are release 1.3's. The change to the RTL, the model and the bench
is a patch in eco/single, applied by ``make single-src`` to copies; the change to the layout is the change file
eco/single/changes.txt, applied by the metal-only stage to release 1.3's final layout. Run r29 is that change, made
from the inputs of commit ``2810471`` on 8 threads, and the whole sign-off on it with its own configuration,
signoff/pungwe_seq_single.toml (``signoff run signoff/pungwe_seq_single.toml --out build/signoff/pungwe_seq_single
--record``).

.. image:: r29-layout.png
   :alt: final layout of r29 with the spares in use framed in black

The colours are those of r23, and each of the 15 spares in use has a black frame 4 um around it: groups 18 and 17
west of the first macro column, 32 and 47 in the middle row, and 56 at the east end of the second row.

The base
--------

``make final`` on a build folder with nothing in it rebuilt release 1.3's final layout from the unchanged RTL and
scripts: its final DEF is that of r23, byte for byte (sha256 ``4b2317f8``). The change is made on that layout.

Deriving the change
-------------------

``make single-synth`` synthesizes the patched RTL as the frozen RTL was: 49,666 cells by the sign-off's count
(49,183 for the frozen RTL). ``make single-cones`` (scripts/eco_cones.py) simulates both synthesized netlists and
release 1.3's final netlist from the same random register states, 512 patterns at a time::

   new registers: ['u_cracker.issue_single']
   ends compared: 17887 (base 17887, new 17888); with the new registers at 0, 0 differ
   changed ends: 242
   layout ends paired with the base netlist: 17871 of 18266; differing 0
   changed layout against the new netlist: 17872 ends compared, 0 differ, 0 of the new netlist not found
   PASS the change file eco/single/changes.txt makes the layout equal to the new netlist at every end
   nets in the fan-in of every changed end: 146
   join u_cracker.issue_single: _016625_ becomes _016625_ & ~ u_cracker.issue_single; driven by ('_051675_', 'Y'); 2 loads

The run draws the bits of a kind 2 packet in the decode register mostly set, so that the decode is reached; 242
ends change then (241 with uniform patterns, where the write is all but never decoded). The changed ends are the
lookup stage's valid bits and 173 bits of its micro-op word, the skid, the tag counter, the in-flight valid bits,
the issue valid bits, the enable of the stage's upper clock gate, the scoreboard's pair flag, its read stage and the
read addresses of its 16 SRAM banks. ``make single-cones-selftest`` fails a change file that reads w28 where the
decode needs w30.

The join net ``_016625_`` is the output of the OA332 ``_051675_``. Timed on release 1.3's layout
(scripts/eco_net_slack.tcl, the router's timing on extracted wires), it had +121.6 ps of setup at SS, through its
latest input C2 (arrival 676 ps), and +80.0 ps of hold at FF. Two trials on scratch copies put the AND on the net
itself: an AO22 of group 56 left +51.4 ps, a NAND2 and an inverter of the group +58.8 ps. The change instead ANDs
~single into the gate's A group (A1 at 599 ps, with 183 ps of setup, and A2 and A3, one net, at 410 ps), so the
latest path keeps its gate.

The change
----------

15 spares of 5 groups (doc/integration.rst, Release 1.4 ECO), each edit of the change file commented with the RTL
signal that it implements:

======================================== ===================================================================
spares                                   RTL signal
======================================== ===================================================================
g18 nor2, oai21, nand2, aoi21, ao22      ``issue_write``, kind 2 of a configuration packet in decode
g17 nand2, ao22, oai21                   ``~issue_write``, the hold select and the synchronous reset
g17 flop0                                ``u_cracker.issue_single``
g17 buf0, g32 buf0, g47 buf0             ``~single``, repeated from x 78 to x 255 um
g56 ao22, nand2, inv0                    ``pair_alone = pair_busy || single``, in the A group of ``_051675_``
======================================== ===================================================================

The flop's clock pin is on ``clknet_leaf_154_clk``, a leaf of the free-running clock with the decode stage's valid
bits, its scan enable on ``net376`` of the ``scan_en`` tree, and it stands in scan chain 2 between
``u_cracker.decode_phase`` and ``u_cracker.decode_valid``. No hop needed a hold pad.

The metal-only stage (``make single-eco``) routed 36 nets again: 15 new, 13 design nets and the tie nets of the five
groups. The other 63,224 nets kept their wiring, and no instance was added, removed, moved, resized or turned. It took
8 s to route and 33 s with the DEF, GDS and netlist, and a second run gave the same DEF, byte for byte (sha256
``208b60f1``). Wire by layer::

   layer  removed um  added um
   M2        99.836   190.611
   M3        67.671   209.109
   M4       200.457   404.157
   M5        47.580    88.484
   M6        83.196    71.424
   M7        17.280     0.256
   total    516.020   964.041

   cut    vias removed  vias added
   V1              190         207
   V2              250         347
   V3              110         165
   V4               60         101
   V5               21          19
   V6                7           2

   layers touched: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The changed clock leaf, from the range report::

   clknet_leaf_154_clk: clock, 19 pins, range M2-M7 (signal), spacing rule -
     wire: M2 12.339, M3 29.892, M4 16.272, M5 0.096, total 58.599 um; vias V1 19, V2 30, V3 10, V4 2
     below M2: 0.000 um in 0 pieces, longest 0.000 um (base at most 0.000 um); above M7: 0 shapes
     kept to its range and rule: yes

In the base the leaf ran 54.3 um on M2 to M7 (M2 3.9, M3 12.5, M4 7.2, M5 0.1, M6 13.6, M7 16.9), with no spacing
rule; the flow gives leaves M2 to M7 and no rule.

Slack through the changed nets
------------------------------

``make single-slack``: the worst setup slack at SS and hold slack at FF of the paths through each changed net, before
and after, in ``func`` (ps; the router's timing on extracted wires, the base read from its DEF as the change is).
In ``shift`` the hold figures are the same and setup has 7.4 ns or more on every net::

   net                  setup SS       hold FF
   _005175_ (w24)       319.8/298.4    42.6/49.6
   _005176_ (w25)       482.7/427.0    24.2/36.4
   _005179_ (w28)       221.8/202.9    26.0/32.6
   _013135_ (scan hop)  437.6/445.1    35.9/30.1
   _016598_ (A1)        183.1/111.3    108.7/141.2
   _016624_ (A2, A3)    363.9/317.3    93.8/99.1
   _019407_             465.9/447.2    165.5/99.2
   net1473 (w30)        342.7/326.0    101.0/105.6
   net2528 (w27 | w26)  213.6/181.8    157.2/158.2
   net5963 (reset)      531.4/528.4    111.7/111.5
   net6600 (~w32)       698.5/661.3    117.0/114.9
   eco_issue_single_d   -/350.7        -/50.2
   eco_issue_single_n   -/141.5        -/29.7
   eco_issue_write      -/350.7        -/79.8
   eco_issue_write_n    -/385.6        -/59.8
   eco_pair_a1          -/111.3        -/141.2
   eco_pair_a23(_n)     -/148.9        -/116.0
   eco_single_hold_n    -/350.7        -/50.2
   eco_single_n_1 to 3  -/141.5        -/209.3
   eco_write_a          -/672.2        -/99.2
   eco_write_b to d     -/350.7        -/85.6
   net376 (scan_en)     shift only: setup 7,447.2/7,449.1, hold 111.3/110.3

The least setup slack on a changed net is +111.3 ps, on the path through ``eco_pair_a1`` into the pair decision, from
``issue.next_tag[1]`` to ``scoreboard.read_stage[0].valid`` (it was +121.6 ps through ``_016625_``, whose latest path
is unchanged). The new register's worst paths: to its D pin +350.7 ps of setup (from ``u_cracker.decode_upper_n[26]``)
and +50.2 ps of hold (its own hold loop); from its clock, +141.5 ps of setup to ``scoreboard.read_stage[1].valid`` and
+29.7 ps of hold to the SI pin of ``u_cracker.decode_valid``. The least hold on a changed net is +29.7 ps, against
+24.2 ps before on ``_005176_``.

Clock arrival at SS on the leaf that took the flop: 17 sinks at 240.6 to 242.7 ps (mean 242.4) before, 18 at 241.4
to 246.1 ps (mean 243.9) after, the new flop at 244.8 ps.

Sign-off
--------

The whole sign-off of the change, in about 19 minutes (lines as printed, some left out, notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  frozen       5 of 5 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 573 s
   PASS  bench        15 of 15 items passed, 619 s
   PASS  routing      6 of 6 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1086 s
   PASS  clocks       10 of 10 items passed, 1142 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pungwe_seq_single: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (size, structure, parasitics, electrical, corners, grid, crossings, macros, power, exceptions,
constrained, sdc) passed as well. gatesim ran the patched bench's 12 runs on the patched RTL's netlist and on the
change's final netlist, from three random starts and from all ones.

* frozen, against release 1.3's final DEF: base layers, placement, pins, pin order and outline with 0 changes;
  cells added, removed, resized and moved 0; nets rerouted 36.
* equiv: 614 outputs, the next states of 14,078 registers and the clocks and resets of 14,038 proved equal to the
  patched RTL's netlist, one register more than release 1.3. rtl: 614 outputs, the next states of 14,077 registers
  and the clocks and resets of 14,037 proved equal to the patched RTL, the counts of release 1.3; the report does not
  say how it paired ``spare_g17_flop0`` with ``u_cracker.issue_single``.
* Timing: setup +68.9, +325.7 and +407.2 ps at SS, TT and FF; hold +19.5, +12.0 and +5.8 ps in both modes, the same
  worst paths as r23. Clock skew 25.7 ps and port registers within 13.2 ps of the mean, by the sign-off's figures.
* Bench: 8, 2 and 500 (release 1.3's figures, with ``single`` = 0); ``single_ingress_latency_cycles`` 10 and
  ``single_outer_products_per_kcycle`` 250, the configuration's goals. Coverage 100% of lines and branches. Mutants
  30 of 30 and 19 of 20 in control logic; the survivor is the scoreboard's ``look_wants[0]`` stuck at 1 in a bank's
  read enable.
* Power 49.67 mW (clock tree 4.70 mW), static drop 1.06% (7.4 mV), wire 720.2 mm, cell area 10,290 um2.
* DRC: 0 violations on the 68 of 336 windows that the deck ran on. ``make single-drc-windows``: the windows held
  204.3 of the 964.0 um of changed wire (21.2%) and 2 of the 15 spares in use (``spare_g18_nand2`` and
  ``spare_g32_buf0``); the changed sites of groups 17, 18 (but its NAND2), 47 and 56 lie in no window. The routing
  check, which covers every net, found no violation.

Own checks on the change (``make single-checks``), with the spares in use counted as design cells: the spare check
passed (15 spares in use in groups 17, 18, 32, 47 and 56, and 55 of 60 groups untouched); the scan shift passed through all 16 chains, 14,038 scan flops with
the new one; the clock report counted 14,038 register clock pins: skew 24.9, 20.0 and 18.1 ps at SS, TT and FF, SRAM
clock pins within 10.2 ps and port registers within 12.6 ps of the mean, mean insertion 225.4, 166.5 and 134.2 ps;
the scan-enable report counted 14,637 pins on the tree (hold +44.2 ps at SS, +24.9 ps at FF); the floorplan check
(9 passed, 16 chains of 877 to 878 flops); gate enables +102.0 ps setup at SS and +36.0 ps hold at FF; SLVT 1.3%;
the bus plan 19 passed, worst +100.0 ps (report input register to station). Read from its DEF, as the change's
database is, the base reads +100.0 ps on that stage too; the flow's own database of the base reads +103.0 ps.
``make single-cones`` and the reset check in four states on the patched RTL passed, and ``make single-mutants``
killed every fault of the setting.

Before and after
----------------

Release 1.3 from r23, release 1.4 from r29. Power, drop and the timing through the macros rest on the SRAM's
typical-only model and are estimates.

========================================== ========================== ==========================
figure                                     release 1.3 (r23)          release 1.4 (r29)
========================================== ========================== ==========================
synthesized cells (sign-off's count)       49,183                     49,183 placed; 49,666 for
                                                                      the patched RTL's netlist
instances of the final layout              same                       same (0 added, removed,
                                                                      moved or resized)
spare cells in use (groups touched)        0 (0)                      15 (5)
scan flops, register clock pins            14,037                     14,038
nets routed again by the change            none                       36; 964.0 um added, 516.0 um
                                                                      removed
wire                                       719.8 mm                   720.2 mm
setup slack at SS, TT, FF                  +68.9, +325.7, +407.2 ps   +68.9, +325.7, +407.2 ps
hold slack at SS, TT, FF, both modes       +19.3, +12.0, +5.8 ps      +19.5, +12.0, +5.8 ps
least setup on a changed net, SS           +121.6 ps (``_016625_``)   +111.3 ps (``eco_pair_a1``)
register skew at SS, TT, FF (own)          24.8, 20.0, 18.1 ps        24.9, 20.0, 18.1 ps
mean insertion at SS, TT, FF               225.4, 166.5, 134.2 ps     225.4, 166.5, 134.2 ps
SRAM pins, port registers from the mean    10.2, 12.6 ps              10.2, 12.6 ps
clock gate enables, setup SS and hold FF   +102.0, +36.0 ps           +102.0, +36.0 ps
power, clock tree                          49.67, 4.70 mW             49.67, 4.70 mW
static IR drop, workload                   1.06% (7.4 mV)             1.06% (7.4 mV)
ingress, order latency; rate (single = 0)  8, 2 cycles; 500           8, 2 cycles; 500
single-mode latency, rate                  none                       10 cycles; 250
mutants, all and control                   30 of 30, 19 of 20         30 of 30, 19 of 20
line and branch coverage                   100%                       100%
========================================== ========================== ==========================

Release runs
------------

r30 ran ``make signoff`` in a fresh clone of ``53e9445`` beside the project's shared folder, with an empty build
folder, in 49 min: synthesis, release 1.3's layout, the hand-off views, the whole sign-off of release 1.3 and the
own checks, then the patched copy, its synthesis, the change, and the whole sign-off of the change with its own
checks. Both final DEFs are those of r23 and r29, byte for byte (sha256 ``4b2317f8`` and ``208b60f1``)::

   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 703 s
   PASS  rtl          6 of 6 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pungwe_seq_single: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on both layouts: on release 1.3's the floorplan check, the spare check, the scan shift through
16 chains, the reset check, the clock report, the gate enables, the SLVT share, the bus plan, the scan-enable report
and the hand-off check; on the change the DRC window count (204.3 of 964.0 um, as in r29), the cone check, the reset
check on the patched RTL, and the spare check, the scan shift, the clock report (skew 24.9, 20.0 and 18.1 ps), the
scan-enable report, the floorplan check, the gate enables, the SLVT share and the bus plan.

r31 ran ``signoff run signoff/pungwe_seq_single.toml --release --out build/signoff/release_single`` on the same
checkout and build, in 18 min 34 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pungwe_seq_single: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true``. ``make final`` in fresh clones of releases 1.2 (``515f502``), 1.1
(``2b8853a``) and 1.0 (``830f029``) gave their recorded final DEFs, byte for byte (``c96fc18b``, ``e97cf328`` and
``22c6aae2``). CI (.ci/run) passed, 15 of 15, in a fresh clone of ``f2ffea4`` with an empty home folder, in 11 min,
the patched copy's function checks, faults and reset check among them.

Not covered
-----------

* The DRC deck ran on 21% of the changed wire and on 2 of the 15 spares in use; the rest rests on the router's
  check.
* The rtl check's counts are those of release 1.3, and its report does not show the new register under its RTL name.
* The patched bench does not require pairs to form again after a packet that writes 0, only after a reset.
* The slack of the changed nets in the tables above is the router's timing on extracted wires; the sign-off's slack
  check is the judge and passed.
