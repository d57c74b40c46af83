r19 trials of release 1.2: the clock tree at its cause, scan order and hold margins
=====================================================================================

These runs judged the fixes to the findings of r18 (runs/r18-clock-skew-sources.rst) on release 1.1's synthesized
netlist (49,183 cells, unchanged), each through the whole flow on 8 threads with the global route's overflow let
through, so that every trial reached a routed layout. They ran on branches that did not land, and the trial that
passed every target, L, became commits ``787511e``, ``e6cbdfa`` and ``6df588e`` (r20). Skew is the register skew of
``make clock-report`` on the final layout, hold buffers are those after repair by ``make hold-buffers``, overflow is
the number of gcells in the global router's congestion report, and setup is the flow's worst slack at SS on the
final layout.

===== ============================================================= ====== ==================== ============ ======== ==========
trial change from the trial before (base: release 1.1)              copies skew SS, TT, FF (ps) hold buffers overflow setup (ps)
===== ============================================================= ====== ==================== ============ ======== ==========
A     spacing rule on all 354 clock nets that drive only the tree   0      38.9, 34.0, 33.0     3,686        19       +66.5
B     base with gate copies in detailed placement, 50 um squares    187    38.3, 24.4, 20.5     3,122        1        +87.4
C     B with the spacing rule on trunks of 40 um or more (122 nets) 187    31.7, 21.2, 19.6     3,122        6        n/a
D     B with the rule on trunks of 60 um or more                    187    29.4, 25.5, 25.4     3,122        2        +76.3
E     B with the scan chains ordered by branch                      187    37.0, 25.0, 22.6     2,374        1        +56.7
F     D and E together                                              187    34.6, 22.8, 22.3     2,374        4        +61.7
G     F with 10% of M4 held back in place of 15%                    187    30.8, 22.5, 20.7     2,374        0        +58.2
H     G with the copies made at the start of the clock-tree stage   187    33.0, 24.2, 20.7     2,369        2        +46.7
I     H with 15% of M2 held back in place of 20%                    187    33.6, 23.2, 19.3     2,369        1        +46.2
J     I with 40 um squares                                          259    31.5, 20.5, 20.5     2,644        0        +56.4
K     J with hold margins by class (12, 6 and 4 ps)                 259    31.4, 22.7, 22.2     2,475        1        +56.9
L     K with 5% of M4 held back in place of 10%                     259    31.8, 20.6, 19.5     2,475        0        +57.9
===== ============================================================= ====== ==================== ============ ======== ==========

The trials show where each finding of r18 is answered, and what each fix costs.

1. Wide branches behind one gate (finding 1). Copying a gate for each square of its registers (B) took the
   latest sinks from 284.0 to 268.6 ps and the skew at TT and FF from 37.5 and 33.9 ps to 24.4 and 20.5 ps. The
   106 gates whose registers spread over more than 50 um got 187 copies: one or two for each in-flight entry, four
   for each egress buffer entry and two or three for the cracker lanes and the issue stages.
   At SS the skew stayed at 38.3 ps, with the ungated registers (201 flops over the whole band, 29.7 ps among
   themselves) and a scoreboard read stage, 96 um wide but with only 16 registers, at the late end.
2. Trunks without the spacing rule (finding 2). The rule on every clock net that drives only the tree (A) cut the
   skew to 38.9 ps at SS but overflowed global routing in 19 gcells. On the trunks of 60 um and more alone, 10 to 26
   nets once the gates are copied, it cost little room (D: 29.4 ps at SS).
3. Small branches early (finding 3). No fix was tried for it. The copies make more branches small: the earliest
   registers of L sit behind the smallest copies (8 or 9 registers of an in-flight entry), 10 to 11 ps earlier than
   the tree builder's estimate, while the latest, branches of 20 to 30 registers, come 1.5 to 4 ps earlier than
   estimated (``make clock-spread`` on r20's final and clock-tree databases).

The trial that copied the gates in detailed placement could not be proved in CI: the equivalence check of the
placed netlist ended with no answer after its full budget of 1,200 s, with every copy left without a partner
(tools/README.rst). The copies are therefore made at the start of the clock-tree stage (H), after the netlist that
CI proves. The sign-off's own equivalence check, which proves clock gates as enables, compares the final netlist
with them.

Three other candidates were judged without a run. Holding each in-flight entry together in the east zone, where
the plan puts the table, would take the sequence and order fields, 37 of the 63 registers of an entry, away from the
report station and the completion logic that read them, and lengthen the report bus's first stage, the stage with
the least slack of the buses. Routing the clock nets before the signal nets has no setting in the router. The long
leaf wire of r18 (a leaf buffer 65 um from its driver) is shorter once the gates are copied. In L the widest gated
branches are the scoreboard's two read stages, 16 registers over 96 um, which a 40 um square splits into groups
under the 8 registers that a copy needs, and the cracker's lane 0, 97 registers over 73 um.

The hold buffers fell for three reasons. The scan chains, ordered by branch (E), change branch 1,316 times in place
of 2,190 (1,392 in place of 2,297 in L, with its smaller squares), and the scan hops took 283 buffers in place of
1,021. The copies and the lower skew took the functional paths from 964 to 462 and 449 buffers (B, E). Hold margins
by class of end (K) took another 186 off the functional paths: ports, macro pins and the first flop of each chain
keep 12 ps, paths between flops and into gate enables get 6 ps, and the scan hops 4 ps. The wire of E is 32 mm longer than that of B (717 mm against 685 mm),
since a chain crosses its strip once for each branch.

Global routing overflowed by one or two gcells in most trials, each an edge one track over the adjusted capacity
with free tracks left, always beside a pair of M5 straps in the middle of the band at the report station (x 153 to
170 um), where the copies' trunks cross it. Three attempts at the station itself made it worse: a station block
that takes no other cells in global placement (5 gcells), a wider block (6 and 28 gcells) and more of M2 held back
over it (19). Less held back on M2 and M4 (G, I, L) cleared it, and the detailed router finished with no violations
in every trial.

Not run: the trials did not run the sign-off, the scan shift simulation or the bus plan. Trial L was rebuilt from
the landed commits as r20, which did.
