Design review record
====================

The plan was reviewed before design work began, and each fault shown with a failing case was fixed in the plan.
A second reading of the plan later found four more cases, which are listed after the first round. Revision 2 (the
completion report to the cluster) was reviewed after RTL freeze, and its specification was then read against concrete
cases before its RTL was written. Release 1.1, which changes the clocking and the scan chains but not the function,
was reviewed once its first layout was signed off, and release 1.2, which changes the clock tree and hold repair,
once its final layout was built. The single-issue setting of release 1.4 was reviewed as a plan (DR-15 to DR-19)
before its patch and change file were written, and its ECO once its layout was signed off. The last column
names the testbench run (``+test=...`` of ``design.json``) or flow run that covers each case. The runs are described in
doc/verification.rst.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - a core check presented just after reset is dropped by the port register and never answered; a barrier opened then is lost
     - ``ord_ready`` output, low while the internal reset is asserted; requests and barrier events count only while it is high
     - ``reset``: requests and barrier events in every cycle around reset
   * - DR-2
     - serious
     - a configuration packet applied at ingress changes up to 126 older queued instructions
     - packets pass through the queue and are applied at decode
     - ``config``: packet in slot 1 behind slot 0, and behind a full queue
   * - DR-3
     - serious
     - a synchronous reset does not reach registers behind closed clock gates, so stale valid bits and counts stay
     - reset is ORed into the enable inside ``seq_clock_gate``
     - ``make xcheck`` (four-state, from all unknown); sign-off gatesim runs every test from all ones and random starts on both netlists
   * - DR-4
     - serious
     - completions of micro-ops issued before a reset release entries of new micro-ops with the same tag
     - replaced by the drain rule of the second round (case 2): ``rst_n`` stays low until the array has completed or discarded every earlier micro-op
     - ``reset``: ``rst_n`` held low while the array returns completions 5 to 60 cycles late
   * - DR-5
     - serious
     - a fixed two-entry egress skid overflows with one more station or a registered ``uop_ready``
     - credit-based issue into an egress buffer sized to the round trip
     - ``backpressure``: ``uop_ready`` dropped for 1 to 200 cycles
   * - DR-6
     - serious
     - a slice op that waits writes its increment from a stale read, so a row stays busy for ever
     - a waiting op repeats its lookup, and its increment comes from the lookup of the cycle in which it issues
     - ``hazards``: two loads to one row with the first completion held 40 cycles, then a store to the row
   * - DR-7
     - serious
     - slot 1 of a transfer reaches the east port at edge 8, and at 11 with the stations the plan allowed
     - the bypass takes both slots; the worst uncontended latency is 8, and one more station at most is allowed
     - ``latency``: every pair of classes into an idle block
   * - DR-8
     - minor
     - a barrier opened after a younger op was checked does not hold it
     - interface rule: a barrier opens no later than the cycle in which the first younger streaming instruction is accepted
     - ``ordering``: barrier opened in the cycle that accepts a younger store
   * - DR-9
     - minor
     - the throughput figure reads 499 at full rate
     - count outer-product micro-ops in the window and divide by four
     - ``workload``: windows from an even and an odd cycle
   * - DR-10
     - minor
     - the queue word has no room for the ordering-entry index
     - a 128 x 5 flop side array beside the queue
     - ``ordering``: out-of-order memory completions and reuse of a middle entry

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 2-1
     - serious
     - a slice store reads a row and a younger load writes it; the words held only pending writes, so the load issued at once and the store could read the load's data
     - each scoreboard word also holds a pending-read count and a read-element mask, and slice writes check them
     - ``hazards``: store then load to one slice with the store's completion held long
   * - 2-2
     - serious
     - micro-ops still in the array after a reset are untracked; a second reset made their tags valid again, and the epoch flop had no defined power-up value
     - the interface requires ``rst_n`` to stay low until the array has drained; the epoch bit is dropped, and tags restart at 0 after reset
     - ``reset``: the bench asserts the drain rule; two resets in a row
   * - 2-3
     - serious
     - nothing ordered two streaming memory micro-ops on one address, so a load could overtake an older store in the array
     - an ordering entry records the older overlapping entries (at least one a store) at allocation, and the micro-op waits until they are freed
     - ``ordering``: store then load of one address into another tile, with the array serving memory out of order
   * - 2-4
     - serious
     - after a reset of the block alone, closing an old barrier released a newer one, and a request accepted just before reset got no reply
     - reset cancels every open barrier and unanswered request; the cluster opens again and presents again what it still needs, and never closes a cancelled barrier
     - ``reset``: cluster model left running through the reset

