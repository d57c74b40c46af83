Runs
====

Each row is one run of the flow at the commit named in its record. Slack is at the SS corner with 5% OCV and the
specification's uncertainty. Before the clock tree the clock is ideal, so hold is shown only for information.
Area is standard-cell area after scan insertion, without macros.

=== ========================== ============== ========== ======== ========== ======== === =============
run record                     stage reached  WNS (ps)   TNS (ps) hold (ps)  overflow DRC area (um2)
=== ========================== ============== ========== ======== ========== ======== === =============
r01 `r01-trial-synthesis`_     synthesis      −38 (est.) −282     n/a        n/a      n/a 7,319
r02 `r02-placement`_           detailed place +7.4       0        −7.6       n/a      n/a 8,475
r03 `r03-route`_               final layout   +60.7      0        +4.3 (FF)  0        n/a 9,251
r04 `r04-signoff-1`_           whole sign-off +86.8      0        −1.9 (FF)  0        187 9,263
r05 `r05-signoff-2`_           whole sign-off +63.1      0        +7.8 (FF)  0        0   9,184
r06 `r06-signoff-3`_           SIGNOFF PASS   +63.1      0        +7.8 (FF)  0        0   9,184
r07 `r07-scan-hold`_           final layout   +53.2      0        +10.1 (FF) 0        n/a 8,896
r08 `r08-revision-2`_          whole sign-off +86.6      0        +8.7 (FF)  0        0   11,425
r09 `r09-release`_             SIGNOFF PASS   +86.6      0        +8.7 (FF)  0        0   11,425
r10 `r09-release`_             release, PASS  +86.6      0        +8.7 (FF)  0        0   11,425
r11 `r11-attribution`_         r09 netlist    n/a        n/a      n/a        n/a      n/a 9,377 (synth)
r12 `r12-release-1-1`_         SIGNOFF PASS   +69.7      0        +4.2 (FF)  0        0   10,046
r13 `r12-release-1-1`_         layout checks  +42.9      0        +3.4 (FF)  0        n/a 10,031
r14 `r12-release-1-1`_         SIGNOFF PASS   +42.9      0        +3.4 (FF)  0        0   10,031
r15 `r12-release-1-1`_         layout checks  +75.5      0        +3.0 (FF)  0        n/a 10,061
r16 `r16-release-1-1`_         SIGNOFF PASS   +75.5      0        +3.0 (FF)  0        0   10,061
r17 `r16-release-1-1`_         release        +75.5      0        +3.0 (FF)  0        0   10,061
r18 `r18-clock-skew-sources`_  r15 clock tree n/a        n/a      n/a        n/a      n/a n/a
r19 `r19-release-1-2-trials`_  12 trials      +46 to +87 0        n/a        0 to 19  n/a n/a
r20 `r20-release-1-2`_         layout checks  +67.0      0        +4.8 (FF)  0        n/a 10,187
r21 `r20-release-1-2`_         SIGNOFF PASS   +67.0      0        +4.8 (FF)  0        0   10,187
r22 `r20-release-1-2`_         release        +67.0       0        +4.8 (FF)  0        0   10,187
r23 `r23-release-1-3`_         SIGNOFF PASS   +68.9      0        +5.8 (FF)  0        0   10,290
r24 `r24-port-hold`_           trial, slack   +36.6      0        +5.7 (FF)  0        0   10,290
r25 `r25-eco-trial`_           ECO, PASS      +68.9      0        +5.8 (FF)  0        0   10,290
r26 `r26-supply-bound`_        stress, drop   n/a        n/a      n/a        n/a      n/a n/a
r27 `r23-release-1-3`_         SIGNOFF PASS   +68.9      0        +5.8 (FF)  0        0   10,290
r28 `r23-release-1-3`_         release        +68.9      0        +5.8 (FF)  0        0   10,290
r29 `r29-release-1-4`_         ECO, PASS      +68.9      0        +5.8 (FF)  0        0   10,290
r30 `r29-release-1-4`_         SIGNOFF PASS   +68.9      0        +5.8 (FF)  0        0   10,290
r31 `r29-release-1-4`_         release        +68.9      0        +5.8 (FF)  0        0   10,290
r32 `r32-trial-1ghz`_          sign-off, 29   +54.3      0        +3.3 (FF)  0        0   10,301
r33 `r33-release-1-5`_         SIGNOFF PASS   +51.6      0        +3.6 (FF)  0        0   10,300
r34 `r34-eco-trial-1-5`_       ECO, PASS      +51.6      0        +3.6 (FF)  0        0   10,300
r35 `r33-release-1-5`_         SIGNOFF PASS   +51.6      0        +3.6 (FF)  0        0   10,300
r36 `r33-release-1-5`_         release        +51.6      0        +3.6 (FF)  0        0   10,300
r37 `r37-compact-trial`_       global route   +27.7 pl.  0        n/a        0        n/a 9,606 (placed)
r38 `r38-release-1-6`_         SIGNOFF PASS   +43.8      0        +5.3 (FF)  0        0   10,199
r39 `r39-eco-trial-1-6`_       ECO, PASS      +43.8      0        +5.3 (FF)  0        0   10,199
r40 `r40-release-1-6-clean`_   SIGNOFF PASS   +51.6      0        +3.6 (FF)  0        0   10,300
r40 `r40-release-1-6-clean`_   SIGNOFF PASS   +43.8      0        +5.3 (FF)  0        0   10,199
r41 `r40-release-1-6-clean`_   release        +43.8      0        +5.3 (FF)  0        0   10,199
r42 `r42-macro-current-model`_ drop, 2 models n/a        n/a      n/a        n/a      n/a n/a
r43 `r43-release-1-7`_         SIGNOFF PASS   +51.6      0        +3.6 (FF)  0        0   10,300
r43 `r43-release-1-7`_         SIGNOFF PASS   +43.8      0        +5.3 (FF)  0        0   10,199
r44 `r43-release-1-7`_         release        +51.6      0        +3.6 (FF)  0        0   10,300
r45 `r45-release-1-8`_         SIGNOFF PASS   +56.0      0        +4.0 (FF)  0        0   10,322
r46 `r45-release-1-8`_         SIGNOFF PASS   +35.4      0        +3.5 (FF)  0        0   10,256
r47 `r45-release-1-8`_         release        +56.0      0        +4.0 (FF)  0        0   10,322
r48 `r45-release-1-8`_         SIGNOFF PASS   +56.0      0        +4.0 (FF)  0        0   10,322
r48 `r45-release-1-8`_         SIGNOFF PASS   +35.4      0        +3.5 (FF)  0        0   10,256
=== ========================== ============== ========== ======== ========== ======== === =============

