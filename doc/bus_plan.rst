Bus plan
========

Four buses cross Pungwe-SEQ between its units. The egress bus carries two micro-ops per cycle from the issue register
to the ``uop_`` pins on the east edge. The completion and report bus enters at the ``cpl_`` pins on the east edge and
splits at the east input registers: the tags go to the in-flight table, the scoreboard queue and the release register,
and the status bits, with the sequence tag read from the in-flight table, go to the ``in_cpl_`` pins on the west edge.
The release path takes freed ordering entries from the release register to the ordering unit at the west edge, and
the ``dec_`` bundle takes the cracker's micro-ops into the skid and lookup stages of the issue unit. Every stage is a
single cycle at 1.000 ns, from a register or port to a register or port.

The block ships in two layouts of one synthesized netlist (50,017 cells, 14,038 registers): r45 in release 1.5's
outline (die 270.054 x 110.700 um) and r46, the compact layout (die 229.446 x 110.700 um, placement density 0.70).
Layout figures come from ``make bus-plan`` on the final database of each (``build/reports/bus_plan.txt`` and, with
``LAYOUT=compact``, ``build/compact/reports/bus_plan.txt``) at the functional constraints' 1.000 ns. Both ended with
``19 passed, 0 failed``. Where the layouts differ, their figures stand side by side.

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

``make bus-plan`` lists the tag branch as ``completion``, the status branch as ``report`` and the ``dec_`` bundle as
``decode``, so the ``cpl_`` pin stage appears twice, once for the 16 tag and valid bits and once for the 178 status
bits.

Layer pairs
-----------

Signals route on M2 to M7. M2, M4 and M6 run east to west, and each is paired with the vertical layer above it. A bus
takes the pair that has tracks for it at the narrowest cut it crosses and the least wire delay over its stages.

The narrowest cut is a north-south line through the macro rows (x from 59.9 to 183.5 um in r45, and 16.4 um further
west in r46, whose west zone is that much narrower), where the band between the rows is 50.3 um tall and the rows take
56 um. The macros block M1 to M4, so M2/M3 and M4/M5 cross only in the band, while M6/M7 also passes over the macros
between the straps. The straps take 3.6% of the M6 tracks in the band and 14.2% over the macros (5.4 um pitch), and
the M2 rails take one track in seven. M4 carries no straps.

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
routing holds back on M4 in both layouts).

The wire delay of a stage is taken as 0.38 rcL² + 0.69 rL C\ :sub:`L`, with a tenth of the length on the vertical
layer and a 1 fF load. The driver's share, 0.69 R\ :sub:`d` cL, differs between the pairs only by their capacitance
and is left out. The last column takes the platform's average signal wire (32.3 ohm/um and 0.173 fF/um), which the
flow's estimates use before routing.

========== ====== ====== ====== ==============
length     M2/M3  M4/M5  M6/M7  flow estimate
(um)       (ps)   (ps)   (ps)   (ps)
========== ====== ====== ====== ==============
60         13.1   6.0    3.3    9.0
120        48.7   22.4   12.3   33.3
240        187.2  86.3   47.2   127.9
========== ====== ====== ====== ==============

M6/M7 has a quarter of the wire delay of M2/M3 and a little over half that of M4/M5 at every length. Over 240 um, the
length of the release path without its station register, it saves 39 ps against M4/M5 and 81 ps against the flow's
estimate. Every bus therefore takes M6/M7. The ``dec_`` bundle's wires would be fast enough on M4/M5 (22.4 ps at
120 um), but M4 carries the most demand of any layer in global routing, so the bundle takes M6/M7 as well. With the
buses on M6/M7, global routing uses 34.9% of M4 and 31.5% of M6 in r45, and 38.9% and 33.8% in r46 (log of the
global route).

Global routing holds each bus to M6/M7 with a per-net layer range, set in ``tools/bus_routing.tcl`` for the nets that
``flow/groute.tcl`` picks from the table ``bus_layers`` in ``flow/settings.tcl``: the output nets of each bus's stage
registers, and the nets that they reach through up to three cells of logic before the next registers, where those span
20 um or more. Shorter nets stay free, since two layers up costs them more in vias than it saves. Nets behind buffers
that later repairs add take the range over, and ways into pins may leave the pair. The ``cpl_`` port nets and the tag
input registers are not held. The same range holds the clock nets under the tree builder's spacing rule to M4 to M7.
The global route log gives the nets held:

