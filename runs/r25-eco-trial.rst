r25: trial of the metal-only ECO stage
======================================

The trial ran the metal-only ECO stage once on a scratch copy of the release 1.3 layout (r23, final DEF sha256
``4b2317f8``) with an edit that keeps the function: four live gates on paths with slack, in four parts of the block,
each taken over by the spare of its function in the nearest group. The trial is not released.

The stage
---------

``make eco-metal ECO_BASE=FOLDER ECO_CHANGES=FILE ECO_OUT=FOLDER`` runs three steps:

=============== ==========================================================================================
target          what it does
=============== ==========================================================================================
``eco-layout``  flow/eco_metal.tcl reads the base DEF, applies the edits, destroys the wires of the changed
                nets, holds every other routed net as fixed special wiring and routes the changed nets alone
                on M2 to M7 with the flow's settings; scripts/eco_splice.py puts their wiring into a copy
                of the base DEF; the GDS, database and netlist are written from it; the report gives the
                nets routed again, wire and vias by layer, the layers touched, whether every other net's
                wiring is unchanged, and the run time
``eco-check``   scripts/eco_base_check.py: the base layers of both GDS files by XOR, and every instance's
                cell, place and orientation in both DEF files
``eco-signoff`` the whole sign-off on the changed layout with signoff/pungwe_seq_eco.toml, which adds the
                sign-off's own frozen check (the same cells in the same places and the same base layers)
                against the base DEF
=============== ==========================================================================================

A change file holds one edit on each line: ``net NET`` creates a net, ``join INSTANCE PIN NET`` moves a pin onto a
net, and ``leave INSTANCE PIN`` takes a pin off its net (tests/eco/example.txt). The stage reads every line before
the first edit and stops on a line it cannot read, a name that matches nothing, a supply net or pin, an empty file or
a pin already on no net. It stops too if the router leaves a marker, if the instance count changes, or if a net of
the base has pins and no wire. The stage adds, removes, moves, resizes and turns no instance, fillers and taps
included.

The base layers are those below the first via: well, P_SUB, fin, Active, Nselect, Pselect, SDT, LVT, SLVT, SRAMVT,
Gate, Dummy, GCut, LIG, LISD, V0 and M1, read by name from the kit's layer map at run time. M1 is among them
because the flow routes signals from M2 up (flow/settings.tcl). The router's V1 vias put small M1 enclosures on the
cells' pins, which in this trial fell inside the pins, so the XOR of M1 was empty. ``make eco-check-selftest`` shows
the check failing on a DEF with one cell resized (``hold11495`` from BUFx2 to BUFx3), on a GDS with one gate shape of
a NOR2x1 moved by 18 nm, and on a GDS that is not there, and passing the base against itself.

The router moves wires of nets that no edit touches when it routes incrementally on a routed database. A control run
of the same edits on the provisional spare layout without holding reported no markers, while 30 other nets came out
different, 13 of them clock leaf nets. With the other nets held as special wiring, none changed.

The edit
--------

``make eco-pick`` extracted the base and timed it at SS and FF in ``func`` mode. It took as candidates the gates of
a spare's function, no stronger than that spare, within 12 um of their nearest group, whose output drives a loaded
net and whose paths keep at least 50 ps of setup at SS and 20 ps of hold at FF (9,866 gates). It split the core into
four parts from west to east and took in each the candidate nearest its spare, each of a function not taken before.
Each spare joins the gate's input nets, the gate's output leaves its net and the spare's output joins it.

=================== ============= ================ ====================== ========== ==================
gate                cell          place (um)       spare                  distance   nets joined
=================== ============= ================ ====================== ========== ==================
``rebuffer1015``    INVx1         11.4, 34.0       ``spare_g01_inv0``     0.19 um    ``_015448_``,
                                                                                     ``net1015``
``rebuffer5922``    BUFx2         124.7, 34.0      ``spare_g26_buf0``     2.07 um    ``net3866``,
                                                                                     ``net5922``
``_053242_``        NOR2x1        168.2, 35.6      ``spare_g36_nor2``     0.81 um    ``_018159_``,
                                                                                     ``_018162_``,
                                                                                     ``_018270_``
``_062971_``        NAND2x1       256.3, 98.6      ``spare_g59_nand2``    0.60 um    ``_028073_``,
                                                                                     ``_028075_``,
                                                                                     ``_028076_``
=================== ============= ================ ====================== ========== ==================

Results
-------

The stage routed 14 nets again, the 10 design nets of the table and the tie nets ``spare_g01_lo``, ``spare_g26_lo``,
``spare_g36_hi`` and ``spare_g59_hi``, with 62,648 nets (1,608,570 shapes) held. The router left no marker, and the
other 63,231 nets kept their wiring exactly.

=========== ============ ============ ========== ===========
layer       removed (um) added (um)   cut        vias removed, added
=========== ============ ============ ========== ===========
M2          25.317       33.687       V1         102, 102
M3          22.833       25.770       V2         96, 111
M4          23.616       16.092       V3         16, 20
M5          1.008        1.056        V4         4, 2
total       72.774       76.605
=========== ============ ============ ========== ===========

The layers touched are M1 (V1 enclosures only), V1, M2, V2, M3, V3, M4, V4 and M5. The stage took 8 s to route and
30 s with the DEF, GDS and netlist, and the base-layer check 106 s: all 14 base layers that hold shapes gave an empty
XOR, and all 411,258 instances were the same. Layer 235/0 of the GDS is not in the kit's layer map and was not
compared, nor were texts.

Slack through each changed output, worst path, extracted by the router (``make eco-slack``), in ps:

====================================== ============ ============ ========== ==========
gate, then spare                       setup SS     setup SS     hold FF    hold FF
                                       before       after        before     after
====================================== ============ ============ ========== ==========
``rebuffer1015``, ``spare_g01_inv0``   267.4        270.6        45.1       43.3
``rebuffer5922``, ``spare_g26_buf0``   182.3        179.0        167.2      168.7
``_053242_``, ``spare_g36_nor2``       331.0        315.5        102.1      105.1
``_062971_``, ``spare_g59_nand2``      142.5        132.3        54.7       57.4
====================================== ============ ============ ========== ==========

In ``shift`` mode hold through the same pins is the same, and setup at SS is about 9 ns on every path.

Sign-off
--------

``make eco-signoff ECO_BASE=<copy> ECO_OUT=<trial>`` ran the whole sign-off on the changed layout, with the
synthesized netlist of the release, in 20 min 54 s on 8 threads::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed, 809 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pungwe_seq: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change of the base layers, the placement, the pins or the outline (cells added, removed,
resized and moved 0, nets routed again 14). The changed netlist was proved equal to the synthesized netlist and to
the RTL (614 outputs, the next states of 14,077 registers), routing found no violation, short or open among 63,245
signal nets, and DRC no violation. Every slack, the power (49.67 mW) and the drop (1.06%) are those of r23 to within
0.01 ps and 0.01 mW: setup +68.9 ps at SS and hold +5.8 ps at FF in both modes.

Not run or open
---------------

* The DRC deck samples the die (68 of its 336 windows), and whether its windows held the four ECO sites was not
  checked. The routing check judges every net against the technology LEF's rules.
* The per-net layer ranges that hold each bus to its layer pair live in the router's database, not in the DEF that the
  stage reads, so a changed bus net would be routed on any signal layer. None of the trial's nets was checked against
  the bus lists.
* ``make eco-metal`` was run as its three targets one after another with the same variables.
