Bus plan
========

Four buses cross Pungwe-SEQ between its units. The egress bus carries two micro-ops per cycle from the issue register
to the ``uop_`` pins on the east edge. The completion and report bus enters at the ``cpl_`` pins on the east edge and
splits at the east input registers: the tags go to the in-flight table, the scoreboard queue and the release register,
and the status bits, with the sequence tag read from the in-flight table, go to the ``in_cpl_`` pins on the west edge.
The release path takes freed ordering entries from the release register to the ordering unit at the west edge, and
the ``dec_`` bundle takes the cracker's micro-ops into the skid and lookup stages of the issue unit. Every stage is a
single cycle at 850 MHz (1,176 ps), from a register or port to a register or port.

Layout figures come from run r23 (runs/r23-release-1-3.rst), the final layout of release 1.3, made at commit ``193626c``
(final DEF sha256 ``4b2317f8``). Release 1.3 keeps the RTL, the netlist, the stations and every bus setting of release
1.2 (r20) and release 1.1 (r15). It adds 60 groups of spare cells in the detailed placement stage and holds the 76 clock
nets under the tree builder's spacing rule to M4 to M7 in global routing. Both act after the stations are placed, so the
stations stand where they stood in r15 and r20, while the detailed placement, the clock tree, the repair buffers, the
routes and every timed figure below differ from r20's. Release 1.2 (commits ``787511e``, ``e6cbdfa`` and ``6df588e``)
copied clock gates beside their register groups at the start of the clock-tree stage, ordered the scan chains by
clock-gate branch, repaired hold to a margin by class of end and held back less of M2 and M4 in global routing, all
after the stations are placed. Release 1.1 added a station row that places the west report output registers beside their
pins, and stood the report station at 0.4 of its way from the ``cpl_`` pins to the ``in_cpl_`` pins instead of at the
midpoint. Testbench figures come from the bench check of the whole sign-off of r23 on the RTL of ``62f07bf``, which r15,
r20 and r23 build, and they equal those of the whole sign-off of r12 (commit ``1dbdc96``). The testbench is that of
release 1.0.

Buses
-----

================ ========================================== =======================================================
bus              width                                      stages
================ ========================================== =======================================================
egress           360 data bits and 2 valid bits (362)       issue register, station, output register, ``uop_``
                                                            pins, with the four-entry egress buffer beside the
                                                            output register and a credit return to issue
completion       192 data bits and 2 valid bits at the      ``cpl_`` pins, east input registers, then the tag
                 ``cpl_`` pins. The tag branch carries 16   branch (in-flight check, completion station,
                 bits (2 valid bits and two 7-bit tags),    scoreboard queue and release register) and the report
                 and 58 after the in-flight read            branch
report           2 x 122 data bits and 2 valid bits at the  east input registers (2 x 89 status bits, tags),
                 ``in_cpl_`` pins (246)                     in-flight read, report station, west output
                                                            registers, ``in_cpl_`` pins
release          12 (2 valid bits and two 5-bit ordering    release register at mid-length, ordering unit
                 indices)
``dec_``         353 (two micro-ops of 173 bits without the cracker output register, skid register, lookup
                 sequence tag, 2 valid bits and the 5-bit   stage register and scoreboard address
                 ordering index)
================ ========================================== =======================================================

``make bus-plan`` lists the tag branch as ``completion`` and the status branch as ``report``, so the ``cpl_`` pin stage
appears twice, once for the 16 tag and valid bits and once for the 178 status bits.

Layer pairs
-----------

Signals route on M2 to M7. M2, M4 and M6 run east to west, and each is paired with the vertical layer above it. A bus
takes the pair that has tracks for it at the narrowest cut it crosses and the least wire delay over its stages.

The narrowest cut is a north-south line through the macro rows (x from 60 to 184 um), where the band between the
rows is 50.3 um tall and the rows take 56 um. The macros block M1 to M4, so M2/M3 and M4/M5 cross only in the band,
while M6/M7 also passes over the macros between the straps. The straps take 3.6% of the M6 tracks in the band and
14.2% over the macros (5.4 um pitch), and the M2 rails take one track in seven. M4 carries no straps.