Budgets that were recomputed without a fault: area and outline, macro rows, pins per edge, port budgets, the ordering
compare and the predicate expansion. The port-register skew target of 30 ps has no margin against the kit's limit. The
static IR drop was not judged in the review, because the plan gave no strap pitch or width. It is derived in
doc/plan.rst.

Revision 2
----------

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - serious
     - with tags 0 to 63 in flight and only tag 0 completed, an outer product issues its first micro-op alone; a ``last`` taken from the in-flight table alone is set when that micro-op completes, and again at the end, and a pair completing at one edge sets it twice or not at all
     - an outstanding count per instruction, 4 or 1, set before its first micro-op can complete and decremented by each accepted completion; ``last`` on the report that brings it to zero, on lane 1 when both lanes do so at one edge
     - ``tables``: the split outer product with older completions in between, and both lanes completing its last two micro-ops at one edge; every run checks one ``last`` per instruction after all its completions
   * - DR-12
     - minor
     - an instruction without a micro-op (configuration packet or unlisted class) has no completion that could carry its report
     - such instructions get no report, and the cluster expects none; every listed class has at least one micro-op
     - ``config``: packets and unlisted classes between outer products, reports checked against the model
   * - DR-13
     - minor
     - a completion presented one or two edges before reset frees its tag, but its report would reach the west port while the internal reset holds ``in_cpl_valid`` low, and the instruction never gets ``last``
     - no completion presented from edge *a* − 1 gives a report; reset cancels every report in the pipeline and every outstanding count, and the instructions concerned are cancelled
     - ``reset``: completions on both lanes in every cycle from *a* − 3 to *b*; the drain rule allows none of an earlier micro-op after *b*, and no later micro-op is in flight before *b* + 10
   * - DR-14
     - minor
     - the first estimate of the revision left out the east status registers, the tag in the decode and lookup registers, the hold multiplexers of the 2,048 table bits, the read multiplexers and the repeaters
     - the estimate is about 8,000 cells, and the planned size is corrected to what synthesis gives
     - synthesis and placement of the revision (runs/r08-revision-2.rst)

Reading of the revised specification
------------------------------------

The revised interface was read, without the RTL or the testbench, against concrete cases: a split outer product,
completions pairing on both lanes, configuration packets and unlisted classes, reset in mid-traffic with completions in
every cycle, tags that wrap, report latency, a short gap in ``rst_n``, and slot 1 behind a configuration packet. The
cases were settled by the text. These gaps were found and closed in doc/interface.rst before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - gap
     - change
     - section
   * - "presented at edge *c*" had no definition
     - an input is presented at edge *x* when it holds its value in the cycle before, which samples it
     - Clock and reset
   * - completions at edges *a* − 1 and *a* met the definition of an accepted completion and yet gave no report; "edge *a* − 1 or later" had no end
     - the report rule excludes the reset window, and the windows end at edge *b* + 1 (reports) and *b* + 2 (replies)
     - Clock and reset, Completion reports
   * - "in flight" was tied to allocation, which the ports do not show
     - a tag is in flight from the edge that takes its micro-op to the edge that presents its completion; the array never presents a tag that was not taken
     - Completions
   * - both lanes carrying one tag at one edge had no outcome
     - forbidden, and listed among the rules that the testbench asserts
     - Completions, Rules the cluster and the array keep
   * - an instruction partly reported before reset had no defined end
     - every instruction without its ``last`` report by the cycle after edge *a* is cancelled and gets no more reports
     - Clock and reset
   * - ``uop_valid`` falls at reset while ``uop_ready`` is low, against the hold rule
     - the hold rule excepts a reset, and the micro-op is withdrawn
     - Ports, Clock and reset
   * - the ready levels of the reset table contradicted a short gap between two low periods of ``rst_n``
     - one rule by the two edges before the cycle, which gives the table and the short gap
     - Clock and reset
   * - completion of tag *T* − 64 in the cycle that allocates *T* had no row
     - the report carries the sequence tag of *T* − 64's instruction
     - Where requests meet
   * - ``in_cpl_data`` before the first report, and the meaning of ``last`` against ``uop_data`` bit 38
     - unknown until the first report on its lane; the two bits are told apart
     - Completion reports
   * - sequence tags were not said to be distinct; the latency table lacked slot 1 behind an unlisted class; the order of two completions was free against the lane-1 rule
     - tags are distinct; the row is added; ``last`` goes to lane 1
     - Ingress link, Latency and throughput, Where requests meet

