r39: the metal-only ECO stage on the compact layout
===================================================

The compact layout is a new layout, so the metal-only ECO stage (runs/r25-eco-trial.rst, r34 on release 1.5) was run
on it with a change that keeps the function, through the compact layout's own ECO configuration
(signoff/pungwe_seq_compact_eco.toml, name ``pungwe_seq_compact``), so that its record rows are r38's and not
release 1.5's (DR-27). The trial is not released.

The change
----------

``make eco-pick LAYOUT=compact`` (scripts/eco_spare_paths.tcl) on r38's final layout chose four live gates, one in
each quarter of the core, within 12 um of a spare group, with at least 50 ps of setup at SS and 20 ps of hold at FF.
The change file is eco/trial16/changes.txt and the spares in use are listed in eco/trial16/spares_used.txt:

==================== ========================== ==================== ===========
gate                 function                   spare                distance
==================== ========================== ==================== ===========
``_069065_``         INVx1, x 9.9 um            ``spare_g00_inv0``   0.19 um
``rebuffer5641``     BUFx2, x 84.5 um           ``spare_g21_buf0``   0.75 um
``_051336_``         NOR2x1, x 144.2 um         ``spare_g36_nor2``   1.26 um
``_057099_``         OAI21x1 (SLVT), x 199.7 um ``spare_g50_oai21``  0.46 um
==================== ========================== ==================== ===========

``make eco-layout LAYOUT=compact ECO_CHANGES=eco/trial16/changes.txt ECO_OUT=build/compact/eco16`` applied it: 15
nets routed again, 188.5 um of wire added and 180.4 um removed on M2 to M7 (133.9 um of it on M6, a bus net), the
wiring of the other 63,037 nets unchanged, the changed clock and bus nets (2 of 2) kept to their ranges and rules;
17 s to route and 62 s with the DEF, GDS and netlist.

Slack through each changed gate (``make eco-slack LAYOUT=compact``), SS setup and FF hold in ``func``:

===================== ================ ================
gate, then spare      before (ps)      after (ps)
===================== ================ ================
inverter              +575.3, +92.0    +577.1, +90.2
buffer                +646.3, +71.6    +635.5, +76.1
NOR2                  +126.9, +138.3   +109.1, +143.4
OAI21                 +80.4, +107.2    +69.5, +110.4
===================== ================ ================

The shift mode reads the same hold and 9 ns more setup. The OAI21 loses 10.9 ps, as the spare is LVT where the gate
was SLVT.

Sign-off
--------

``make eco-signoff LAYOUT=compact ECO_OUT=build/compact/eco16``: ``SIGNOFF PASS pungwe_seq_compact: 30 passed``
(not applicable: antenna, rebuilt, levels, faults).

=============== ===============================================================================================
check           result
=============== ===============================================================================================
frozen          5 of 5 against r38's final DEF: base layers, placement, pins, pin order and outline; 0 cells
                added, removed, resized or moved, 15 nets rerouted
record          21 of 21 against r38's rows: setup +43.8 ps, hold +5.3 ps, power 52.55 mW, wire 651.5 mm
slack           36 of 36: setup +43.8 ps at SS, hold +20.1, +11.7 and +5.3 ps at SS, TT and FF
equiv, rtl      pass
ir              9.09 mV (``VDD``), 9.33 mV (``VSS``)
=============== ===============================================================================================

``make eco-checks LAYOUT=compact ECO_OUT=build/compact/eco16 SPARES_USED=eco/trial16/spares_used.txt`` passed every
own check of a metal-only change: spares (4 in use, 56 groups untouched), scan shift (16 of 16), clock report
(register skew 29.9, 21.4 and 18.4 ps), ``scan_en`` tree (7 of 7), floorplan (10 of 10), gate enables, SLVT share
(1.7%) and the bus plan (19 of 19).

Release 1.5's ``make signoff`` ran after this trial from a clean checkout (r40, runs/r40-release-1-6-clean.rst), and
its record check passed against r33's rows, which the trial left unchanged.