.. _r01-trial-synthesis: r01-trial-synthesis.rst
.. _r02-placement: r02-placement.rst
.. _r03-route: r03-route.rst
.. _r04-signoff-1: r04-signoff-1.rst
.. _r05-signoff-2: r05-signoff-2.rst
.. _r06-signoff-3: r06-signoff-3.rst
.. _r07-scan-hold: r07-scan-hold.rst
.. _r08-revision-2: r08-revision-2.rst
.. _r09-release: r09-release.rst
.. _r11-attribution: r11-attribution.rst
.. _r12-release-1-1: r12-release-1-1.rst
.. _r16-release-1-1: r16-release-1-1.rst
.. _r18-clock-skew-sources: r18-clock-skew-sources.rst
.. _r19-release-1-2-trials: r19-release-1-2-trials.rst
.. _r20-release-1-2: r20-release-1-2.rst
.. _r23-release-1-3: r23-release-1-3.rst
.. _r24-port-hold: r24-port-hold.rst
.. _r25-eco-trial: r25-eco-trial.rst
.. _r26-supply-bound: r26-supply-bound.rst
.. _r29-release-1-4: r29-release-1-4.rst
.. _r32-trial-1ghz: r32-trial-1ghz.rst
.. _r33-release-1-5: r33-release-1-5.rst
.. _r34-eco-trial-1-5: r34-eco-trial-1-5.rst
.. _r37-compact-trial: r37-compact-trial.rst
.. _r38-release-1-6: r38-release-1-6.rst
.. _r39-eco-trial-1-6: r39-eco-trial-1-6.rst
.. _r40-release-1-6-clean: r40-release-1-6-clean.rst
.. _r42-macro-current-model: r42-macro-current-model.rst
.. _r43-release-1-7: r43-release-1-7.rst
.. _r45-release-1-8: r45-release-1-8.rst