========= ========== ========== ================= ============== =========== ===========
pair      run pitch  tracks     usable per um     tracks across  r (ohm/um)  c (fF/um)
          (um)       per um     (band / macros)   the cut        run layer   run layer
========= ========== ========== ================= ============== =========== ===========
M2/M3     0.039      25.6       21.9 / 0          1,103          46.2        0.185
M4/M5     0.048      20.8       20.8 / 0          1,048          20.3        0.189
M6/M7     0.064      15.6       15.1 / 13.4       1,508          11.9        0.176
========= ========== ========== ================= ============== =========== ===========

The resistance and capacitance are those of the platform's layer settings. M2 also carries the cells' pins and most
local routes, so it is not counted on for a bus.

Up to 620 bus bits cross one cut. The report bus (246) and the release path (12) cross every cut, and the egress bus
(362) every cut east of the issue register. The long bits of the ``dec_`` bundle (about 100 of 353 run over 20 um)
lie between the cracker and the issue unit. On M6/M7 the 620 bits take 41% of the 1,508 tracks. Confined to the band
they would take 82% of its 758 M6 tracks, and on M4/M5 62% of 996 tracks (the band's 1,048 less the 5% that global
routing holds back on M4 in r20 and r23, against 15% in r15). In the global route of r23, with the buses on M6/M7, M4 is
35.7% used and M6 32.7% (35.6% and 32.6% in r20, 37.4% and 31.8% in r15).

The wire delay of a stage is taken as 0.38 rcL² + 0.69 rL C\ :sub:`L`, with a tenth of the length on the vertical
layer and a 1 fF load. The driver's share, 0.69 R\ :sub:`d` cL, differs between the pairs only by their capacitance
and is left out. The last two columns are the router's own choice on r06, before the buses were held to a pair, from
the layer mix of its long stages, and the flow's estimate.

========== ====== ====== ====== =================== ==============
length     M2/M3  M4/M5  M6/M7  router's own mix    flow estimate
(um)       (ps)   (ps)   (ps)   on r06 (ps)         (ps)
========== ====== ====== ====== =================== ==============
60         13.1   6.0    3.3    5.7 to 8.8          9.0
120        48.7   22.4   12.3   21.2 to 32.8        33.3
240        187.2  86.3   47.2   81.6 to 125.9       127.9
========== ====== ====== ====== =================== ==============

Left to itself, the router put the long stages of r06 on a mix of 19.8 to 30.8 ohm/um. M6/M7 roughly halves the wire
delay of a stage against that mix, and over 240 um, the length of the release path without its station register, it
saves 34 to 79 ps. Every bus therefore takes M6/M7. The ``dec_`` bundle was first held to M4/M5, where its wires are
short enough (22 ps at 120 um), but global routing then overflowed on M4, and it did not with the bundle on M6/M7.

Global routing holds each bus to M6/M7 with a per-net layer range, set in ``tools/bus_routing.tcl`` for the nets that
``flow/groute.tcl`` picks from the table ``bus_layers`` in ``flow/settings.tcl``: the output nets of each bus's stage
registers, and the nets that they reach through up to three cells of logic before the next registers, where those span
20 um or more. Shorter nets stay free, since two layers up costs them more in vias than it saves. Nets behind buffers
that later repairs add take the range over, and ways into pins may leave the pair. In r23 the range holds 1,017 nets
of the egress bus, 89 of the completion station, 12 of the release path, 778 of the report bus and 64 of the ``dec_``
bundle (log of the global route), against 1,056, 89, 12, 776 and 66 in r20 and 1,074, 96, 13, 817 and 58 in r15. The
``cpl_`` port nets and the tag input registers are not held. Since release 1.3 the same range also holds the 76 clock
nets under the tree builder's spacing rule to M4 to M7, which leaves the table ``bus_layers`` as it was.

Stations
--------