The reading also found that the plan of the first review names a tag epoch bit, which the second round (case 2-2)
had removed, so the Pungwe-SEQ plan already states the drain rule in its place.

Release 1.1
-----------

The plan as changed for release 1.1 (a clock gate for each register group written as a whole, gated SRAM port
clocks, report gates shut in reset, registers that hold a complement, scan chains reordered by clock arrival, and a
hold margin of its own for the scan hops) was read with the RTL and flow scripts against concrete cases: a reset in
mid-traffic, the first cycle after reset, scan shift with random enables, a read after a cycle in which the port's
clock was stopped, the timing of the new gate enables, the report words through reset, and the checks that pair
registers by name. None of these found a fault at the ports. Four faults were shown in the figures, scripts and
checks.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R11-1
     - medium
     - with the SRAM clocks gated, the workload's power (mostly outer products, which never read the scoreboard banks) no longer bounds the block: a stream of slice operations clocks eight banks in every cycle, 36.6 mW that the workload does not draw
     - the supply is judged against the bound with every macro port clocked, release 1.0's 138.2 mW and 2.36%, and the current handed to the top is given against it
     - doc/plan.rst (Power grid), doc/integration.rst
   * - R11-2
     - low
     - runs of a chain are joined by mean arrival, so a drifting run leaves hops into later flops (7 over 10 ps), and the chain-end guard moved the latest clocked flop to the end
     - the plan states the rule as it is; the guard moves the last flop that samples no port
     - runs/r12-release-1-1.rst (r13)
   * - R11-3
     - low
     - the clock-tree script claimed ICGx3 SRAM gates at their pins, but the tree builder resizes, moves and buffers below them
     - the script's comment says what the tree builder does; the SRAM clock pins still lie within 9.9 ps of the mean
     - ``make clock-report`` (r13)
   * - R11-4
     - low
     - the clock report collected the port-path clock gates with the port registers and skipped them without a line
     - it prints their latency range, notes that ``make gate-enables`` judges them, and stops on any other port register without an arrival
     - ``make clock-report`` (r13)

Release 1.2
-----------

