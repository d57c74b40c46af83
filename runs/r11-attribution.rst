r11 release 1.0 by unit and cause: cells of the synthesized netlist, power of the sign-off
==========================================================================================

Release 1.0 has 65,661 synthesized cells and 20 macros, and its sign-off gives 138.2 mW (run r09, commit
``830f029``). This record splits both: the cells by unit and by the reason that each is there, and the power by
group. Nothing was synthesized, placed or signed off for it.

Cells
-----

The netlist read is the synthesized netlist of r09, kept as ``build/synth/release_1_0.v``. Its SHA-256
(``dd39db26...``) is the one that the sign-off report of r09 lists for ``build/synth/pungwe_seq.v``, so it is the
netlist of commit ``830f029``. The table was made with::

   make cell-attribution ATTRIBUTION_NETLIST=build/synth/release_1_0.v

which runs ``scripts/cell_attribution.py`` on the SS Liberty files of the flow (LVT, SLVT and the SRAM) in about 10
seconds and writes ``build/reports/cell_attribution.txt`` and ``.csv``. The rule is printed in the report's header
and by ``--help``. A flop, clock gate or macro belongs to the first component of its instance name. A combinational
cell is followed forward to the flop, clock-gate and macro input pins and output ports that it reaches, and takes
the unit that receives the most of them. Each cell then gets the first cause that applies, in the order of the
columns below. ``make cell-attribution-selftest`` checks the answer on ``tests/cases/attribution_small.v`` and
requires a failure on a copy with an unknown cell, a copy cut off inside an instance and an empty file.

=========== ====== ===== ========= ========= ========= ====== ====== ======== ========= =========
unit        flop   clock inverter  hold      read      buffer tie    other    cells     area
                   gate  at flop   multi-    multi-                  logic              (um2)
                         output    plexer    plexer
=========== ====== ===== ========= ========= ========= ====== ====== ======== ========= =========
completion  510    5     191       0         3,025     2      0      316      4,049     641.0
egress      2,176  3     370       1,447     720       31     0      411      5,158     1,004.0
issue       5,495  5     4,280     3,636     592       65     0      4,772    18,845    2,818.4
pungwe_seq  2      0     0         0         0         0      0      0        2         0.6
report      246    2     491       244       0         2      0      4        989       123.4
scoreboard  1,745  5     1,033     910       386       10     2      7,739    11,830    1,505.6
u_cracker   1,557  19    274       14        937       10     0      1,023    3,834     713.9
u_ingress   259    1     0         0         0         0      0      60       320       82.5
u_iq        795    2     80        664       279       1      0      1,321    3,142     486.6
u_order     1,252  12    1,275     860       0         12     0      13,698   17,109    1,984.1
ports       0      0     362       0         0         16     0      5        383       17.4
total       14,037 54    8,356     7,775     5,939     149    2      29,349   65,661    9,377.5
share       21.4%  0.1%  12.7%     11.8%     9.0%      0.2%   0.0%   44.7%    100%
=========== ====== ===== ========= ========= ========= ====== ====== ======== ========= =========

The 20 macros are counted apart: 16 in the scoreboard and 4 in the queue, 4,586.5 um2 by their Liberty area. The two
``pungwe_seq`` flops are the reset pipeline, which the top module holds itself.

The five largest entries are the ordering unit's other logic (13,698 cells), the scoreboard's other logic (7,739),
the issue unit's flops (5,495), its other logic (4,772) and its inverters at flop outputs (4,280). With
``ORDER_DEPTH`` at 8, the ordering unit spends its cells on the compares of the granules and tags of every entry and
on the dependency state (``u_order.entry_depend``), not on storage. Most hold multiplexers are in the in-flight
table of the issue unit (3,636), whose 64 entries share the clock gate ``issue.entry_gate``, so each entry keeps its
value through a multiplexer while another is written. The egress unit (1,447), the scoreboard (910), the ordering
unit (860) and the queue (664) follow. Every flop of the kit has an inverted output only, so an inverter follows
nearly every flop that logic reads.