A station block must let each of its bits enter and leave on a track of its own, so it is at least
2 x bits x 0.064 / 0.6 um tall on M6 with 60% of the tracks: 77 um for the egress station and 52 um for the report
station. The report station stands in the band between the macro rows, which is less tall, so it takes the band's
height and is made wider, and its bits reach it over the macros. The west report output registers form a block of the
same kind at the ``in_cpl_`` pins.

``flow/stations.tcl`` places the stations after the first global placement, from the table ``bus_stations`` in
``flow/settings.tcl``. Each row names the station registers, their sources and their sinks by patterns of the RTL
names, and a source or sink may be a group of ports. The script puts the station block on the line between the centres
of its sources and sinks, at the midpoint or at the share of the way that the table ``station_along`` gives, keeps the
placed order of its bits from south to north, legalises the block and marks it FIRM. An incremental global placement
then lets the other cells settle around it.

=========== ======================================= ================================ =================================
row         station registers                       sources                          sinks
=========== ======================================= ================================ =================================
egress      ``egress.station_uop0/1_n``, ``_valid`` issue register                   ``uop_`` pins
output      ``egress.output_uop0/1_n``, ``_valid``  egress station                   ``uop_`` pins
completion  ``completion.done_*``                   east input registers (tags)      scoreboard queue, release register
release     ``completion.release_*``                completion station               ordering unit
report      ``completion.report_station_*``         ``cpl_`` pins                    ``in_cpl_`` pins
west        ``report.report_data0/1_n``,            ``in_cpl_`` pins                 ``in_cpl_`` pins
            ``report.report_valid``
=========== ======================================= ================================ =================================

The east output registers are held between the egress station and their pins, because the placer otherwise spread them
along the band up to 160 um from the pins. The west report output registers are held at their pins in the same way. In
release 1.0 they stood up to 90 um from the pins, and their long nets to the west edge crossed the ingress region on M6,
where the first global route of release 1.1 overflowed. The release register is a station of its own at mid-length of
the release path. The report station counts from pin to pin, since its east input registers have no other anchor. It
stands at 0.4 of its way, nearer the ``cpl_`` pins, for two reasons. Its first stage reads the sequence tag out of the
in-flight table and had the least slack of the buses in release 1.1, and at the midpoint, with the netlist of r15,
global routing overflowed eight gcells along the west edge of the block, where its 246 outputs leave towards the west.
Several station registers hold the complement of their source (names ending in ``_n``), which changes neither the bits
nor the stages.

Positions are in um, with x from the west edge of the die (270.1 um wide) and y from its south edge. The planned
position is the target point (the midpoint, or 0.4 of the way for the report station) of the sources and sinks that
the script reported at the first global placement of r23. The final target is the same point of the same sources and
sinks on the final layout, and the placed position is the centre of the station's registers there. Off is the
distance from the final target, and along is the station's place on the line from its sources (0) to its sinks (1).
All figures are those of r23 and equal those of r20. The planned and placed positions also equal those of r15, and the
final targets differ from r15's by 0.1 um at most.

=========== ===== ============== ============== ============== ====== =======
station     bits  planned        final          placed         off    along
                  (x, y)         target         (x, y)
=========== ===== ============== ============== ============== ====== =======
egress      362   223.8, 71.4    220.2, 71.6    223.0, 69.7    3.4    0.53
output      362   246.5, 71.8    246.5, 71.8    245.7, 69.7    2.2    0.48
completion  58    230.1, 49.4    226.9, 53.8    229.4, 49.6    4.9    0.44
release     12    126.4, 48.3    127.4, 48.5    125.6, 48.3    1.8    0.51
report      246   162.0, 34.8    162.0, 34.8    161.1, 55.0    20.2   0.41
west        246   0.0, 55.4      0.0, 55.4      3.6, 55.4      3.5    0.50
=========== ===== ============== ============== ============== ====== =======