The plan as changed for release 1.2 (copies of the wide clock gates, the spacing rule on long clock trunks, scan
chains ordered by clock-gate branch, hold margins by class of end) was read with the flow scripts and the layout of
r20 against concrete cases: a copy whose enable arrives late, a register group split between copies, a scan hop
between branches at FF, a hold end between flops repaired to 6 ps, the equivalence of the netlists with the copies,
and the supply with every macro port clocked. None of these found a fault at the ports. Four findings were shown in
the figures and checks.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R12-1
     - medium
     - with every macro port clocked in every cycle, the project's own estimate of the static drop is 3.75% on ``VDD`` and 4.67% on ``VSS``, over the 3% limit; the same estimate reads the workload's drops at the macros 1.65 and 1.98 times the sign-off's
     - none in this release: the sign-off does not measure the bound, and the share left for the top rests on release 1.0's sign-off at the bound; the estimate and its calibration stand in the integration notes
     - ``make ir-bound``, doc/integration.rst (Power)
   * - R12-2
     - low
     - the equivalence check of CI proves the placed netlist, which holds no gate copy, and the checker could not pair copies made in placement with the RTL's gates
     - the copies are made at the start of the clock-tree stage, and the sign-off's equivalence check, which proves clock gates as enables, compares the final netlist with them
     - sign-off ``equiv`` (r21), tools/README.rst
   * - R12-3
     - low
     - a path between flops repaired to 6 ps of hold in the flow can read less in the sign-off's own extraction
     - the ports, SRAM pins and chain heads keep 12 ps; the sign-off's worst hold between flops at FF is +5.7 ps, and every hold end is at or above zero at SS, TT and FF in both modes
     - sign-off ``slack`` (r20, r21)
   * - R12-4
     - low
     - a chain that takes its flops branch by branch crosses its strip once for each branch: 32 mm more wire, and global routing overflowed beside the M5 straps at the report station
     - less of M2 and M4 is held back in global routing; global routing ends with no overflow and detailed routing with no violations
     - runs/r19-release-1-2-trials.rst, r20

Release 1.3
-----------

The spare groups, the metal-only ECO stage and the drop at the supply bound were read with the flow scripts, the
layout of r23 and the trial of r25 against concrete cases: a spare flop on a clock net, a spare taken over whose tie
net then reaches a design pin, an ECO on a net that the tree builder or repair gave a rule, the incremental router
moving wires that no edit touched, and the supply with most macro ports clocked. Release 1.2's item R12-1 is settled:
the estimate of the drop now runs the analysis that the sign-off runs and reads the sign-off's figures within 2% at
every macro and cell, the sign-off measured a stress run at 2.2% to 2.3%, and the estimate at the bound is 2.27% and
2.32% (runs/r26-supply-bound.rst). Six findings stand.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R13-1
     - medium
     - the router's incremental detailed routing on a routed database moved the wires of 30 nets that no edit touched, 13 of them clock leaves, with no marker
     - the ECO stage holds every other routed net as fixed special wiring in a session of its own and splices the changed nets' wiring into the base DEF; its report compares every other net's wiring
     - runs/r25-eco-trial.rst, the report of ``make eco-layout``
   * - R13-2
     - medium
     - the ECO stage reads the DEF, which does not hold the per-net layer ranges that keep each bus to its layer pair, so a changed bus net would be routed on any signal layer
     - after release 1.3, the stage reads each net's layer range from the base's database and gives it to the changed nets again, and it stops on a changed clock or bus net that leaves its range or loses its spacing rule
     - ``make eco-range-selftest``, the range report of ``make eco-layout``
   * - R13-3
     - low
     - the drop at the macros depends on how a macro's current enters its supply pins: joined in one node (the sign-off's model) the bound reads 2.27% and 2.32%, with an even current on each supply stripe 3.75% and 4.67% (r20)
     - none; the sign-off's model is the one signed off, and the M5 strap over each macro, where the even model puts most of its drop, is named for a top that needs the margin
     - doc/integration.rst (Power)
   * - R13-4
     - low
     - the port budgets' reference register is chosen when the constraints are read, before any wire estimate, and fell 6.1 ps before the mean at FF in r20, which padded every input port
     - traced; choosing it on the wire estimate (r24) removed nothing on the release 1.3 layout, where the reference lies at the mean, and was not taken
     - ``make port-hold``, runs/r24-port-hold.rst
   * - R13-5
     - low
     - the 120 spare flops are in no scan chain, so no scan test reaches them, and their clock pins are tied off, so the sign-off's equivalence check does not compare them
     - none; a fix that uses a spare flop must be simulated with the changed netlist
     - ``make spare-check``, doc/integration.rst (Spare cells)
   * - R13-6
     - low
     - in the four-state simulator the RTL's assertions fail once at the first edge, in the locked testbench and the stress bench alike, because the internal reset that disables them is still unknown there, and the simulator then ends with a non-zero status although the bench passes
     - none in this release, whose RTL is that of release 1.2; the stress bench's self-test allows failures at that edge alone, and the sign-off's bench check passes both benches
     - ``make stress-bench-selftest``, doc/verification.rst (Stress bench)