=================================== ====== ======
nets held                           r45    r46
=================================== ====== ======
egress bus, to M6/M7                740    634
completion station, to M6/M7        66     81
release path, to M6/M7              8      15
report bus, to M6/M7                753    681
``dec_`` bundle, to M6/M7           126    91
clock nets with spacing, M4 to M7   58     70
=================================== ====== ======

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

The east output registers are held between the egress station and their pins, because the placer otherwise spreads
them along the band up to 160 um from the pins. The west report output registers are held at their pins in the same
way. The release register is a station of its own at mid-length of the release path. The report station counts from
pin to pin, since its east input registers have no other anchor. It stands at 0.4 of its way, nearer the ``cpl_``
pins, because its first stage reads the sequence tag out of the in-flight table and has the least slack of the buses.
Several station registers hold the complement of their source (names ending in ``_n``), which changes neither the bits
nor the stages.

Positions are in um, with x from the west edge of the die (270.1 um wide in r45, 229.4 um in r46) and y from its south
edge. The target is the point that ``flow/stations.tcl`` aims at, taken on the final layout: the midpoint of the
centres of the station's sources and sinks, or for the report station the point at 0.4 of the way from its sources to
its sinks. The placed position is the centre of the station's registers. Off is the distance from the target, and
along is the station's place on the line from its sources (0) to its sinks (1). ``make bus-plan`` gives every station
against its midpoint, so the report station's target and off are computed from the sources and sinks that it reports
(sources at 270.0, 21.1 in r45 and 229.4, 21.1 in r46, sinks at 0.0, 55.4 in both).

=========== ===== ============ ============ ===== ===== ============ ============ ===== =====
station     bits  r45                                   r46
----------- ----- ------------------------------------- -------------------------------------
\                 target       placed       off   along target       placed       off   along
=========== ===== ============ ============ ===== ===== ============ ============ ===== =====
egress      362   230.2, 71.9  232.0, 69.7  2.9   0.52  190.6, 71.3  194.4, 69.7  4.2   0.55
output      362   251.0, 71.8  250.2, 69.7  2.2   0.47  211.9, 71.8  211.1, 69.7  2.3   0.47
completion  58    225.0, 56.8  220.8, 58.3  4.4   0.53  197.2, 43.9  200.6, 42.9  3.6   0.45
release     12    123.2, 52.9  121.7, 53.4  1.6   0.51  112.8, 47.0  111.1, 46.4  1.8   0.51
report      246   162.0, 34.8  161.2, 55.0  20.2  0.41  137.6, 34.8  136.8, 55.0  20.2  0.42
west        246   0.0, 55.4    3.6, 55.4    3.5   0.50  0.0, 55.4    3.9, 55.4    3.9   0.50
=========== ===== ============ ============ ===== ===== ============ ============ ===== =====

The script keeps each block inside the core and the report station inside the band. A station keeps the place that it
took after the first global placement while its sources and sinks settle, and the stations other than the report station
stand 1.6 to 4.4 um from their final targets. The egress and output station blocks are 77 um tall, so their centres
stand at y 69.7 against targets at y 71.3 to 71.9. The report station fills the band, so in both layouts its centre
stands 20.2 um north of its target, and its registers span x 159.7 to 163.2 in r45 and 135.5 to 138.8 in r46. The west
block stands against the west edge of the core, its registers from x 2.9 to 5.6 in r45 and 2.9 to 6.0 in r46. The
stations split each bus as a whole and not each bit. The issue register spreads from x 75.0 to 237.3 in r45 and 78.9 to
209.0 in r46, the ``dec_`` registers from 71.0 to 233.6 and 64.7 to 186.4, and the report's east input registers from
197.5 to 253.0 and 174.6 to 224.0, so the bits of one stage differ in length by up to about 160 um in r45 and 130 um in
r46.

Repeaters
---------

The flow places no bus repeater by script. Apart from the two buffers of each spare group, whose inputs are tied and
whose outputs stay open, the only buffers that a script of the flow places are the port buffers. At the start of the
repair stage ``flow/repair.tcl`` gives every port whose net reaches logic other than a buffer a ``BUFx4`` of its own
(``port_*``), held by ``dont_touch``, and a port whose net reaches only buffers at that point gets none. The final
database holds 1,245 port buffers in r45 and 1,259 in r46, which the buses meet at the ``uop_``, ``cpl_`` and
``in_cpl_`` pins. Every other buffer on a bus comes from synthesis or from the router's repairs, in the timing-driven
global placement, in the repair stage, after global routing and in the ECO stage.