The script keeps each block inside the core and the report station inside the band. The egress and output station
blocks are 77 um tall, so their centres stand at y 69.7 instead of 71.4 and 71.8. The egress station also stands 2.8 um
east of its final target, because the issue register settled about 7 um further west after the station was placed.
The report station fills the band, so its centre stands 20.2 um north of its target at x 162.0, and its registers span x
159.7 to 163.2. The west block stands against the west edge of the core, its registers from x 2.9 to 5.6 as in r13, r15
and r20. The completion station stands within 1 um of its planned place, and its sources and sinks settled 4.9 um from
it later. The stations split each bus as a whole and not each bit. In r23 the issue register spreads from x 83.4 to
253.4, the ``dec_`` registers from 74.2 to 258.4 and the report's east input registers from 201.1 to 262.7, so the bits
of one stage differ in length by up to about 185 um.

Repeaters
---------

The flow places no bus repeater by script. Apart from the two buffers of each spare group, whose inputs are tied and
whose outputs stay open, the only buffers that a script of the flow places are the port buffers, one at every port whose
net reaches logic (``port_*``, 1,102 in the final database of r23, as in r15 and r20), which the buses meet at the
``uop_``, ``cpl_`` and ``in_cpl_`` pins. Every other buffer on a bus was added by the router's repairs: in the
timing-driven global placement, in the setup and slew repair of the repair stage, and in the hold repair of the repair
stage, after global routing and in the ECO stage. In r23 the hold repair after global routing added 139 hold buffers to
the block (456 in r20, 483 in r15), and the ECO stage found timing met on the extracted wires and changed nothing, as in
r20. In r15 it added 204.

The table counts the distinct buffers on the worst path to each end pin of a stage (columns ``port``, ``buf`` and
``hold`` of ``build/reports/bus_plan.txt``). Hold buffers on these setup paths add delay that the stages can spare.
For r08 each buffer was also traced to the stage of the flow that added it. That query was not repeated for r13, r15,
r20 or r23, so the table gives the report's three columns only, from the bus plan of r23.

========== ================================== ====== ========== ========== ==========
bus        stage                              length port       other      hold
                                              (um)   buffers    buffers    buffers
                                                     (script)   (repair)   (repair)
========== ================================== ====== ========== ========== ==========
egress     issue register to station          160.9  0          129        5
egress     station to egress buffer           110.2  0          69         177
egress     station to output register         70.7   0          101        2
egress     egress buffer to output register   130.5  0          33         0
egress     output register to ``uop_`` pin    98.2   304        58         0
egress     credit return to issue             3.0    0          0          0
completion ``cpl_`` pin to input register     42.7   16         2          17
completion input register to in-flight check  34.5   0          2          0
completion input register to station          50.4   0          29         0
completion station to scoreboard queue        85.1   0          0          0
completion station to release register        110.8  0          12         0
release    release register to ordering unit  90.9   0          3          0
report     ``cpl_`` pin to status register    87.9   178        104        153
report     input register to station          139.6  0          51         0
report     station to west output register    173.4  0          243        0
report     output register to ``in_cpl_`` pin 20.4   62         191        0
``dec_``   cracker to skid register           145.6  0          1          1
``dec_``   cracker to lookup stage            163.0  0          5          69
``dec_``   cracker to scoreboard lookup       182.3  0          10         0
========== ================================== ====== ========== ========== ==========

With the west output registers at the pins, the report's long stage is the one from the station to those registers
(173.4 um in r23), and repair put 243 buffers on its 246 bits (245 in r20). The stage from the output registers to the
``in_cpl_`` pins is 20.4 um long. At 184 of its 246 pins repair replaced the script's port buffer with a ``BUFx2`` of
its own, which drives the pin, so 62 port buffers remain on that stage. At the ``uop_`` pins it did the same at 58 of
362 pins, which leaves 304 (final database of r23, the same counts as in r15 and r20). The sign-off's electrical check
of r23 finds a buffer between every port and its logic. The release register to the ordering unit (90.9 um) has 3
repair buffers on its worst paths, as in r20, where it had none in r15, and keeps 413.4 ps of slack (431.6 ps in r20).
Hold repair added most on the egress stage from the station to the egress buffer (177 buffers, 47 in r20) and on the
report's ``cpl_`` pin stage (153, against 158 in r20 and 131 in r15). The ``dec_`` bundle's skid stage, which took 181
in r20, has one. The stages between registers still take fewer than in r15, where the ``dec_`` lookup stage took 250,
the egress stage from the station to the egress buffer 241 and the one from the issue register to the station 168 (69,
177 and 5 in r23), since release 1.2 lowers the clock skew with the copied clock gates and repairs paths between flops
to a hold margin of 6 ps in place of 12 ps. Why the hold cells moved between these stages from r20 to r23 was not
traced.