Release 1.4: the single-issue setting
-------------------------------------

The plan of the setting and its metal-only change was read against concrete cases before the patch and the change
file were written: a latency run in single mode, a write next to older micro-ops, a reset after a write, the timing
of the paths that the change lengthens, and the own checks that leave spares out.

Of release 1.3's items, R13-2 is closed by the stage's layer ranges and rules, R13-6 is fixed in the patched RTL,
whose assertions are disabled while the internal reset is 1 or unknown (the frozen RTL keeps them as they were), and
R13-5 is settled for the flop in use, which is in scan chain 2 and compared by the equivalence checks; the 119 others
stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - DR-15
     - serious
     - with ``single`` = 1, an idle block and one transfer {FMOPA, MOVA.R}, the outer product takes four transfers at the east port, so slot 1's micro-op leaves after edge 10 and a latency run in single mode fails the 9-cycle bound
     - the specification's bounds are for ``single`` = 0; it states the single-mode latencies and rate (doc/interface.rst, Latency and throughput), which the bench measures under figures of their own
     - ``latency``: the release 1.3 figures with ``single`` = 0 (8, 2, 500) and ``single_ingress_latency_cycles`` (10) and ``single_outer_products_per_kcycle`` (250), goals of signoff/pungwe_seq_single.toml
   * - DR-16
     - serious
     - a transfer {FMOPA A, packet writing 1}: the packet writes the register while A's second pair waits in the lookup stage, which then splits where release 1.3 pairs it; a clear accepted but still queued leaves bound micro-ops that read 1 at issue
     - only micro-ops of instructions after a packet that writes 1, with no later clear accepted and no reset before they leave, are bound to leave alone; the others may go either way, and the block equals release 1.3 only while no packet writing 1 has been accepted since reset
     - every run but ``workload``: writes in both slots, in mid-traffic, next to a pair split for a busy tag (``tables``), around full queues (``config``, ``tables``), ordering stalls (``memory``) and in-flight limits (``tables``), checked against the rule on every micro-op taken
   * - DR-17
     - serious
     - the bench writes 1, resets in mid-traffic, then sends an outer product: the register is 0 after reset and the micro-ops pair, which the rule as first written forbade; a packet writing 1 that the reset discards gives the same
     - a reset sampled before the micro-op leaves unbinds it
     - ``reset`` and ``latency``: set, reset in mid-traffic, then slot 1 at 8 cycles again; ``make single-mutants``: the reset removed, and made to keep its value, each fail
   * - DR-18
     - serious
     - the setting enters the split decision, whose net reaches clock-gate enables, the stage multiplexers and tag allocation; an x1 spare up to 13.8 um away adds delay that nothing may be resized or buffered to recover, the new clock leaf is routed again whole, and FF hold sits at +5.8 ps
     - release 1.3's layout was timed at the candidate points before the change file was fixed: ``single`` enters the decision's gate at its early input group, not on its latest path, the register sits on the free-running clock with a D-side enable, three spare buffers repeat its output, and no hop needed a hold pad
     - ``make single-slack`` (every changed net, SS and FF, both modes, before and after), the sign-off's slack check; runs/r29-release-1-4.rst
   * - DR-19
     - serious
     - the used flop keeps its spare name, and the clock report, the scan-chain check and the scan-enable report skip every ``spare_*`` instance, so its clock pin is never in the 40 ps skew figure and its scan hops never in the scan checks
     - one list of the spares in use (eco/single/spares_used.txt), read by every check that leaves spares out
     - ``make single-checks``: the clock report with 14,038 register clock pins, the scan shift and floorplan check with 14,038 scan flops on chains, the scan-enable report with 14,637 pins