The table counts the distinct buffers on the worst path to each end pin of a stage (columns ``port``, ``buf`` and
``hold`` of the report): port buffers, other buffers and hold cells. Hold cells on these setup paths add delay that the
stages can spare.

========== ================================== ========= ========= ========= ========= ========= =========
bus        stage                              port buffers        other buffers       hold buffers
---------- ---------------------------------- ------------------- ------------------- -------------------
\                                             r45       r46       r45       r46       r45       r46
========== ================================== ========= ========= ========= ========= ========= =========
egress     issue register to station          0         0         74        128       1         110
egress     station to egress buffer           0         0         62        7         80        44
egress     station to output register         0         0         106       27        0         0
egress     egress buffer to output register   0         0         47        22        0         0
egress     output register to ``uop_`` pin    313       348       50        14        0         0
egress     credit return to issue             0         0         0         0         0         0
completion ``cpl_`` pin to input register     16        16        12        5         16        18
completion input register to in-flight check  0         0         3         7         0         0
completion input register to station          0         0         30        39        0         0
completion station to scoreboard queue        0         0         1         0         0         0
completion station to release register        0         0         12        12        0         0
release    release register to ordering unit  0         0         2         3         0         0
report     ``cpl_`` pin to status register    178       178       110       58        169       168
report     input register to station          0         0         41        45        0         0
report     station to west output register    0         0         268       246       0         0
report     output register to ``in_cpl_`` pin 196       175       60        71        0         0
``dec_``   cracker to skid register           0         0         10        0         34        203
``dec_``   cracker to lookup stage            0         0         10        0         59        71
``dec_``   cracker to scoreboard lookup       0         0         8         11        0         0
========== ================================== ========= ========= ========= ========= ========= =========

With the west output registers at the pins, the report's long stage is the one from the station to those registers
(194.5 um in r45, 156.0 um in r46), and repair put 268 and 246 buffers on the worst paths to its 246 ends. Of the 246
``in_cpl_`` pins, 196 in r45 and 175 in r46 have a port buffer, and of the 362 ``uop_`` pins 313 and 348. The nets of
the others reached only buffers when the repair stage began. The release register to the ordering unit (84.9 and 73.7
um) has 2 and 3 repair buffers on its worst paths and keeps about 206 ps of slack in both layouts. Hold repair added
most on the report's ``cpl_`` pin stage (169 and 168) and, in r46, on the ``dec_`` bundle's skid stage (203, against 34
in r45) and the egress stage from the issue register to the station (110, against 1). Why the hold cells fall on
different stages in the two layouts was not traced.

Stage timing
------------

Slack is the worst setup slack at SS (0.63 V, 100 C) on the parasitics extracted from each final layout
(``final.spef``), with the 35 ps setup uncertainty and the 5% derates of the constraints. Length is the largest
Manhattan distance between the start and end of the worst path to each end pin. The M6/M7 share is that of the routed
wire of the nets on those paths.

========== ================================== ====== ====== ====== ====== ====== ====== ====== ======
bus        stage                              bits   ends   slack (ps)    length (um)   M6/M7 share
---------- ---------------------------------- ------ ------ ------------- ------------- -------------
\                                                           r45    r46    r45    r46    r45    r46
========== ================================== ====== ====== ====== ====== ====== ====== ====== ======
egress     issue register to station          362    362    566.9  633.5  163.1  129.0  89%    89%
egress     station to egress buffer           361    1,444  620.7  600.4  110.4  93.4   70%    66%
egress     station to output register         362    362    461.0  482.3  49.2   76.0   59%    66%
egress     egress buffer to output register   1,444  361    540.9  563.7  122.4  96.3   33%    45%
egress     output register to ``uop_`` pin    362    362    239.5  301.5  95.7   93.1   67%    23%
egress     credit return to issue             1      3      716.5  677.1  9.9    24.1   0%     16%
completion ``cpl_`` pin to input register     16     16     345.6  341.0  51.0   42.4   24%    23%
completion input register to in-flight check  16     64     131.8  104.0  39.5   27.7   21%    33%
completion input register to station          16     58     128.8  107.2  60.9   36.6   22%    25%
completion station to scoreboard queue        48     555    321.3  322.7  63.1   66.1   67%    70%
completion station to release register        16     12     565.8  601.1  104.1  99.4   86%    91%
release    release register to ordering unit  12     80     206.6  206.1  84.9   73.7   35%    47%
report     ``cpl_`` pin to status register    178    178    344.4  334.5  106.7  83.6   53%    44%
report     input register to station          194    246    74.9   77.8   125.3  126.9  65%    71%
report     station to west output register    246    246    479.2  633.7  194.5  156.0  99%    95%
report     output register to ``in_cpl_`` pin 246    246    260.0  252.0  24.4   30.3   9%     11%
``dec_``   cracker to skid register           353    354    569.7  576.3  133.7  105.0  68%    53%
``dec_``   cracker to lookup stage            353    353    531.7  572.2  141.9  126.2  66%    52%
``dec_``   cracker to scoreboard lookup       19     133    110.1  166.5  185.3  152.2  63%    65%
========== ================================== ====== ====== ====== ====== ====== ====== ====== ======