Stage timing
------------

Slack is the worst setup slack at SS (0.63 V, 100 C) on the parasitics extracted from the final layout of r23, with
the 35 ps setup uncertainty and the 5% derates of the constraints. Length is the largest Manhattan distance between
the start and end of the worst path to each end pin. The M6/M7 share is that of the routed wire of the nets on those
paths.

========== ================================== ====== ====== ========== ========
bus        stage                              bits   ends   slack (ps) M6/M7
                                                                       share
========== ================================== ====== ====== ========== ========
egress     issue register to station          362    362    808.6      93%
egress     station to egress buffer           361    1,444  785.1      81%
egress     station to output register         362    362    628.2      67%
egress     egress buffer to output register   1,444  361    713.4      36%
egress     output register to ``uop_`` pin    362    362    497.6      79%
egress     credit return to issue             1      3      906.7      0%
completion ``cpl_`` pin to input register     16     16     518.1      39%
completion input register to in-flight check  16     64     240.8      22%
completion input register to station          16     58     140.9      21%
completion station to scoreboard queue        48     555    503.7      69%
completion station to release register        16     12     753.8      94%
release    release register to ordering unit  12     80     413.4      35%
report     ``cpl_`` pin to status register    178    178    510.7      58%
report     input register to station          194    246    103.0      67%
report     station to west output register    246    246    674.4      99%
report     output register to ``in_cpl_`` pin 246    246    425.5      11%
``dec_``   cracker to skid register           353    354    722.8      44%
``dec_``   cracker to lookup stage            353    353    728.6      46%
``dec_``   cracker to scoreboard lookup       19     133    238.7      68%
========== ================================== ====== ====== ========== ========

Every stage meets setup in r23. The worst is again the report bus from the east input registers to the report
station, at 103.0 ps (86.1 ps in r20 and 133.6 ps in r15, the worst stage of release 1.1), whose path reads the
sequence tag out of the in-flight table. Next is the completion bus from the east input registers to the completion
station, at 140.9 ps (82.7 ps in r20, the worst stage of release 1.2, and 156.5 ps in r15), whose path decodes the tag
and reads the ordering index of the completed micro-op out of the same table (a 64-to-1 choice) into
``completion.done_order0_n``. Both start at the tag bits of the east input registers. Their launch clocks come 40.5 and
45.4 ps later than their capture clocks (45.1 and 48.5 ps in r20, 43.7 and 48.7 ps in r15). Their data paths take 968.8
and 930.7 ps, 13.5 and 55.8 ps less than in r20, which leaves them about 28 and 5 ps slower than in r15. On the
completion path about 35 ps of the gain lies in the 64-to-1 choice, whose worst leg passes four gates in r23 against
five in r20, and about 25 ps in the decode of the tag, which repair built from other cells and buffers again. The
completion stage keeps the smaller clock pessimism removal of r20 (17.2 ps, against 17.9 ps in r20 and 29.2 ps in r15),
because its launch and capture clock paths part nearer the root than in r15. With the report station at 0.4 of its way
the report stage is 139.6 um long (150.4 um at the midpoint in r13), and the stage after the station, which has slack
to spare, is 173.4 um. The worst setup slack of the whole block in the sign-off of r23 is 68.9 ps (67.0 ps in r20,
75.5 ps in r15), on a path from a port register of the ordering unit (``u_order.port_slot[0].addr[7]``) through its
range compare to ``u_order.compare_slot[0].slot_hit[3]``, outside these stages.