The change itself was read against its layout once it was signed off (r29). Four findings stand:

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R14-1
     - low
     - the sign-off's DRC deck runs on 68 of the die's 336 windows, which held 21% of the changed wire and 2 of the 15 spares in use; a rule that the router does not know, at a changed site outside the windows, would not be seen
     - none; the router's check covers every net and found nothing
     - ``make single-drc-windows``, runs/r29-release-1-4.rst
   * - R14-2
     - low
     - the ``rtl`` check counts the clocks and resets of 14,037 registers, as for release 1.3, and its report does not name the new register, while ``equiv`` counts 14,038
     - none; both pass, and ``make single-cones`` compares the register's next state with the patched netlist's by simulation
     - runs/r29-release-1-4.rst (Sign-off)
   * - R14-3
     - low
     - the register keeps its spare name, ``spare_g17_flop0``, in the layout, the netlists and the GDS, so a top that looks for ``u_cracker.issue_single`` by name finds nothing
     - the integration notes give the name (doc/integration.rst, Release 1.4 ECO)
     - doc/integration.rst
   * - R14-4
     - low
     - the patched bench requires pairs to form again after a reset, but not after a packet that writes 0, so a block that kept splitting until a reset would pass
     - none; the specification binds no micro-op to pair
     - doc/verification.rst (Single-issue setting)

Release 1.5: a 1.0 GHz grade
----------------------------

The plan of release 1.5 (architecture, Release 1.5: a 1.0 GHz grade) was read against release 1.4's layouts (r23 and
r29) before the trial, and five findings were made. Of release 1.4's items, R14-2 and R14-3 are closed, since
``u_cracker.issue_single`` is a design register under its RTL name in release 1.5, and R13-6 is fixed in the main
RTL. R14-1 belonged to the metal-only change of release 1.4 and does not apply to a new layout; R14-4 stands.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - DR-20
     - serious
     - at 1.000 ns the report stage from the east input registers to its station reads 103.0 - 176 = -73.0 ps and the completion stage -35.1 ps from r23's slack, with little of it in the wire; no station can be added, since the locked bench fails a report that is not exactly 2 edges after its completion
     - the fix by RTL was not needed: synthesis at 1.000 ns builds those cones for the period, and the stages meet it as they stand. The bus plan runs at 1.000 ns (the SDC's period); no repeater is placed by script, which stays open
     - r32: the report stage to its station +64.8 ps and the completion stage +94.9 ps in ``make bus-plan`` (19 of 19); the sign-off's slack check at 1.000 ns; runs/r32-trial-1ghz.rst
   * - DR-21
     - serious
     - the failing end of the +102.0 ps path is the enable of ``issue.stage_upper_gate``, a gate clocked about 140 ps before the registers behind it; a placed trial on an ideal clock credits those 140 ps and fails only after the tree is built
     - timing before the tree sets each gate's clock pin ahead of the edge by its lead, read from r23's routed tree (flow/gate_latency.tcl, flow/gate_leads.csv, ``make trial-timing``); the RTL fixes were not needed
     - r32: at placement with the leads 4 gate enables fail by up to 3.7 ps, against +31.3 ps on the ideal clock; after the tree and repair ``make gate-enables`` reads +97.8 ps at SS; runs/r32-trial-1ghz.rst
   * - DR-22
     - serious
     - at 1 GHz the bound draws about 224 mA per rail, so the same top grid drops 5.6 mV (VSS) and 6.0 mV (VDD) and the block's 19.0 and 18.6 mV leave 3.5% on VSS; the frozen check leaves supply pins out, so a moved M9 strap would pass
     - the east bank of each macro pair had lost its first M5 and M7 straps to the west bank's halo; one macro grid for each orientation gives both banks their straps (flow/pdn.tcl). The M9 straps keep release 1.4's places, held by ``make straps-check``
     - ``make ir-bound`` (and with ``MACRO_LIMIT_MW=1.41``), ``make stress-power``, ``make straps-check`` and its self-test; runs/r33-release-1-5.rst
   * - DR-23
     - minor
     - the locked bench falls back to 1.176 ns, so the power check would compare the workload's clock with the wrong period and the macros would toggle at 850 MHz
     - every bench run in design.json and the stress configuration has ``+period_ns=1.000``; make's own runs take the period from design.json
     - the sign-off's ``power`` check (the workload at the SDC's period, within 1%), ``make stress-power``
   * - DR-24
     - minor
     - a cut of die area and pins has no rows, so its core is read as the die and the ``outline`` item fails on a correct layout
     - outline/release_1_4.def, cut by scripts/outline_cut.py from release 1.4's final DEF, holds the die area, the rows, the 20 macros (the check reads the start as a netlist, which needs a cell) and every pin
     - the sign-off's ``frozen`` check (ports, pins, pin order, outline) against the cut, which also passed on release 1.4's own final DEF; ``make handoff-outline`` compares the LEF with the cut

