r40 and r41: release 1.6 from a clean checkout
==============================================

Release 1.6 is commit ``87a4388``. It was cloned into a fresh folder beside the shared folder, with an empty build
folder, and built and signed off there with the committed files and the installed tools alone.

r40: both layouts
-----------------

``make final layout-picture handoff`` (6.5 minutes, synthesis included) and then ``make final layout-picture handoff
LAYOUT=compact`` (4.5 minutes, from release 1.5's synthesized netlist) rebuilt both layouts and their hand-off views.
The final DEFs are those of r33 and r38 byte for byte:

============ ======================== ================
layout       final DEF                sha256
============ ======================== ================
release 1.5  build/flow/final.def     ``354f8eb2``, r33's
compact      build/compact/flow/...   ``b7295442``, r38's
============ ======================== ================

``make signoff`` then signed off both layouts, one after the other, each into its own folder with its own
configuration and record rows, and ran each layout's own checks (86 minutes in all):

============================== ================================================== ==================================
layout                         sign-off                                           own checks
============================== ================================================== ==================================
release 1.5                    ``SIGNOFF PASS pungwe_seq: 30 passed``, record     every one passed, test top 25 of
(signoff/pungwe_seq.toml)      21 of 21 against r33's rows                        25 pins of each net
compact                        ``SIGNOFF PASS pungwe_seq_compact: 30 passed``,    every one passed, test top 21 of
(pungwe_seq_compact.toml)      record 21 of 21 against r38's rows                 21 pins of each net
============================== ================================================== ==================================

Release 1.5's sign-off ran after the compact layout's ECO trial (r39), and its record check passed against r33's
rows, which neither the trial nor r38 changed (DR-27).

On the same checkout, ``make cross-layout`` and ``make cross-layout LAYOUT=compact`` ran each outline-bound check of
one layout against the other's outline, placement or power table, and each failed, as it must: the floorplan check
(``FAIL outline``), the strap check (16 straps differ), the hand-off outline check (size and every moved pin), the
spare check (every spare moved) and the drop at the bound (an instance without power). ``make ir-bound`` on release
1.5's layout read 11.14 mV (``VDD``) and 10.80 mV (``VSS``) at 217.6 mA, 8.70 mA a strap, within its 15.0 and
15.4 mV.

r41: the compact layout with ``--release``
------------------------------------------

``signoff run signoff/pungwe_seq_compact.toml --release`` on the same checkout, into an output folder of its own
(build/compact/signoff/release): ``SIGNOFF PASS pungwe_seq_compact: 30 passed``, release true, nothing open or not
run (39 minutes). Setup +43.8 ps, hold +5.3 ps, record 21 of 21 against r38's rows, goals 8 of 8 with
``die_area_um2`` 25,399.7.

``.ci/run`` passed 12 of 12 in another fresh clone of ``87a4388`` with an empty home folder.

Not run on this checkout: the ECO trial (r39 ran on the same layout, r38's DEF), the stress runs (r33 and r38), and a
rebuild of releases 1.0 to 1.5 from their own commits.