Every stage meets setup at 1.000 ns in both layouts. The worst is the report bus from the east input registers to the
report station, at 74.9 ps in r45 and 77.8 ps in r46, whose paths read the sequence tag out of the in-flight table. In
r45 the next are the ``dec_`` bundle's scoreboard lookup (110.1 ps), the completion bus from the east input registers to
the completion station (128.8 ps) and the in-flight check (131.8 ps). In r46 the next are the in-flight check (104.0 ps)
and the completion station (107.2 ps), and the scoreboard lookup keeps 166.5 ps. The tag of the east input registers
addresses the in-flight table (a 64-to-1 choice), from which the paths to the report station read the sequence tag and
those to the completion station the ordering index of the completed micro-op. The in-flight check decodes the same tag.
With the report station at 0.4 of its way, the report stage is 125.3 um long in r45 and 126.9 um in r46, and the stage
after the station, which has slack to spare, 194.5 and 156.0 um.

The egress buffer's entries stand in a generate block, and the stage patterns of ``make bus-plan`` match their
micro-op bits and their ``pair`` bit, which has no index. The two stages through the buffer count 361 bits and 1,444
ends, and 1,444 bits and 361 ends.

Over each bus, the share of its routed stage wire on M6/M7 is:

========== ============ ============== ============ ============ ============== ============
bus        r45                                      r46
---------- ---------------------------------------- ----------------------------------------
\          wire (um)    on M6/M7 (um)  share        wire (um)    on M6/M7 (um)  share
========== ============ ============== ============ ============ ============== ============
egress     56,753       38,453         67.8%        51,475       32,226         62.6%
completion 12,018       4,629          38.5%        11,206       4,498          40.1%
release    1,516        535            35.3%        1,431        675            47.2%
report     81,162       63,281         78.0%        70,882       54,381         76.7%
``dec_``   11,685       7,408          63.4%        9,750        5,337          54.7%
========== ============ ============== ============ ============ ============== ============

Of the stages over 100 um that the layer range holds, those of the egress, completion and report buses keep 65% to 99%
of their wire on the pair in r45 and 71% to 95% in r46. The ``dec_`` stages keep 63% to 68% in r45, and in r46 the
stages to the skid and lookup registers (105.0 and 126.2 um) keep only 53% and 52%. The egress stage from the output
registers to the ``uop_`` pins keeps 23% in r46 against 67% in r45. Neither difference was traced. The stages that
stay free (the egress buffer to the output registers, the in-flight check, the west output registers to their pins)
and the port stages, whose nets are not held, bring the shares of whole buses down.

Latency
-------

The latencies come from the latency run of the testbench (``+test=latency``, seed 1) in the bench check of the
sign-off of r45, on the RTL; r46 builds the same RTL, and its run prints the same lines. The run sends one transfer into an idle block for each ordered pair of classes and each class
alone, and prints each slot's latency, counted as doc/interface.rst, "Latency and throughput", states.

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
after its request, so every one of the 18 took 2. It likewise prints only the worst report latency
(``FIGURE report_latency_cycles 2``) and fails any report that is not seen exactly 2 edges after its completion. The run
saw 3,980 reports, 117 of them for sequence tags from ``ffffff00`` and 3,863 below ``00001000``.

The worst ingress latency is 8 of 9 edges, behind an outer product in slot 0. The station of the egress bus is one of
those edges, so one more station on the egress path would reach the bound, and a second would miss it. The report bus
has one station between the input and output registers, which the stated report latency of 2 includes.

