r16 and r17 release 1.1: make signoff and the release run from a clean checkout
================================================================================

Both runs used a fresh clone of commit ``2b8853a`` beside the project folder, with an empty build folder and 8
threads.

r16: make signoff
-----------------

``make signoff`` rebuilt everything from synthesis: the layout, the GDS, the layout picture and the hand-off views,
then ran the whole sign-off and the project's own checks, in 20 minutes. The final DEF has the SHA-256 of r15's
(``e97cf328...``), so the flow repeated the layout of r15 exactly, and every figure of the record check lay within
its bound::

   PASS  slack        36 of 36 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  drc          3 of 3 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 892 s
           note: survivor 93 (control): rtl/seq_scoreboard.sv:660: scoreboard.look_wants[0] stuck at 1 in
           'queue_select[o] || look_wants[o]', in the logic of scoreboard.orientation[0].segment[0].bank.read_enable
   PASS  clocks       10 of 10 items passed, 992 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed but one: floorplan (9 passed, 49.8% after scan insertion), scan shift (16 chains of 877 or
878 flops), four-state reset, clock gate enables (+153.1 ps of setup at SS and +38.0 ps of hold at FF), SLVT share
(1,179 of 60,081 cells, 2.0%), bus plan (19 passed, worst stage +133.6 ps), scan enable (7 passed) and the hand-off
check (4 passed). The clock check failed on one of its ten items, so ``make signoff`` ended with an error::

   register skew, all sinks                           44.8       40.0  FAIL
   SRAM clock pins, largest gap to the mean           14.6       30.0  pass
   port registers, largest gap to the mean            19.6       30.0  pass
   9 passed, 1 failed

The miss stands in ``signoff/pending`` with its cause, which runs/r12-release-1-1.rst gives (r15).

==================================== ============================================
figure                               r16
==================================== ============================================
setup at SS                          +75.5 ps
hold at SS, TT and FF                +8.9, +10.1, +3.0 ps (both modes)
power                                48.4 mW, of which the macros 34.2 mW
static IR drop                       0.97% (6.8 mV)
synthesized cells                    49,183
cell area, final                     10,061 um2
wire length                          673.2 mm
die area                             29,895.0 um2, the goal's bound
mutants                              30 of 30 over all modules, 19 of 20 in control logic
coverage                             100% of lines and branches
testbench                            ingress 8 cycles, ordering reply 2, report 2, 500 outer products per
                                     1,000 cycles
==================================== ============================================

CI's command, ``.ci/run``, passed on commit ``eaa01a9`` in a fresh clone with an empty ``HOME``: 11 passed,
the equivalence of the placed netlist with the RTL among them.

r17: release run
----------------

``signoff run signoff/pungwe_seq.toml --release`` on the same checkout and build, into its own output folder, in 15
minutes. The one row of ``signoff/pending`` has a key of the project's own, not of a sign-off check, so the release
bars apply in full::

   PASS  equiv        6 of 6 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  ir           2 of 2 items passed, 881 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pungwe_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``. The project's own clock check is not part of the sign-off and stays open, as
above.

.. image:: r15-layout.png
   :alt: final layout of r16, the same as r15

The final layout of r16 is that of r15, whose picture this is.
