r34: the metal-only ECO stage on release 1.5's layout
=====================================================

Release 1.5 is a new layout, so the metal-only ECO stage of release 1.3 (runs/r25-eco-trial.rst) was run again on it
with a change that keeps the function, as r25 did on release 1.3's layout. The trial is not released.

The change
----------

``make eco-pick`` (scripts/eco_spare_paths.tcl) on r33's final layout chose four live gates, one in each quarter of
the core, within 12 um of a spare group, with at least 50 ps of setup at SS and 20 ps of hold at FF, each to be taken
over by the spare of its function in the nearest group. The change file is eco/trial15/changes.txt and the spares in
use are listed in eco/trial15/spares_used.txt:

=================== ======================= ================== ===========
gate                function                spare              distance
=================== ======================= ================== ===========
``_057414_``        INVx1, x 55.5 um        ``spare_g11_inv0`` 0.19 um
``rebuffer6312``    BUFx2, x 100.3 um       ``spare_g20_buf0`` 0.75 um
``_076035_``        NOR2x1, x 166.4 um      ``spare_g37_nor2`` 1.95 um
``_064496_``        NAND2x1, x 256.5 um     ``spare_g59_nand2`` 0.76 um
=================== ======================= ================== ===========

``make eco-layout ECO_BASE=build/flow ECO_CHANGES=eco/trial15/changes.txt ECO_OUT=build/eco15`` applied it: 14 nets
routed again, 332.3 um of wire added and 332.4 um removed on M2 to M7, layers touched M1 (via enclosures) to M7, the
wiring of the other 63,403 nets unchanged, no changed clock or bus net; 11 s to route and 44 s with the DEF, GDS and
netlist.

Slack through each changed gate (``make eco-slack``), SS setup and FF hold in ``func``:

===================== ================ ================
gate, then spare      before (ps)      after (ps)
===================== ================ ================
inverter              +263.0, +89.5    +257.1, +91.3
buffer                +250.1, +77.0    +246.8, +80.0
NOR2                  +407.1, +102.9   +405.0, +107.7
NAND2                 +137.6, +54.4    +128.7, +57.2
===================== ================ ================

The shift mode reads the same hold and 9 ns more setup.

Sign-off
--------

``make eco-signoff ECO_BASE=build/flow ECO_OUT=build/eco15`` ran the whole sign-off on the changed layout with
signoff/pungwe_seq_eco.toml, whose frozen check holds the base's base layers, placement, pins, pin order and outline
against r33's final DEF: ``SIGNOFF PASS pungwe_seq: 30 passed`` (not applicable: antenna, rebuilt, levels, faults).

* frozen: 5 of 5; cells added, removed, resized and moved 0; nets rerouted 14.
* equiv and rtl proved the changed netlist against the synthesized netlist and the RTL; gatesim 24 of 24.
* slack: setup +51.6 ps at SS, hold +15.5, +8.5 and +3.6 ps at SS, TT and FF, as r33; clock skew 30.4 ps.
* drc 3 of 3, lvs 7 of 7, routing 6 of 6; power 53.67 mW, drop 8.43 mV; record 21 of 21 against r33's rows.

The own checks that apply to a metal-only change (``make eco-checks ECO_OUT=build/eco15
SPARES_USED=eco/trial15/spares_used.txt``), with the four spares counted as design cells: spare check, scan shift
16 of 16 chains, clock report 10 of 10, scan-enable report 7 of 7, floorplan check 9 of 9, gate enables, SLVT share
and bus plan 19 of 19, every one passed.
