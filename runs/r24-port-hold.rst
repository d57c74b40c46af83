r24: hold buffers on the input ports
====================================

Release 1.2 put 1,057 hold buffers on input-port paths, against 887 in release 1.1, and the cause had not been traced.
``make port-hold`` (scripts/port_hold.tcl) times every input port's hold paths on the repair database at SS and FF
as the repair stage does, with the placement estimate, and gives for each endpoint the launch reference, the capture
clock arrival, the hold time, the path and the buffer chain delay, and the corner that sets its buffer count.
scripts/port_hold_compare.py splits the change between two such tables into those parts, endpoint by endpoint.
Run r24 is the one trial of the flow that this trace led to.

Cause of the rise
-----------------

FF sets the buffer count of every buffered port path in releases 1.1, 1.2 and 1.3. At SS the port paths keep about
60 ps of slack after repair, since the hold buffers are about 1.7 times slower there while the hold time of the
flops is about −8 ps against +6 ps at FF. The statement of release 1.2's record that the rise goes with the SS corner
was wrong.

The port budgets are counted from a reference register, the clock pin whose arrival is nearest the mean when the
constraints are read (``at_mean_arrival``). The flow reads them right after loading the database, before any wire
estimate, so the pin is chosen on a timing without wires, and repair then times every port path from it with wires.
In r16 the choice (``issue.entry[4].held_sequence[11]``) lay at the mean at FF. In r20 it
(``issue.entry[19].held_order[0]``) lay 6.1 ps before the mean, and its early arrival, which launches every input,
16.5 ps before it. On the 712 port endpoints that both layouts share, the delay that repair had to add at FF rose by
6.6 ps on average (the compare, r16 against r20, on the repair databases):

=============================================== ======== ======== ===========================
part at FF, mean of 712 endpoints (ps)          r16      r20      effect on the delay needed
=============================================== ======== ======== ===========================
launch, early arrival at the reference          131.4    120.8    +10.6
capture, late arrival at the port register      154.9    151.7    −3.2
hold time                                       5.4      5.6      +0.2
port path without hold buffers                  22.9     24.0     −1.1
delay needed (12 ps margin less the slack)      26.0     32.6     +6.6
hold buffers per endpoint                       1.24     1.47     +0.23
=============================================== ======== ======== ===========================

Endpoints that needed about 30 ps in r16 needed about 39 ps in r20, beyond what one HB4 gives, and took a second
buffer. The two ``u_order.port_slot`` clock gates account for 90 of the 170 extra buffers.

On the layout of release 1.3 (r23) the reference chosen without wires, ``issue.entry[42].held_class[0]``, lies
0.5 ps before the mean at FF, and 1,052 buffers stand on 680 ports. Against r16 the mean delay needed is only 1.8 ps
higher (27.8 against 26.0 ps), with the launch 3.8 ps earlier and the capture 1.0 ps earlier, but the endpoints still
take 1.47 buffers each: the chains are longer (35.8 against 32.3 ps at FF) and leave more slack above the margin
(20.0 against 18.3 ps). That part of the difference lies in the buffers that repair chooses and was not traced
further.

The ports with the most buffers on r23 are the 32 ``ord_bar_tag`` bits, three buffers each, behind
``u_order.bar_tag_gate``, whose registers are clocked 6 ps after the mean. Times in ps, from ``make port-hold``:

================== ======== ======= ======= ======= ======= ======= ======= ======= ======= =======
port               launch   capture hold    buffers slack   launch  capture hold    buffers slack
                   SS       SS      SS      SS      SS      FF      FF      FF      FF      FF
================== ======== ======= ======= ======= ======= ======= ======= ======= ======= =======
``ord_bar_tag[9]`` 212.2    260.9   −7.6    90.3    64.9    127.9   157.9   6.6     53.9    23.7
``ord_bar_tag[8]`` 212.1    260.9   −7.5    86.5    61.1    127.8   157.9   6.6     52.3    22.1
``ord_bar_tag[6]`` 211.9    261.5   −7.6    91.5    66.9    127.8   158.4   6.6     54.4    24.3
================== ======== ======= ======= ======= ======= ======= ======= ======= ======= =======

The full table is ``build/reports/port_hold.txt`` of ``make port-hold``.

Trial r24: the reference chosen on the wire estimate
----------------------------------------------------

flow/repair.tcl estimated the wires before reading the constraints, so that the reference register is chosen on the
timing that repair uses. On the release 1.2 layout, made at 4 threads (the same databases as r20 through repair), it
took the input-port buffers from 1,057 to 1,014 and all hold buffers from 2,475 to 2,432, with +43.8 ps of setup at
the repair stage against +61.6 ps. On the spare-cell layout, where the reference chosen without wires already lies
at the mean, the whole flow (r24) gave:

============================ ================= =================
figure                       r23 (release 1.3) r24 (trial)
============================ ================= =================
hold buffers after repair    2,467             2,478
on input ports               1,052             1,051
setup at SS, sign-off        +68.9 ps          +36.6 ps
hold at SS, TT, FF, sign-off +19.3, +12.0,     +21.7, +12.0,
                             +5.8 ps           +5.7 ps
============================ ================= =================

The trial removes nothing on this layout and the layout that it re-rolled met setup with 32 ps less, so it was not
taken into the flow. The routing stages read the constraints in the same way (flow/corners.tcl), which the trial did
not change.

The candidate: port registers clocked before the mean
------------------------------------------------------

The worst input setup slack at SS leaves room (+192.1 ps on the west side, +362.1 ps on the east side, on the release
1.2 layout), but FF sets every port buffer, and clock delays scale about 2 to 1 between SS and FF. The 40 ps skew
limit and the 30 ps window for port registers leave about 20 ps at SS, so about 10 ps at FF. Two prototypes, both at
4 threads on the release 1.2 layout and judged through repair with the placement estimate, moved each clock gate of
registers that sample an input port from its leaf buffer to the net above it after the tree was built:

====================== ======= ======== =========== ================== =========== ====================
run                    hold    on input setup at SS skew SS, TT, FF    port regs   verdict
                       buffers ports                (ps)               from mean,
                                                                       SS (ps)
====================== ======= ======== =========== ================== =========== ====================
base                   2,475   1,057    +61.6       26.5, 26.1, 26.4   14.4        pass
11 gates moved         2,449   864      +62.8       80.1, 63.0, 54.4   51.1        skew and window fail
10 gates moved         2,246   661      +59.3       59.9, 48.2, 42.1   30.5        skew and window fail
====================== ======= ======== =========== ================== =========== ====================

With 10 gates moved, 396 buffers left the input ports and 167 came back on other classes, but the skew failed at
every corner and the port registers' window at SS. The port registers came 15.6 ps earlier at SS and only 7.4 ps at
FF. Once the gates leave them, the leaf buffers and the trunks above carry other loads, and the latest register moved
from 12.0 to 29.3 ps after the mean at SS. The candidate therefore needs the tree built or balanced with an earlier
target for the port registers, which was not tried, and it was not taken into the flow. The minimum input delay of
0 ps stays.

Not run: the prototypes were not routed or signed off, and their clock figures are the placement estimate.
