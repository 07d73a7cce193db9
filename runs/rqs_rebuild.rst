.. ============================================================================
.. rqs_rebuild.rst: both levels rebuilt with the cut partition abstract
.. ============================================================================

=======================================================================
qbank-route-5 to rqs-route-6: both levels rebuilt with the cut abstract
=======================================================================

These runs rebuild both levels from RTL at commit 7c4a182, on a machine
whose build folder had been emptied. The only change from the previous
builds is the partition's abstract, whose M6 supply pins are cut into one
piece per V5 via (specification, section 11.1).

1. Partition
============

The partition's flow repeated qbank-route-4 exactly. Its views stage wrote
the abstract with the supply straps cut::

    views: 30 M6 supply straps cut into 600 pieces

Sign-off (version 1.6d, eight jobs, 6 minutes) gave the same figures as
before::

    SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  =============  =============
Figure                 qbank-route-4  qbank-route-5
=====================  =============  =============
setup at SS            +14.7 ps       +14.7 ps
hold at FF             +7.2 ps        +7.2 ps
IR drop                0.68%          0.68%
port skew              49.4 ps        49.4 ps
=====================  =============  =============

2. Top through its clock tree
=============================

The top's grid joined every partition from its M7 straps with the cut
pins, and each supply net checked connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement (rqs-place-11, worst slack +11.8 ps) and the clock tree
(rqs-cts-10, +5.6 ps at SS and +6.6 ps hold at FF after repair, offset
251.2 ps) repeated rqs-place-10 and rqs-cts-9 to the figure, so the cut
pins change nothing before routing.

Global routing (rqs-groute-15) repeated rqs-groute-14 too: no overflow,
setup -14.1 ps at SS and hold -18.9 ps at FF.

3. Detailed route (rqs-route-6)
===============================

The router ran at fourteen threads without an iteration cap. Its first
pass repeated the count of rqs-route-5 and took 18 minutes on this
machine, against 45 before. The count then fell to 127 and stopped
falling.

=====  ===========  ==========
Pass   Violations   Time
=====  ===========  ==========
0      31,778       18.2 min
1      9,864        27.0 min
2      8,953        16.5 min
3      2,043        10.0 min
4      1,359        6.1 min
5      1,026        5.3 min
6      891          5.3 min
7      809          5.2 min
8      656          4.8 min
9      600          6.3 min
10     394          6.2 min
11     211          7.4 min
12     178          5.9 min
13     178          7.5 min
14     132          7.0 min
15     127          10.7 min
16     127          10.7 min
17     131          6.0 min
=====  ===========  ==========

The run was stopped in pass 18, so no routed database was written. The
marker reports of every second pass place the tail. Of the 132 markers
after pass 14, 96 lie in a box of 10 x 10 um below the mouth of the
channel between ``u_bank1`` and ``u_bank2`` (x 200 to 210 um, y 195 to
205 um), where the push wires come down from the north pins. Of all 132,
28 are M6 shorts, most of them along the channel's west edge, between
signal wires and the partition's M6 supply pins::

    Short | srcs: net:push_valid[0] inst:u_bank1 | bbox = (202.9330, 215.9360) - (203.3900, 215.9680) on Layer M6
    Short | srcs: net:net468 net:VSS | bbox = (203.1890, 215.4290) - (203.3460, 215.4560) on Layer M6

Cell area in 5 um squares, read from the clock-tree database, shows why.
The rows between 195 and 207 um, from x 170 to 215 um, are 84% to 105%
full, against 30% to 50% elsewhere in the spine. In the 40 x 12 um box
under the mouth, the push registers take 157 um2, and the buffers that
repair put on the long push broadcast (``max_length`` and ``wire``
buffers) take another 216 um2. Legalisation packed them in the nearest
rows below the pin-access strip.

4. Spreading the packed rows (trial)
====================================

Two ways of spreading the packed rows were tried on placement. A second
global placement after repair (``-incremental``) placed nothing, because
every cell was already placed. One from the repaired places
(``-skip_initial_place``) lost the unit stretches and left setup at
-611.8 ps, so it was dropped.

Padding in legalisation keeps every cell near its place. Each cell in a
5 um square over a set fill is padded on both sides, and legalisation
moves it into the rows around. The fill of the worst row of squares (y 200
to 205 um, x 170 to 215 um) is listed below.

======================================  ==========  ===========
Placement                               Row fill    Setup (SS)
======================================  ==========  ===========
as built (rqs-place-11)                 81% to 99%  +11.8 ps
2 sites a side, squares over 70%        82% to 90%  +11.8 ps
4 sites a side, squares over 60%        75% to 83%  +11.3 ps
======================================  ==========  ===========

The last is taken into the flow (flow/rqs/place.tcl). Its clock tree
(rqs-cts-11) gave +1.4 ps at SS and +4.3 ps hold at FF after repair, and
its global route (rqs-groute-16) ended without overflow::

    Total         10501330       3295171           31.38%             0 /  0 /  0
    slow corner after global route: setup WNS -21.2 ps TNS -72.1 ps, hold WNS -19.6 ps TNS -707.6 ps
    fast corner after global route: setup WNS 155.2 ps TNS 0.0 ps, hold WNS -17.8 ps TNS -743.4 ps

Setup is 7.1 ps worse than rqs-groute-15, on ``push_valid[1]`` into
``u_push/occupancy[6]``, a path of the spread rows, and is left to the ECO
stage's repair on the extracted route. Hold improves by 1.1 ps.

Its detailed route (rqs-route-7) was stopped by the end of the working
time in its fourth pass. Its first three passes are compared below with
those of rqs-route-6, with the markers in the box of x 170 to 215 um and y
190 to 210 um counted from the report after pass 2.

=====================  ============  ============
Figure                 rqs-route-6   rqs-route-7
=====================  ============  ============
after pass 0           31,778        30,495
after pass 1           9,864         8,775
after pass 2           8,953         7,575
in the box, pass 2     3,684         2,607
=====================  ============  ============

The padding takes 29% of the markers out of the packed box by pass 2. It
has not been judged at the tail, where rqs-route-6 stalled.