Release 1.6: a compact derivative
---------------------------------

The plan of release 1.6 (architecture, Release 1.6: a compact derivative) was read against release 1.5 as built,
and five findings were made. The derivative is release 1.5's synthesized netlist in an outline 752 sites narrower at
the same height (229.446 x 110.700 um), built with ``make LAYOUT=compact`` into build/compact.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - DR-25
     - serious
     - the macros, halos, channels and margin keep their size, so the cut falls on the rows alone (15,862 um2 against 20,182 um2); with one site of padding the placer needs a density of about 0.69 against the 0.62 of flow/settings.tcl
     - the cut is budgeted on r33's cells by zone and split 304 sites west, 448 east; the compact layout places at 0.72 against a padded minimum of 0.687; a placement and global-route trial came before the full flow
     - r37 (runs/r37-compact-trial.rst): utilization by zone, placed timing with the gate leads (+27.7 ps, no failing end), overflow by layer and the global-route tries; ``make zone-utilization``
   * - DR-26
     - serious
     - the channels carry the escape of 416 macro pins each and the south pins, and a bank's halo takes its neighbour's first M5 strap below a 1.7 um gap, so closing the channels gains little
     - the pairs and channels stay as they are; the width comes from the end zones, and every row keeps at least 14 um
     - the floorplan check on the derivative (``row_length``: shortest row 36.288 um; ``macro_channels``), r37
   * - DR-27
     - serious
     - record rows are keyed by the configuration's name, so an ECO trial of the derivative through signoff/pungwe_seq_eco.toml would be judged against release 1.5's record, and ``--record`` would overwrite release 1.5's rows
     - the derivative has its own configurations (signoff/pungwe_seq_compact.toml, its common, stress and ECO files) under the name ``pungwe_seq_compact``, with the goals ``die_area_um2`` at most 25,400 and ``period_ns`` at most 1.000; release 1.5's configurations and rows are unchanged
     - the derivative's ECO trial through the whole sign-off (r39), and release 1.5's ``make signoff`` after it (r40)
   * - DR-28
     - serious
     - the configurations and own checks name release 1.5's outline and build folder, so on the derivative the floorplan, strap and hand-off outline checks fail, and a stress run meant for it judges release 1.5's layout
     - ``LAYOUT`` selects the outline, the build folder and the configuration in flow/settings.tcl and the Makefile, with release 1.5's values and command order unchanged (r33's DEF rebuilt byte for byte); outline/compact.def, written from release 1.5's cut by ``scripts/outline_cut.py narrow``, holds the derivative's intended pins and 21 straps of each net
     - the sign-off's ``frozen`` check (ports, pins, pin order, outline) against outline/compact.def; ``make cross-layout`` in each layout, where each outline-bound check fails on the other layout's outline
   * - DR-29
     - serious
     - with release 1.5's strap pitch the derivative keeps 21 M9 straps of each net, each carrying about 10.4 mA at the bound against 8.7 mA, and the block's own analysis cannot show it; a block at release 1.5's bar would total about 22.1 mV with the top
     - the block's drop at the bound must stay within 13.8 mV (``VDD``) and 14.3 mV (``VSS``); the integration notes give the strap count, the current per strap and per rail and the top's share, and that a top grid sized for release 1.5 needs about 19% more per strap
     - ``make ir-bound LAYOUT=compact`` (the bar in ``DROP_BAR_MV``) and with ``MACRO_LIMIT_MW=1.41``; doc/integration.rst, Compact layout