The egress buffer's entries stand in a generate block since release 1.1, and the pattern of ``make bus-plan`` matches
their micro-op bits and their ``pair`` bit, which has no index. The two stages through the buffer count 361 bits and
1,444 ends, and 1,444 bits and 361 ends, unchanged from r08, r13, r15 and r20.

Over each bus, the share of its routed stage wire on M6/M7 in r23 is:

========== =========== =========== ========
bus        wire (um)   on M6/M7    share
                       (um)
========== =========== =========== ========
egress     68,011      50,571      74.4%
completion 11,344      4,545       40.1%
release    1,275       446         35.0%
report     81,526      65,165      79.9%
``dec_``   7,301       3,898       53.4%
========== =========== =========== ========

Of the stages over 100 um that the layer range holds, those of the egress, completion and report buses keep 67% to
99% of their wire on the pair. The ``dec_`` stages to the skid and lookup registers, 145.6 and 163.0 um long, keep
only 44% and 46%, and the stage to the scoreboard lookup 68%. Why the two stages keep less than half was not traced.
The release path, 90.9 um long, keeps 35%. The stages that stay free (the egress buffer to the output registers, the
in-flight check, the west output registers to their pins) and the port stages, whose nets are not held, bring the
shares of whole buses down.

Latency
-------

The latencies were measured by the latency run of the testbench (``+test=latency``, seed 1) in the whole sign-off of
r23, on the RTL of ``62f07bf``, built in Verilator by the sign-off's lock, design, bench, coverage and mutant checks.
r15, r20 and r23 build that RTL with that testbench (``3c6f4ff``, release 1.2 and release 1.3 change neither).
All five checks passed, the bench check with all 15 of its items. Every latency line equals that of the whole sign-off
of r12 (commit ``1dbdc96``) and of release 1.0. The run sends one transfer into an idle block for each ordered pair of
classes and each class alone, and prints each slot's latency, counted as doc/interface.rst, "Latency and throughput",
states.

======================= ====== ========== ========== ========== ========== ==========
slot 0 class            slot 0 slot 1     slot 1     slot 1     slot 1     slot 1
                               ``MOPA``   ``MOVA.W`` ``MOVA.R`` ``LD1``    ``ST1``
======================= ====== ========== ========== ========== ========== ==========
``MOPA``                6      8          8          8          8          8
``MOVA.W``              6      7          7          7          7          7
``MOVA.R``              6      7          7          7          7          7
``LD1``                 6      7          7          7          7          7
``ST1``                 6      7          7          7          7          7
``CFG``                 none   7          7          7          7          7
unlisted class 6        none   7          7          7          7          7
======================= ====== ========== ========== ========== ========== ==========

Slot 0 of a listed class takes 6 edges also with ``CFG``, an unlisted class or nothing in slot 1. A configuration
packet and an unlisted class crack into no micro-op, so they have no latency. A further 64 paired ``MOVA.R`` transfers
on different 64-bit tiles, over every element size and orientation in slot 0, are checked at 6 and 7 without a
printed line.

=============================================== =========== ======== =============================================
path                                            measured    bound    printed
=============================================== =========== ======== =============================================
ingress to first micro-op, both slots           8           9        per class and slot (above), and the worst
core address to ordering reply                  2           4        the worst only
completion to its report                        2           exactly  the worst only
                                                            2
=============================================== =========== ======== =============================================

The run presents 18 core requests to an idle block, 6 alone and 6 in pairs, loads and stores at random, and prints only
the worst reply latency (``FIGURE order_latency_cycles 2``). The testbench fails any reply that is not exactly 2 edges
after its request, so every one of the 18 took 2. It likewise prints only the worst report latency (``FIGURE
report_latency_cycles 2``) and fails any report that is not seen exactly 2 edges after its completion. The run saw 248
reports, 117 of them for sequence tags from ``ffffff00`` and 131 below ``00001000``.