Figures on the SRAM model
-------------------------

The SRAM macros have a typical-only timing model, and the constraints derate them by 10%. One stage ends at SRAM pins:
the ``dec_`` bundle's scoreboard lookup, whose worst slack at the pins of the scoreboard banks is 228.0 ps in r45 and
235.6 ps in r46 (column "at SRAM pins" of the report). That figure is an estimate. The stage's worst slack (110.1 and
166.5 ps) ends at a register and does not rest on the SRAM model. No other stage starts or ends at an SRAM pin.

Measurement
-----------

``make bus-plan`` runs ``scripts/bus_plan.tcl`` through the router on the final database of the layout that
``LAYOUT`` selects (``REPORT_DB``, ``final.odb`` of the layout's build folder), with the functional constraints and the
clock tree taken as built. It reads the SPEF written beside the database (``final.spef``) and extracts the parasitics
itself when there is none. It finds the start and end registers or ports of each stage by patterns of the RTL names,
counts as the stage's bits the starts whose fan-out reaches an end pin, and leaves the scan pins (``SI``, ``SE``) out of
the end pins because ``scan_en`` is low in functional mode. It times the worst setup path to each end pin and reads the
layer lengths of the routed wires of the nets on those paths. For each stage it prints the bits, ends, worst slack,
length, the buffers on the worst path to each end (port buffers named ``port_``, other ``BUF`` cells and ``HB`` hold
cells), the worst slack at macro pins where the stage ends at macros, the routed length on each layer and the share on
the bus's pair. It also prints where the register groups of the stages stand, each bus's routed wire on its pair from
``bus_layers`` over the nets of its stages, and each station of ``bus_stations`` against the midpoint of its sources
and sinks. A stage fails when its slack is negative or when its patterns match nothing or no timed path joins them,
and a bus without routed wire or a station whose patterns match nothing fails too. The pass count counts the 19
stages, while buses and stations add only to the failures. The script does not read ``station_along``, so it measures
the report station against the midpoint (135.0, 38.3 in r45 and 114.7, 38.3 in r46) and reports it 31.0 and 27.7 um
off. The station table above gives it against its target at 0.4 of the way.

``make bus-plan-selftest`` runs the same script on the same database with the clock period of the functional
constraints cut to 900 ps and must see it fail. Every stage's slack falls by the 100 ps. On r45 it ended with
``18 passed, 1 failed``: the report's input register to station at −25.1 ps, with the ``dec_`` scoreboard lookup next
at +10.1 ps. On r46 (``LAYOUT=compact``) it ended with ``18 passed, 1 failed``: the same stage at −22.2 ps, with the
in-flight check next at +4.0 ps.

Not measured
------------

* Hold slack per stage, and every bus stage at the TT and FF corners. The hold column of the report counts hold cells on
  setup paths only.
* Crosstalk on the buses, and the effect of IR drop on their timing.
* The wire delay of each stage apart from its cell delay. The delays in the layer-pair derivation are computed from
  the layer settings, not extracted.
* Buffers off the worst path to each end pin, which the repeater counts leave out, and the stage of the flow that
  added each buffer.
* The latencies on a netlist. The testbench ran on the RTL with one seed, and cycle counts on the layout rest on
  setup being met at every stage.
* Shift mode, in which no bus carries data.

Open items
----------

* No repeater is placed by script on any bus. The stages meet setup with buffers from repair only. The release path
  (84.9 um in r45, 73.7 um in r46) has 2 and 3 repair buffers on its worst paths.
* The plan's RTL fixes for the long stages (doc/design_review.rst, DR-20: the completion tag decoded to one-hot in the
  ``cpl_`` pin stage and the in-flight reads reshaped) are not made, because the stages meet 1.000 ns as synthesized.
* The issue register, the cracker's output register and the report's east input registers are spread along the band bit
  by bit, so each station splits its bus as a whole. Holding the issue register in a block of its own would need room
  near the issue logic, which was not tried.
* The report's east input registers are left where the placer puts them, so its ``cpl_`` pin stage runs 106.7 um in
  r45 and 83.6 um in r46.
* The share of a bus on its pair counts its short and port stages, which are not held by design.
* ``make bus-plan`` measures every station against its midpoint, also the report station, whose target lies at 0.4
  of its way.