Release 1.7: the testbench, the macro current model and the README
------------------------------------------------------------------

Release 1.6 as built, with its run records and the weaknesses that doc/verification.rst listed, was read against the
specification and the plan (architecture, Release 1.7). Five items were found; release 1.7 takes all five up and
changes no layout and no RTL. R14-4 is R16-5 and is closed with it.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 20

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R16-1
     - minor
     - the README had grown to 420 lines (37 KB) with the history of every release, where the specification asks for a short hand-off page
     - a README of about 150 lines (what the block is, one picture, the targets against both layouts' figures with their runs, how to build, test and sign off, a line for each release, what is open); the history of releases 1.0 to 1.7 moves to doc/releases.rst
     - every figure that the README dropped was found in doc/releases.rst or the run record that it cites, by a figure-by-figure comparison of the two READMEs (not kept), which was seen to fail on a copy with one figure removed
   * - R16-2
     - serious
     - the sign-off's drop analysis ties a macro's supply pins in one node; the router's analysis, which feeds each M4 stripe an even share with no tie, read 26.26 and 32.68 mV at the bound on release 1.2's grid and had not been run on a later grid
     - the second model is run at the bound by ``make ir-stripes`` on both current grids, with the drop along each macro's own M5 strap; no layout change in this release. It reads 14.78 and 18.34 mV (release 1.5) and 14.81 and 18.26 mV (compact) at 1.2 mW a macro, within 3% for the block alone but over the block's bar on ``VSS`` in both layouts and on ``VDD`` in the compact layout; about half of it falls along the M5 strap north of a bank's last M6 strap. Open: a sixth M6 strap pair over each bank is the next release's grid change
     - ``make ir-stripes`` and ``make ir-stripes-selftest``; runs/r42-macro-current-model.rst; doc/integration.rst (Power, Open points)
   * - R16-3
     - serious
     - the memory run holds four loads' completions for ever, and the sections after its wrap cases gave sequence tags again on which those holds stood, so a correct block faster than the RTL (the stand-in's variant ``fast``) never went idle: ``block not idle after 2000 edges``
     - the sections after the wrap cases go on from the tag reached before them; a hold ends with its instruction's last micro-op; a new instruction on the tag of one still held fails the run
     - ``make bench-selftest``: the variant ``fast`` passes every run, and a copy of the bench with the fix taken out fails the memory run with ``fast``; the tag check failed once on a copy without the first two changes (doc/verification.rst, Held tags)
   * - R16-4
     - serious
     - the check that each single-mode section took a bound micro-op failed on the RTL at seed 48 (four-state) and seeds 6, 17, 35, 48 and 63 (two-state), because the random draw wrote 0, reset the block or held ``uop_ready`` low until every bound micro-op had lost its binding
     - from a section's start until its first bound micro-op is taken, and at most 400 edges after its first write of 1, the random stimulus writes only 1, makes no random reset and holds ``uop_ready`` low for at most 8 edges; the bar is unchanged
     - ``make bench-seeds``: the random run passes at seeds 1 to 64 in both builds; the stand-in's fault ``single`` still fails 11 of 12 runs (doc/verification.rst, Bound micro-op check, Seeds)
   * - R16-5
     - low
     - the specification let a block split every micro-op after a packet that writes 0 until a reset, even in an idle block, against the latency table for ``single`` = 0, and the bench checked pairs only after a reset (R14-4)
     - doc/interface.rst (Registers) states that micro-ops after a packet that writes 0 leave as after a reset; every single-mode section ends with a write of 0 and the pair probe, and the latency run measures the full rate behind a write of 0 in mid-traffic
     - the stand-in's fault ``clearsingle`` fails 10 of 12 runs in ``make bench-selftest`` (doc/verification.rst, Pairs after a write of 0)