The worst ingress latency is 8 of 9 edges, behind an outer product in slot 0. The station of the egress bus is one of
those edges, so one more station on the egress path would reach the bound, and a second would miss it. The report bus
has one station between the input and output registers, which the stated report latency of 2 includes.

Figures on the SRAM model
-------------------------

The SRAM macros have a typical-only timing model, and the constraints derate them by 10%. One stage ends at SRAM pins:
the ``dec_`` bundle's scoreboard lookup, whose worst slack at the pins of the scoreboard banks is 347.4 ps in r23
(341.1 ps in r20 and 332.1 ps in r15, column "at SRAM pins" of ``build/reports/bus_plan.txt``). That figure is an
estimate. The stage's worst slack (238.7 ps) ends at a register and does not rest on the SRAM model. No other stage
starts or ends at an SRAM pin.

Measurement
-----------

``make bus-plan`` runs ``scripts/bus_plan.tcl`` through the router on the final database (``REPORT_DB``) with the SPEF
of the finish stage, and extracts the parasitics itself when there is no SPEF. It finds the registers of each stage from
the RTL instance names, leaves the scan pins out of the end pins because ``scan_en`` is low in functional mode, and
reads the layer lengths from the routed wires. For each stage it prints the bits, ends, worst slack, length, the buffers
on the worst path to each end (port buffers, other buffers and hold cells), the routed length on each layer and the
share on the bus's pair. It also prints each bus's routed wire on its pair from ``bus_layers`` and each station of
``bus_stations`` against the midpoint of its sources and sinks. A stage fails when its slack is negative or when its
patterns match nothing or no timed path joins them, and a bus without routed wire or a station whose patterns match
nothing fails too. On r23 it ended with ``19 passed, 0 failed``, as on r15 and r20, with six stations against their
midpoints. The script does not read ``station_along``, so it measures the report station against the midpoint
(135.0, 38.3) and reports it 31.0 um off. The station table above gives it against its target at 0.4 of the way.

``make bus-plan-selftest`` times the same layout with the clock period cut to 900 ps and must see the check fail. On
r08 it ended with ``16 passed, 3 failed``: the in-flight check at −53.2 ps, the report's input register to station at
−169.9 ps and its output register to ``in_cpl_`` pin at −46.1 ps. It was not run on r13, r15 or r20. On r23 its steps,
run outside the main build, ended with ``15 passed, 4 failed``: the in-flight check at −35.2 ps, the completion input
register to station at −135.1 ps, the report's input register to station at −173.0 ps and the ``dec_`` scoreboard
lookup at −37.3 ps.

Not measured
------------

* Hold slack per stage, and every bus stage at the TT and FF corners. The hold column of the report counts hold cells on
  setup paths only.
* Crosstalk on the buses, and the effect of IR drop on their timing.
* The wire delay of each stage apart from its cell delay. The delays in the layer-pair derivation are computed from
  the layer settings, not extracted.
* Buffers off the worst path to each end pin, which the repeater counts leave out, and the stage of the flow that
  added each buffer on r23.
* The latencies on a netlist. The testbench ran on the RTL with one seed, and cycle counts on the layout rest on
  setup being met at every stage.
* Shift mode, in which no bus carries data.

Open items
----------

* No repeater is placed by script on any bus. The stages meet setup with buffers from placement and repair only. The
  release path (90.9 um in r23) had none in r15 and has 3 from repair in r20 and r23.
* The issue register, the cracker's output register and the report's east input registers are spread along the band bit
  by bit, so each station splits its bus as a whole. Holding the issue register in a block of its own would need room
  near the issue logic, which was not tried.
* The report's east input registers are left as the placer has them, so its ``cpl_`` pin stage runs 87.9 um in r23, as
  in r15 and r20 (124.5 um in r13). Holding them at their pins as well left two overflowing gcells in trial builds of
  the revision 2 netlist, and it was not tried again in release 1.1, 1.2 or 1.3.
* The share of a bus on its pair counts its short and port stages, which are not held by design.
* ``make bus-plan`` measures every station against its midpoint, also the report station, whose target lies at 0.4
  of its way.
