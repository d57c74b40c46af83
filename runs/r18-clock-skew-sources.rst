r18 where the clock skew of release 1.1 comes from
===================================================

This run measures the tree of release 1.1 (commit ``2b8853a``, layout of r15, which r16 rebuilt to the same DEF,
sha256 ``e97cf328``) and changes nothing. ``make clock-spread`` (scripts/clock_gate_spread.tcl) times the final
database at SS with extracted wires, and the clock-tree database ``4_1_cts`` with the placement estimate that the
tree builder works from, both on 8 threads. For every clock gate, and for the registers on the ungated tree, it
gives the number of clock pins behind it, the bounding box of their cells and their earliest and latest arrival.
The full table of the 321 branches of the final layout is runs/r18-clock-branches.csv, written by that command
(SRAM clock pins included, each behind its port's gate). For the latest sinks it follows the path from ``clk``
stage by stage.

Over all 14,057 clock pins the final layout spreads from 237.2 to 284.0 ps (46.8 ps), and over the registers alone
the clock check gives 44.8 ps. The tree builder's estimate of the same tree spreads from 243.1 to 269.5 ps (26.4 ps).
The earliest registers are small groups: the completion-queue entries 10 and 11 (16 registers each, from 237.2 ps)
and the report station. The latest are the sequence-tag registers of in-flight entry 45, at 284.0 ps.

Branches
--------

The 20 branches of widest spread and the 20 latest, with the tree builder's latest arrival of each for comparison
(ps, SS):

============================================ ===== ============== ============= ======== ====== ====== ====================
gate                                         sinks sinks x (um)   sinks y (um)  earliest latest spread latest, tree builder
============================================ ===== ============== ============= ======== ====== ====== ====================
``egress.buffer_entry[1].entry_gate``        361   122.6 to 263.0 29.8 to 108.4 243.3    268.9  25.6   264.6
``u_cracker.lane0_gate``                     210   73.6 to 227.8  33.1 to 75.5  251.9    276.3  24.4   265.0
``egress.buffer_entry[2].entry_gate``        361   122.0 to 263.1 29.3 to 108.4 242.8    266.4  23.7   267.0
``issue.entry[55].write_gate``               63    120.4 to 254.2 13.4 to 56.8  252.0    275.7  23.6   265.6
``issue.entry[56].write_gate``               63    120.9 to 253.6 12.6 to 56.0  255.6    279.0  23.4   267.8
``issue.entry[20].write_gate``               63    94.9 to 240.5  6.3 to 53.0   240.1    263.4  23.3   254.7
``issue.entry[45].write_gate``               63    118.0 to 257.0 23.6 to 58.2  261.6    284.0  22.4   267.2
``issue.stage_gate``                         173   83.3 to 229.0  54.1 to 78.7  256.2    278.2  22.1   265.1
``issue.entry[51].write_gate``               63    115.4 to 255.7 19.0 to 54.4  256.7    278.3  21.6   263.3
ungated (``clk``)                            201   3.1 to 259.9   6.9 to 93.3   248.8    269.4  20.6   269.5
``egress.buffer_entry[0].entry_gate``        361   124.7 to 260.2 30.4 to 108.1 242.0    261.9  19.9   257.4
``scoreboard.forward_stage[1].forward_gate`` 288   83.8 to 197.7  5.8 to 87.6   249.7    269.6  19.9   265.5
``issue.entry[7].write_gate``                63    85.0 to 236.9  4.2 to 50.9   252.9    272.3  19.4   268.4
``issue.entry[50].write_gate``               63    116.8 to 255.8 16.6 to 57.4  258.6    278.0  19.4   264.9
``issue.entry[52].write_gate``               63    115.4 to 256.5 17.1 to 54.7  256.0    274.9  18.9   263.5
``issue.skid_gate``                          383   78.8 to 259.7  33.3 to 77.6  248.7    267.5  18.9   266.0
``issue.entry[19].write_gate``               63    94.5 to 240.3  8.5 to 52.0   250.6    268.9  18.3   265.8
``egress.buffer_entry[3].entry_gate``        361   123.1 to 263.3 29.6 to 108.1 243.7    262.1  18.3   257.7
``issue.entry[48].write_gate``               63    116.8 to 255.0 22.0 to 57.6  260.1    278.4  18.3   266.5
``issue.entry[6].write_gate``                63    83.9 to 236.8  3.9 to 50.6   254.1    272.0  17.9   269.4
============================================ ===== ============== ============= ======== ====== ====== ====================

============================== ===== ============== ============ ======== ====== ====== ====================
gate                           sinks sinks x (um)   sinks y (um) earliest latest spread latest, tree builder
============================== ===== ============== ============ ======== ====== ====== ====================
``issue.entry[45].write_gate`` 63    118.0 to 257.0 23.6 to 58.2 261.6    284.0  22.4   267.2
``issue.entry[39].write_gate`` 63    129.1 to 257.1 30.6 to 55.8 265.7    279.0  13.4   267.7
``issue.entry[56].write_gate`` 63    120.9 to 253.6 12.6 to 56.0 255.6    279.0  23.4   267.8
``issue.entry[48].write_gate`` 63    116.8 to 255.0 22.0 to 57.6 260.1    278.4  18.3   266.5
``issue.entry[51].write_gate`` 63    115.4 to 255.7 19.0 to 54.4 256.7    278.3  21.6   263.3
``issue.stage_gate``           173   83.3 to 229.0  54.1 to 78.7 256.2    278.2  22.1   265.1
``issue.entry[50].write_gate`` 63    116.8 to 255.8 16.6 to 57.4 258.6    278.0  19.4   264.9
``u_cracker.lane1_gate``       173   78.9 to 258.1  53.3 to 76.5 263.0    277.9  14.9   267.4
``issue.entry[47].write_gate`` 63    118.7 to 256.7 22.8 to 58.2 260.5    277.8  17.4   264.3
``issue.entry[57].write_gate`` 63    111.4 to 238.9 13.4 to 53.6 261.1    277.1  16.1   263.4
``u_cracker.lane0_gate``       210   73.6 to 227.8  33.1 to 75.5 251.9    276.3  24.4   265.0
``issue.entry[62].write_gate`` 63    108.8 to 238.7 21.5 to 53.3 258.4    275.9  17.6   264.7
``issue.entry[55].write_gate`` 63    120.4 to 254.2 13.4 to 56.8 252.0    275.7  23.6   265.6
``issue.entry[60].write_gate`` 63    107.5 to 239.6 21.2 to 52.5 257.4    275.2  17.8   264.0
``issue.entry[61].write_gate`` 63    107.3 to 238.8 20.4 to 53.0 260.1    275.0  14.9   263.7
``issue.entry[46].write_gate`` 63    118.9 to 256.4 24.4 to 57.9 263.0    275.0  12.0   265.2
``issue.entry[52].write_gate`` 63    115.4 to 256.5 17.1 to 54.7 256.0    274.9  18.9   263.5
``issue.entry[53].write_gate`` 63    115.5 to 256.0 23.6 to 55.2 258.3    274.8  16.5   265.3
``issue.entry[43].write_gate`` 63    131.2 to 257.4 15.3 to 56.8 259.9    274.5  14.6   265.1
``issue.entry[33].write_gate`` 63    132.7 to 257.7 23.1 to 56.6 259.4    273.7  14.3   262.8
============================== ===== ============== ============ ======== ====== ====== ====================

Every one of the 20 latest is an in-flight entry, a cracker lane or the issue stage. The 64 in-flight entries have
63 registers each, and their gates stand between x 152.7 and 204.6 um, beside the entry's write enable, while the
registers spread over 107 to 153 um in x (133 um on average). The sequence and order fields are read by the report
station and the completion logic towards the west, the rest by the issue multiplexers in the east zone, and the
placer puts each field beside its readers.

Routed against estimated
------------------------

Grouped by the width of their registers (x and y spread added), the branches moved as follows from the tree
builder's estimate to the routed and extracted layout:

================= ======== ========= ================ ============== ======================
register spread   branches registers earliest, change latest, change latest, range of change
================= ======== ========= ================ ============== ======================
under 30 um       194      1,669     −8.0             −7.9           −13.3 to −1.2
30 to 60 um       15       1,192     −6.0             −5.3           −8.5 to +3.6
60 to 100 um      21       2,071     −0.1             +0.7           −8.4 to +5.5
100 um and more   91       9,125     +0.7             +4.0           −8.8 to +16.7
================= ======== ========= ================ ============== ======================

The change of the latest arrival follows the branch's width (correlation 0.79 over the 321 branches). Small
branches come up to 13 ps early, since their short leaf wires on M2 and M3 carry less than the M5 wire that the
estimate assumes, and wide branches up to 17 ps late. The skew therefore opens at both ends.

The latest sink, ``issue.entry[45].held_sequence[16]`` at (152.8, 52.5) um, stage by stage. Each row is a driver,
its cell delay, the wire delay to the next cell on the way and the slew there, each as estimated and as routed, and
the half perimeter of the net's pins with its routed wire by layer:

====================================== =============== =============== ===================== ======== ==========================
driver (cell)                          cell delay (ps) wire delay (ps) slew at the load (ps) net      routed wire by layer (um)
====================================== =============== =============== ===================== ======== ==========================
``clk`` port at (135.1, 0.0)                           23.4 / 20.5     48.4 / 44.9                    M7 52.9, M6 12.0
``clkbuf_0_clk`` (BUFx12f)             40.9 / 38.9     11.5 / 12.3     69.8 / 68.9           180.8 um M6 156.6, M7 19.3, M5 12.5
``clkbuf_2_4__f_clk`` (BUFx12f)        34.7 / 34.8     3.9 / 3.7       28.1 / 28.2           48.8 um  M6 16.0, M7 19.1, M5 15.2
``clkbuf_leaf_13_clk`` (BUFx12f)       33.9 / 33.3     2.9 / 4.6       38.2 / 39.6           15.8 um  M4 12.2, M3 11.9
``issue.entry[45].write_gate`` (ICGx2) 26.3 / 26.6     0.4 / 0.3       19.9 / 19.9           1.2 um   M3 0.7, M2 0.5
``clkbuf_0__014762_`` (BUFx12f)        29.1 / 31.9     7.9 / 17.4      40.4 / 67.3           134.6 um M6 81.4, M4 29.6, M7 28.5
``clkbuf_leaf_0__014762_`` (BUFx8)     46.9 / 53.7     5.2 / 6.0       42.6 / 47.7           49.5 um  M6 26.0, M4 17.2, M5 11.1
====================================== =============== =============== ===================== ======== ==========================

This sink comes 16.8 ps later than estimated. Below the gate it gains 19.9 ps, and above it it loses 3.1. The trunk of the branch,
a single net of 134.6 um from a BUFx12f beside the gate to leaf buffers 65 um away, takes 9.5 ps more wire delay
than estimated, and its slew of 67.3 ps in place of 40.4 makes the leaf buffer 6.8 ps slower. Its wire is only 8%
longer than the half perimeter, so the cause is not a detour. The tree builder gives a spacing rule
(``CTS_NDR_0``, twice the spacing) to the upper levels of each tree it builds: 50 of the 1,313 clock nets, among
them ``clk``, ``clknet_0_clk`` and the nets straight behind a few gates. The 354 nets that drive only clock buffers
and gates without the rule include every trunk below a gate, such as ``clknet_0__014762_``, and these route at
normal spacing beside signal wires, with the coupling that the estimate does not see. ``clknet_0_clk``, 180.8 um
long and spaced, came within 0.8 ps of its estimate. The traces of entries 39 and 56 give the same picture: trunks of
107.7 and 135.4 um below the gate, 6.7 and 6.7 ps more wire delay than estimated, and slews of 65.5 and 65.6 ps at
the leaf buffers.

Findings
--------

1. The latest sinks are behind gates whose registers spread over more than 100 um, with one gate and a long trunk
   for all of them. The trunk is where routing adds delay (the in-flight entries, the egress buffer entries, the
   cracker lanes, the issue stage).
2. The trunks below gates carry no spacing rule, unlike the upper levels of the tree, and they came out up to
   9.5 ps slower in wire and up to 27 ps slower in slew than estimated.
3. Small branches come up to 13 ps early against the same estimate, which widens the skew from the other side.

What each finding led to is in runs/r19-release-1-2-trials.rst.