Power
-----

The power figures are those of r09's whole sign-off of the release 1.0 layout (commit ``830f029``), at the typical
corner with the sign-off's workload, read from its ``report.json`` and its per-instance file ``power/instances.tsv``.
Macro power rests on the SRAM's typical-only model, so every macro figure is an estimate. The Liberty of
``fakeregfile_64x64`` gives each of its two clock pins 1.345 pJ for each edge, so a macro draws 5.38 pJ in a
1.176 ns cycle, or 4.575 mW. The limits add 1.2 mW for each macro, which stands in the report's total and macro
figures but in no instance of the per-instance file.

============================================== ========= ===============================================
group                                          mW (r09)  read from
============================================== ========= ===============================================
macros, Liberty clock pins (20 x 4.575)        91.50     macro Liberty and the 1.176 ns period
macros, rest of the Liberty                    2.65      instances: leakage 2.58, internal power of the
                                                         other pins 0.04, switching 0.03
macros, added by the limits (20 x 1.2)         24.00     limits
macros                                         118.15    report: ``macro_power_mw``
clock tree                                     5.36      report: ``clock_power_mw``; instances: clock
                                                         buffers 5.23, clock gates 0.13
registers (14,037 scan flops)                  9.84      report: ``sequential_power_mw``
logic                                          4.80      report: ``combinational_power_mw``
total                                          138.15    report: ``power_mw``
============================================== ========= ===============================================

Logic is every other cell of the final layout, with the repair and hold buffers and the ties.

Of the total, 104.08 mW is internal power, 7.38 mW switching and 2.69 mW leakage, and the limits' 24.00 mW is
none of the three. The leakage is 2.58 mW in the macros, 0.04 mW in the registers and 0.07 mW in the rest.

The registers' power by unit is summed over the flops of each unit in the per-instance file:

=========== ====== ========= ==================
unit        flops  mW (r09)  uW per flop
=========== ====== ========= ==================
issue       5,495  5.844     1.06
egress      2,176  0.955     0.44
completion  510    0.835     1.64
scoreboard  1,745  0.761     0.44
u_cracker   1,557  0.689     0.44
report      246    0.350     1.42
u_iq        795    0.193     0.24
u_ingress   259    0.121     0.47
u_order     1,252  0.091     0.07
pungwe_seq  2      0.002     1.07
total       14,037 9.841
=========== ====== ========= ==================

The issue unit's flops take 59% of the register power. Most of them are in the in-flight table, whose one clock
gate opens whenever any entry is written, so the clock pins of all 64 entries toggle with each write.

Limits of the rule
------------------

The rule places logic by the registers that it feeds, so it cannot tell apart:

- logic that one unit reads out of another's registers, which stands in the reading unit. The read multiplexers of
  the in-flight table (3,025) stand in ``completion``, and the inverters at the completion's report station outputs
  in ``report``, which therefore has 491 such inverters for 246 flops.
- the inverters behind the east and west output registers, which reach output ports only, so 362 of them stand in
  ``ports`` and not in ``egress`` or ``report``.
- logic shared by several units, which goes whole to the unit with the most endpoints (ties to the first name).
- read multiplexers beyond two levels of logic from the flops: 155 cells of other logic are fed by two or more read
  multiplexers and are likely deeper levels of the same trees. A table of one bit per entry (``issue.entry_valid``)
  has no bit index, so its reads are other logic. Logic that compares two entries of one table would count as a
  read multiplexer.
- the enable logic shared by many hold multiplexers, which is other logic.

Not covered: the table is of the synthesized netlist, before the scan swap, the clock tree and the repair and hold
buffers of the layout (75,671 cells in r09's final layout), and its area is the Liberty area (9,377.5 um2 against
11,425 um2 of the final layout). The macros' Liberty area (229.3 um2 each) is smaller than their LEF outline
(234.1 um2). The netlist of the current commit, whose SRAM wrapper gates each port's clock with its enable, was not
synthesized or read.
