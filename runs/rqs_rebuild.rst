.. ============================================================================
.. rqs_rebuild.rst: both levels rebuilt, and the top's detailed route
.. ============================================================================

=======================================================================
qbank-route-5 to rqs-route-9: both levels rebuilt, the top's route tail
=======================================================================

These runs rebuild both levels from RTL at commit 7c4a182, on a machine
whose build folder had been emptied. The only change from the previous
builds is the partition's abstract, whose M6 supply pins are cut into one
piece per V5 via (specification, section 11.1). Sections 5 to 7 follow
the top's detailed route to its last markers on the later commits 547aeb3
and dd9511a.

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

5. Detailed route with the padding (rqs-route-8)
================================================

The flow was run again from the committed placement (commit 547aeb3). The
placement repeated rqs-place-12 to the byte, so the clock tree and global
route of rqs-cts-11 and rqs-groute-16 stood, and the detailed route ran
with fourteen threads and no iteration cap. Its count after each pass::

    30495 8775 7575 1095 606 454 379 326 274 253 155 124 119 89 81 81 54
    56 51 51 51 43 31 31 16 16 16 13 13 13 13 13 11 13 13 10 10 10 10 10
    10 10 10 10 10 10 10 10 10 10 10 10 10

The first three passes repeat rqs-route-7 to the figure. The passes took
20, 22, 10, 7 and 3 minutes, then one to three. From pass 35 the count
stayed at 10. Pass 53 then stayed at 40% of its tiles for over an hour
(its last log line at 04:18, the run's clock at 3 h 15 min), with the
router still busy on five cores. It was stopped after 65 minutes without
a line, with no database saved, to free the machine for rqs-route-9.

=====================  ===============  ===================
Figure                 rqs-route-6      rqs-route-8
=====================  ===============  ===================
after pass 3           2,043            1,095
after pass 6           891              379
after pass 13          178              89
after pass 16          127              54
last count             131 (pass 17)    10 (passes 35-52)
=====================  ===============  ===================

The padding took the packed box out of the tail: after pass 22, 18 of the
31 markers lay within 1 um of the mouth's corner at x 203.4 um, y 209.1
um, and from pass 28 on the count stayed between 10 and 13.

The markers that stayed are M6 shorts inside the north partitions and at
the east edge of ``u_bank1``. Each belongs to a long net from an input
buffer at the north margin to a hold buffer or register in the spine,
which crosses the partition on one M7 track. Where that track is taken,
the router leaves it by a jog on M6, which over the partition is the
partition's obstruction and supply straps (section 7 gives the cause)::

    Short M6 (193.5890, 221.4400) - (193.8350, 221.4720) | net:net86 net:VDD
    Short M6 (223.9250, 215.5520) - (224.1710, 215.5840) | net:net1402 inst:u_bank2
    Short M7 (191.0070, 208.9490) - (191.0090, 209.1200) | net:net264 net:VDD

The ECO stage now routes again, from new guides, every net that the
detailed route's final report names, besides the nets of the cells that
repair changes.

6. M6 strips beside the partitions (trial)
==========================================

At pass 12 of rqs-route-8, 41 of the 119 markers were M6 shorts at the
side edges of the north partitions, mostly the east edge of ``u_bank1``.
Their guides showed why: the global router changes layer inside a routing
cell free of charge, and put M7 to M5 via stacks in the cells that
straddle a partition's side edge, so that their M6 landings lay inside the
partition. A trial global route (rqs-groute-17, on commit 547aeb3 with the
change not committed) added an M6 obstruction over each partition's side
edges, 0.65 um inside and 0.25 um into the channel.

==========================================  =============  =============
Figure                                      rqs-groute-16  rqs-groute-17
==========================================  =============  =============
overflow                                    0              0
setup at SS                                 -21.2 ps       -10.2 ps
hold at FF                                  -17.8 ps       -17.8 ps
M6 guides in the strips, away from corners  116            73
==========================================  =============  =============

The obstruction does not stop the router from putting guides there, since
a layer change inside a cell uses no edge capacity, and the detailed route
of rqs-route-8 had cleared all but one of those edge shorts by pass 34 on
its own. The trial was not taken into the flow.

7. The stopped M7 straps (cause of the last markers)
====================================================

The markers left from pass 35 on were read against the grid. Nine of the
ten lie on the tracks of the M7 straps that the push window stops at the
north row's spine edge (specification, section 8.4)::

    Short M7 (191.0070, 208.9490) - (191.0090, 209.1200) | net:net264 net:VDD
    Short M6 (193.5890, 221.4400) - (193.8350, 221.4720) | net:net86 inst:u_bank1
    Short M6 (194.2930, 220.8640) - (194.4750, 220.8960) | net:net189 inst:u_bank1
    Short M6 (202.2290, 210.1760) - (202.5390, 210.2080) | net:net15422 inst:u_bank1
    Short M6 (223.9250, 215.6800) - (224.1710, 215.7120) | net:net1402 inst:u_bank2

=============  ===================================  ==========================
Net            Strap stopped at y 209.12 um         Marker
=============  ===================================  ==========================
``net264``     VDD, x 191.008 to 191.552 um         M7 short at the strap end
``net86``      VSS, x 193.708 to 194.252 um         M6 jog over ``u_bank1``
``net189``     VSS, x 193.708 to 194.252 um         M6 jog over ``u_bank1``
``net15422``   VDD, x 201.808 to 202.352 um         M6 jog over ``u_bank1``
``net1402``    VDD, x 223.408 to 223.952 um         M6 jog over ``u_bank2``
=============  ===================================  ==========================

Each is a long net from an input buffer at the north margin, or from a
partition's drain output, that crosses a north partition on M7 in the
column of a stopped strap, where that column is free. Below the spine
edge the strap takes the column, so the wire must leave its track before
the strap's end. Over the partition it has no horizontal layer for that
jog, and the global router, which counts the column's capacity without
the strap's spacing, sends it straight down. The router's jogs on M6 then
land inside the partition's obstruction and supply straps.

The fix stops each of those straps 2.16 um below the spine edge, at the
bottom of the pin-access strip where no cell stands, so that the jog
falls inside the spine, where M6 is free (flow/rqs/pdn.tcl). The grid
checks still connect every rail, and placement and clock tree repeat
rqs-place-12 and rqs-cts-11 to the figure.

Its global route (rqs-groute-18, commit dd9511a) ended without overflow::

    Total         10501540       3292054           31.35%             0 /  0 /  0
    slow corner after global route: setup WNS -11.5 ps TNS -30.7 ps, hold WNS -20.5 ps TNS -818.1 ps
    fast corner after global route: setup WNS 170.7 ps TNS 0.0 ps, hold WNS -19.0 ps TNS -901.7 ps

Setup is 9.7 ps better and hold 1.2 ps worse than rqs-groute-16, whose
hold miss (``push_task`` into the held-task registers) the ECO stage
takes on by trimming the held-task clock branch.

Its detailed route (rqs-route-9) was stopped by the end of the working
time in its fourth pass. Its first three passes are compared below with
those of rqs-route-8; the last row counts the markers after pass 2 within
0.3 um of a stopped strap's column and between y 205 and 230 um.

==========================  ============  ============
Figure                      rqs-route-8   rqs-route-9
==========================  ============  ============
after pass 0                30,495        30,286
after pass 1                8,775         8,536
after pass 2                7,575         7,372
M6 over the north row       40            36
at the stopped straps       124           84
==========================  ============  ============

The tail, where rqs-route-8 stalled, was judged by rqs-route-10
(section 8).

8. First clean route of the top (rqs-route-10)
==============================================

The build folder was empty at the start, so both levels were rebuilt from
commit 688d4b7. The partition repeated qbank-route-5 (SIGNOFF PASS,
+14.7 ps setup at SS, +7.2 ps hold at FF), and the top repeated
rqs-place-12 (+11.3 ps after legalisation) and rqs-groute-18 to the figure::

    Total         10501540       3292054           31.35%             0 /  0 /  0
    slow corner after global route: setup WNS -11.5 ps TNS -30.7 ps, hold WNS -20.5 ps TNS -818.1 ps
    fast corner after global route: setup WNS 170.7 ps TNS 0.0 ps, hold WNS -19.0 ps TNS -901.7 ps

The route stage now ends after pass 40, where rqs-route-8 had made no
progress for 18 passes before it hung, so that a database is always
written. This run did not reach the limit. Its count after each pass::

    30286 8536 7372 1077 590 307 229 183 179 152 125 90 70 17 12 12 1 1 1 0

The first three passes repeat rqs-route-9. From pass 3 the count stays
below that of rqs-route-8 (307 against 454 after pass 5, 152 against 253
after pass 9), and the router ended after pass 19 with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1891572 um.
    Total number of vias = 858506.
    [INFO DRT-0267] cpu time = 13:58:28, elapsed time = 01:39:29, memory = 25043.76 (MB), peak = 30946.00 (MB)

After pass 8, 162 of the 179 markers lay between x 180 and 220 um and y
180 and 220 um, under the channel that brings the push wires down, and
none at the stopped straps' columns north of the spine. So the two fixes
of rqs-route-8 and rqs-route-9 (padding of the packed rows, straps
stopped inside the pin-access strip) together gave the router room to
finish.

===============================  ================  ==============
Figure                           rqs-route-8       rqs-route-10
===============================  ================  ==============
after pass 5                     454               307
after pass 9                     253               152
after pass 19                    51                0
end                              hung in pass 53   after pass 19
time to the end                  --                1 h 39 min
===============================  ================  ==============

The extracted route, read at the start of the ECO stage, misses setup
by 29.4 ps at SS and hold by 25.7 ps at SS and 30.8 ps at FF, with 774
pins over the slew limit::

    slow corner after detailed route, extracted: setup WNS -29.4 ps TNS -104.9 ps, hold WNS -25.7 ps TNS -86.0 ps
    fast corner after detailed route, extracted: setup WNS 137.5 ps TNS 0.0 ps, hold WNS -30.8 ps TNS -482.9 ps
    electrical after detailed route, extracted: 774 slew, 0 capacitance

9. ECO stage on the clean route (rqs-eco-1)
===========================================

The ECO stage of commit dcd273a ran on rqs-route-10. It took the late
delay buffer out of the held-task clock branch and repaired slew, setup
and hold on the extracted route::

    held-task clock 23.8 ps after the mean at u_hit_xbar/g_bank[6].bank_word[0]$_DFF_P_/CLK, u_push/delaybuf_18_clk delays 14.5 ps
    removed u_push/delaybuf_18_clk
    [INFO RSZ-0034] Found 639 slew violations.
    [INFO RSZ-0039] Resized 116 instances.
    [INFO RSZ-0038] Inserted 227 buffers in 530 nets.
    [INFO RSZ-0051] Resized 22 instances: 10 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 96 hold buffers.
    cells new, resized or moved by repair: 454
    nets routed again: 568

Its detailed route then ended its first pass with 6,178,859 violations::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 5802387 violations.
        Completing 100% with 6178859 violations.

The run was stopped there. The router has no incremental mode in a new
session. Two probes on the routed partition showed it: a detailed route
of the clean partition database, with two nets' wires removed, took its
first pass over the whole die in the time of a fresh route and left 177
violations; a second detailed route in the same session as the first
took its first pass over the whole die again. Neither probe shows why the
top's pass left millions of violations where the partition's left a few
hundred, and the cause has not been found. The repair and the nets that
it touched were judged only at the resizer's figures above.

The ECO stage now keeps the routed database as it is and reports its
extracted timing (flow/rqs/eco.tcl), so that the top's final, GDS and
sign-off run on the clean route. Repair on the routed top stays open,
with the slack, hold and slew misses listed at their extracted figures.

10. Extraction rewrites the wires (cause of rqs-eco-1 and of the layout faults)
===============================================================================

The sign-off run on rqs-route-10 (commit 83b68e7) found what the router
had not: its routing check read 54,566 markers from the final database
(27,962 of M2 minimum area, 5,377 of M3 corner spacing, 7,521 of M4
minimum area and more on M3 to M7), and its DRC and LVS found 7 M2 wires
of the database missing from the GDS, 27,243 markers of V1 enclosure by
M2 and 3,652 of M2 and M3 corner spacing. The router had ended its
pass 19 with none.

The router's own check (``drt::check_drc``) on one 40 um square of the
die (x 240 to 280 um, y 80 to 120 um) gave::

    6_route.odb                                   4 markers
    6_eco.odb                                43,567 markers
    6_final.odb                              43,554 markers
    6_route.odb, setup only (same session)        4 markers
    6_route.odb, after extract_parasitics    43,567 markers

with shorts to VDD on M2 to M7, minimum area, end-of-line and corner
spacing among the 43,567. ``extract_parasitics`` changes the wires that
it reads, and the ECO stage of commit 83b68e7 saved its database after
extracting, so every later stage, the GDS and the sign-off saw the
changed wires. The same cause explains rqs-eco-1 (section 9): its
detailed route started from the extracted database.

The ECO stage now saves the database before extraction (commit 9443b33).
The partition and the final stage were not affected: their
``write_final_views`` saves the database before it extracts.

A sign-off run on the final database of commit 9443b33, the same route
saved before extraction, gave::

    FAIL  lvs          7 of 8 items passed, 1270 s
            fail pending/*: nothing fails under the pending row rqs:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 2418 s
            fail pending/*: nothing fails under the pending row rqs:drc: remove the row

so LVS (no open, no short, no wire missing from the GDS) and DRC (no
judged rule broken on the 252 windows drawn) pass on the clean route;
only their stale pending rows failed. Slack and slew gave the figures of
the first run (output setup -30.0 ps at SS, hold -30.8 ps at FF, 774
slew misses at SS). The run was stopped after these groups, before its
routing, clocks and IR checks ended, to leave the memory to the ECO's
detailed route (section 11).

11. Repair on the routed top (rqs-eco-2 and rqs-eco-3, not finished)
====================================================================

The repair stage was tried again on rqs-route-10 as a trial outside the
flow (flow/rqs/eco_repair.tcl with flow/rqs/clock_eco.tcl, parasitics
from a session of their own, flow/rqs/eco_parasitics.tcl). Its clock
corrections aim at the two clock misses of the sign-off:

- Port skew. The tree builder's clustering hung four leaf buffers of the
  register tree, over the push registers (x 160 to 172 um, y 94 to 204
  um), on branch buffers at the spine's west end (62, 153 um and 67, 141
  um), up to 150 um away. Their registers, among them u_push/occupancy
  and u_push/ready, were clocked 80 to 86 ps after the registers' mean at
  SS, and the long branch wires slowed the other leaves of those branches
  too. Leaves clocked over 40 ps late and over 60 um from their branch
  move to a new branch buffer of their own near them, fed from the net
  that feeds their old branch::

      far leaf clkbuf_leaf_52_clk_root4363_regs: 150.0 um from clkbuf_3_3_0_clk_root4363_regs, registers up to 80.6 ps after the mean
      far leaf clkbuf_leaf_93_clk_root4363_regs: 144.5 um from clkbuf_3_1_0_clk_root4363_regs, registers up to 86.3 ps after the mean
      ...
      far leaves moved: 9 under 6 new branch buffers

- Clock slew. Two ring clock leaves at the east edge reach the ring
  output frame registers with up to 82.6 ps at SS (76.9 ps at TT against
  60 ps). Drivers of clock nets over 55 ps at SS are sized up one step::

      clock net clknet_4_11__leaf_ring_clk_root4364_regs: 79.5 ps at SS, clkbuf_4_11__f_ring_clk_root4364_regs sized to BUFx16f_ASAP7_75t_L

Repair on the extracted parasitics then gave, before routing::

    [INFO RSZ-0034] Found 935 slew violations.
    [INFO RSZ-0038] Inserted 593 buffers in 798 nets.
    [INFO RSZ-0051] Resized 38 instances: 18 up, 0 up match, 0 down, 20 VT
    [INFO RSZ-0032] Inserted 323 hold buffers.
    slow corner after repair, before routing: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
    fast corner after repair, before routing: setup WNS 152.4 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps
    cells new, resized or moved by the ECO: 1105
    nets routed again: 2148

These figures rest on estimates for every net that the stage created
(EST-0027), and are not sign-off's. The incremental global route took 30
minutes. The detailed route, at eight threads beside a sign-off run,
kept the wires of the unchanged nets and still revisited the whole die::

    [INFO DRT-0199]   Number of violations = 29975.
    [INFO DRT-0267] cpu time = 04:05:40, elapsed time = 00:32:22, memory = 27399.82 (MB), peak = 30933.24 (MB)
    [INFO DRT-0199]   Number of violations = 4835.
    [ERROR DRT-1231] Pin u_refill_out/g_slot\[4\].skid_word\[18\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_refill_out/g_slot\[0\].skid_word\[37\]$_DFF_P_/SI does not have access point

The router stopped in its third pass without saving a database. The
trial's next run (rqs-eco-3) routes every signal net from its guides, as
a fresh route does, since the first pass costs as much either way; it was
started beside the sign-off run of section 12, its detailed route held
until that run ended (18:40 UTC). Its passes, at fourteen threads::

    pass         0       1      2      3      4      5      6
    violations   32,720  9,687  8,704  1,982  1,409  1,274  1,081

against 30,286, 8,536, 7,372, 1,077, 590, 307 and 229 for rqs-route-10.
After pass 6, 956 of the 1,081 markers lie in x 160 to 240 um, y 160 to
240 um, the push channel at the spine's centre, where the repair's hold
buffers and the new clock branch buffers were added; most are M2 and M3
end-of-line keep-outs and shorts. The run was stopped by the end of the
working time, before it ended, and saved no database. The 1,105 cells
that repair changed crowd the channel that already set the clean route's
last markers, so the next trial spreads the repair there (hold buffers at
their loads outside the channel, padding around the new buffers) rather
than routing the same crowding again.

12. Sign-off of the clean route (rqs-final-10)
==============================================

The final stage and GDS of commit 9443b33 on rqs-route-10, then the full
sign-off run (``make signoff-rqs``, 78 minutes)::

    PASS  lvs          7 of 7 items passed, 687 s
    PASS  power        4 of 4 items passed, 1729 s
    OPEN  electrical   7 of 13 items passed, 2246 s
    OPEN  slack        23 of 30 items passed, 2247 s
    PASS  drc          3 of 3 items passed, 2326 s
    OPEN  clocks       11 of 16 items passed, 3911 s
    PASS  ir           4 of 4 items passed, 4280 s
    FAIL  routing      6 of 7 items passed, 4700 s
            fail pending/*: nothing fails under the pending row rqs:routing: remove the row
    SIGNOFF FAIL rqs (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Routing, DRC, LVS and IR pass; the routing row of the pending list was
stale and is removed. The figures:

==========================  ====================================================
Check                       Figure
==========================  ====================================================
IR drop                     VDD 1.48% (10.4 mV), VSS 1.32%, VDD_SNS 0.95%,
                            VSS_SNS 0.69%
Power, sustained workload   364.5 mW at TT, 343.3 mW of it in the partitions
Output setup, SS            -30.0 ps, u_bank5/drain_hit[43] to drain_hit[683],
                            9 of 3,216 endpoints
Hold, SS / TT / FF          -25.7 / -29.6 / -30.8 ps, u_push/occupancy[7] to
                            the scan input of u_push/occupancy[10]
Slew, SS                    774 pins over, worst 670.8 ps at output1459/A
Port skew, SS               80.2 ps (limit 55.6), u_push/occupancy[0]
Clock slew, TT              76.9 ps (limit 60), u_ring_top/ring_out_frame[18]
Utilisation                 57.0%
==========================  ====================================================

The hold miss's capture register is clocked 71 ps after its launch
register at FF: its leaf buffer hangs on a branch buffer 129 um away (the
far leaves of section 11). The slew misses are the inputs of the north
output port buffers, driven from the partitions across their rows.

The project's checks on this run: flat timing fails on the top's own
paths (SS setup -36.3 ps, hold -25.7 ps; FF hold -30.8 ps; ring_clk hold
-8.7 ps at FF) and keeps the partitions' inside paths (+7.2 ps hold at
FF); the scan flush passes on all 45 chains and fails on both cut
chains, as it must.

13. Repair stage in the flow (rqs-eco-4)
=========================================

The repair of section 11 replaces the ECO stage of the flow (flow/rqs/eco.tcl
to the incremental global route, flow/rqs/eco_route.tcl for the detailed
route, rules in flow/rqs/eco.mk). Three changes follow from rqs-eco-2 and
rqs-eco-3:

- The detailed route starts from the wires of the unchanged nets again.
  Started that way, rqs-eco-2 left 4,835 violations after its second pass,
  against 9,687 for the route from the guides.
- A changed cell in a 5 um square over 60% full is padded by four sites a
  side before legalisation, as in the placement stage, so that repair
  cells leave the packed rows of the push channel (85 cells padded).
- The nets of the cells beside a changed cell in its row are routed again
  too (1,896 cells, 4,879 nets in all against 2,148), because the router's
  pin access follows a cell's neighbours and rqs-eco-2 stopped on DRT-1231
  at two such scan inputs. If the router still stops on DRT-1231, the make
  rule lists the named pins and runs the detailed route again, at most
  twice, with their nets' wires taken out.

Repair gave the same figures as in section 11 (593 slew buffers, 157 and
38 cells resized, 323 hold buffers, 1,105 cells changed; estimated setup
+5.3 ps at SS and hold +8.0 ps at FF). The incremental global route of
4,879 nets took 2 hours in FastRoute's maze routing, against 30 minutes
for 2,148 nets in rqs-eco-2; the global route database is saved
(6_eco_groute.odb), so the detailed route can start again from it. The
detailed route, at fourteen threads::

    [INFO DRT-0199]   Number of violations = 40784.
    [INFO DRT-0199]   Number of violations = 5379.

In its third pass the router stopped again on DRT-1231, at the same two
scan inputs as in rqs-eco-2, whose nets kept their wires, since neither
register nor its neighbours in the row were changed::

    [ERROR DRT-1231] Pin u_refill_out/g_slot\[4\].skid_word\[18\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_refill_out/g_slot\[0\].skid_word\[37\]$_DFF_P_/SI does not have access point

Both registers sit at x = 8.5 um, beside the west margin's port buffers.
The rerouting of neighbours' nets therefore does not prevent the stop. The
make rule's second attempt started from the saved global route with these
two nets' wires taken out (net17882 and u_refill_out/_05930_). The stage
is now split at the saved global route (eco.mk), so that a detailed route
that is stopped or changed starts again from it instead of from the global
route.

The second attempt went as the first (40,797 and 5,339 violations after
passes 0 and 1) and stopped in its third pass at two other pins, neither
changed by the ECO::

    [ERROR DRT-1231] Pin u_hit_xbar/g_bank\[7\].bank_word\[20\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_land\[0\].u_hit_land/g_entry\[0\].hit_word\[106\]$_DFF_P_/SI does not have access point

Taking out the named nets moves the stop elsewhere, at 65 minutes an
attempt, so the stage no longer keeps any wire: the detailed route starts
every signal net from its guides, as rqs-eco-3 did without a stop in six
passes, and the retry loop is gone. The neighbours' nets are no longer
rerouted in the global route, which did not prevent the stop.

A second global route without the neighbours' nets had been run beside
rqs-eco-4 from the same script otherwise (1 hour 47 minutes, sharing the
machine with rqs-eco-4's router, against 30 minutes for rqs-eco-2). Its
saved global route is the start of rqs-eco-5, the detailed route from the
guides with the repair cells padded.

rqs-eco-5 (commit 1a6c0f4) left, at fourteen threads::

    pass                     0       1
    rqs-eco-5, padded        33,551  9,749
    rqs-eco-3, not padded    32,720  9,687
    rqs-route-10, no ECO     30,286  8,536

The padding of 85 repair cells does not change the first passes, as the
markers of rqs-eco-3 sat in the channel's rows whether or not the new
cells were padded. The run was stopped in its third pass by the end of
the working time and saved no database. Its global route is kept
(6_eco_groute.odb), and the next run of the stage starts from it. The
three routes of the repaired top compare as follows.

==========================  ==============  ==============  ==============
Router violations           rqs-eco-2       rqs-eco-4       rqs-eco-5
==========================  ==============  ==============  ==============
Start                       kept wires      kept wires      guides
After pass 0                29,975          40,784          33,551
After pass 1                4,835           5,379           9,749
Pass 2                      DRT-1231        DRT-1231 twice  not reached
==========================  ==============  ==============  ==============

Not checked: timing after any of these routes, since none ended; the
figures of sign-off remain those of rqs-final-10.

14. Route of the padded repair (rqs-eco-6)
==========================================

rqs-eco-6 is the detailed route of rqs-eco-5's saved global route, started
again from it (commit dfe6cd6, fourteen threads). Passes 0 and 1 repeated
rqs-eco-5 to the figure. The router's counts were::

    [INFO DRT-0199]   Number of violations = 33551.
    [INFO DRT-0199]   Number of violations = 9749.
    [INFO DRT-0199]   Number of violations = 8637.
    [INFO DRT-0199]   Number of violations = 2281.
    ...
    [INFO DRT-0199]   Number of violations = 365.
    [INFO DRT-0199]   Number of violations = 323.
    [INFO DRT-0199]   Number of violations = 301.

The table compares it with the clean route of the unrepaired top.

==========================  ==============  ==============
Router violations           rqs-eco-6       rqs-route-10
==========================  ==============  ==============
After pass 0                33,551          30,286
After pass 2                8,637           7,372
After pass 6                1,371           229
After pass 10               672             125
After pass 14               301             12
Pass time after pass 10     11 to 16 min    3 to 4 min
==========================  ==============  ==============

The count fell by 7% a pass over the last three passes while each pass
took longer, so the run was stopped in pass 15. It saved no database. The
marker report after pass 14 places 268 of the 301 markers in one box of
20 x 25 um (x 195 to 215 um, y 190 to 215 um), at the mouth of the
channel between u_bank1 and u_bank2 where the push wires come down to the
spine. They are shorts and end-of-line spacing on M2 to M6, on the nets of
the push broadcast registers (push_task_a, push_task_b), the held-task
registers and the task returns that pass the box.

The repair added only 63 cells to that box (54 hold buffers and 9 slew
buffers, 4.6 um2; 1,215 cells and 244.9 um2 before, 1,278 and 249.5 um2
after), and the clean route had routed the same box with the cells that
were there before. Two causes remain:

- The incremental global route of the changed nets ran without the
  capacity reductions of the global route stage, because layer
  adjustments are set per session and eco.tcl set only the one for M8. It
  therefore counted every M2 to M7 track in the box as free, and its
  guides for the 2,148 rerouted nets gave no evidence of room. It also
  took two hours.
- 277 of the box's cells are hold buffers, and in the 30 x 30 um square
  around it 282 hold buffers drive held-task D inputs. A query on the
  extracted clean route gives the reason: the held-task registers are clocked
  526 to 530 ps at SS, and the broadcast registers 516 to 526 ps, against
  the registers' mean of 483 ps (318 ps against 293 ps at FF), because the
  tree builder hung the four push clock gates on a chain of five delay
  buffers that runs from x 119 um back east to x 178 um to balance levels.
  push_task then misses hold by 15.8 ps at FF, which hold repair mends with
  a buffer on each held-task input.

The ECO stage is changed at both causes:

- After the repair, every signal wire is taken out and the whole top is
  global routed again at the global route stage's capacities (one file,
  flow/rqs/groute_layers.tcl, now read by both stages), with the same
  options. The full global route of the top took 25 minutes in the stage.
- The buffers of the chain that feed the push clock gates alone are taken
  out, nearest the gates first, while the held-task registers' earliest
  arrival is later than the mean by more than 5 ps. The held-task gates
  keep their own delay buffer, so that the held-task and broadcast
  registers keep their skew, since the paths between them are one
  inverter and had +12.8 ps hold at FF. This replaces the removal of that
  delay buffer alone, which left the held-task registers 9 ps late at FF.

15. ECO stage with the push clock and a full global route (rqs-eco-7)
=====================================================================

rqs-eco-7 runs the changed ECO stage (commit a7c8b50) on the clean route.
The push clock correction took out two buffers of the chain and stopped at
the third, with the held-task registers just ahead of the mean (earliest
arrival, the fast corner's)::

    held-task clock 23.8 ps after the mean at u_hit_xbar/g_bank[6].bank_word[0]$_DFF_P_/CLK, branch driven by clkbuf_leaf_3_clk_root4363
    removed clkbuf_leaf_3_clk_root4363
    held-task clock 6.3 ps after the mean at u_hit_xbar/g_bank[6].bank_word[0]$_DFF_P_/CLK, branch driven by delaybuf_20_clk
    removed delaybuf_20_clk
    held-task clock -8.0 ps after the mean at u_hit_xbar/g_bank[6].bank_word[0]$_DFF_P_/CLK, branch driven by delaybuf_19_clk

The table compares the repair with that of rqs-eco-5, on the same
extracted parasitics. The slack after the repair is the resizer's
estimate, with the new nets on wire load models.

================================  ==============  ==============
Repair before routing             rqs-eco-5       rqs-eco-7
================================  ==============  ==============
Hold at FF before repair          -13.7 ps        -15.9 ps
Worst hold endpoint               u_reset SI      u_refill_alloc D
Hold buffers added                323             138
Cells changed                     1,105           923
Cells padded in full squares      85              49
Cells added to the channel mouth  63              11
Setup at SS after repair          +5.3 ps         +5.3 ps
Hold at FF after repair           +8.0 ps         +8.0 ps
================================  ==============  ==============

The global route of the whole repaired top, at the stage's capacities,
took 13 extra passes and 25 minutes and ended with no overflow::

    Total         10501540       3299767           31.42%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:25:19
    slow corner after ECO global route: setup WNS -53.4 ps TNS -291.1 ps, hold WNS 23.6 ps TNS 0.0 ps
    fast corner after ECO global route: setup WNS 163.4 ps TNS 0.0 ps, hold WNS -3.6 ps TNS -7.8 ps

With no overflow, the router wrote no congestion report, so no map was
drawn for this run. The setup estimate on the global route is worse than
that of the global route stage (-11.5 ps at rqs-groute-19). The worst path, read on the
saved database, runs from refill_req_mask[16] into the allocator's
head_rank[1][30] through two hold buffers that the ECO's hold repair had
put on the input, 94.6 ps of delay between them at SS. The repair judged
their setup cost with the new nets on wire load models, which saw none of
it. The next change to the stage is therefore to keep setup margin in the
hold repair. The hold buffers that the earlier stages put on the held-task
inputs (223 in the channel's mouth) are still in place, although the
registers are no longer late.

The hold miss that those buffers mend is on the clean route already. A
query on its extracted parasitics gives -14.1 ps at FF from
refill_req_mask[17] to head_rank[1][4], with the allocator's registers
clocked 528 ps at SS and 330 ps at FF against the mean's 483 ps and
293 ps, and +35.3 ps setup at SS into head_rank[1][30]. The clean route
had mended it with one buffer on the short branch (hold17205, after the
XNOR gate), and the ECO's buffers went onto the segment that the long
branch shares. Not checked: whether a setup margin in the hold repair
moves its buffers onto the short branches, and whether the hold buffers
on the held-task inputs can be taken out now that their registers are no
longer late.

The detailed route was started from this global route to judge the
channel's routability, although its timing will need another repair. Up
to the end of the working time it left, at fourteen threads:

==========================  ==========  ==========  ============  ==========
Router violations           rqs-eco-7   rqs-eco-6   rqs-route-10  in the box
==========================  ==========  ==========  ============  ==========
After pass 0                30,695      33,551      30,286        --
After pass 1                8,329       9,749       8,536         --
After pass 2                7,734       8,637       7,372         1,951
After pass 3                1,312       2,281       1,077         --
After pass 4                672         1,765       590           536
After pass 6                378         1,371       229           324
After pass 8                305         973         183           --
==========================  ==========  ==========  ============  ==========

The last column counts rqs-eco-7's markers in the box of the channel's
mouth (x 195 to 215 um, y 190 to 215 um). The same count for
rqs-route-10 after passes 2, 4 and 6 is 1,800, 408 and 128. The first
passes now follow the clean route, but the markers that remain still lie
in the box, and the fall from pass 7 to pass 8 was 3%. Passes 9 to 13
then left 291, 114, 115, 107 and 89 violations, against 125 after pass 10
and 12 after pass 14 for rqs-route-10. The run went on past this record,
which has no figure after pass 13.

16. Detailed route of rqs-eco-7's global route to its end (rqs-eco-8)
=====================================================================

rqs-eco-8 routes rqs-eco-7's saved global route again from its first
pass, at the same fourteen threads, since the working time had ended in
pass 14. Passes 0 to 13 repeated rqs-eco-7's counts exactly. The router
spent 26 minutes on pass 14, on one thread, because 73 of its 77 markers
lay in a 20 um square at the push channel's mouth (x 200 to 210 um, y 190
to 210 um), mostly M3 spacing and M2 and M4 end-of-line rules beside the
push clock net and the held-task inputs. It then cleared them and ended
after pass 27 with no violation, in 2 hours 54 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:39:40, elapsed time = 02:54:04, memory = 23276.25 (MB), peak = 30176.49 (MB)

==========================  ==========  ============
Router violations           rqs-eco-8   rqs-route-10
==========================  ==========  ============
After pass 10               114         125
After pass 14               77          12
After pass 19               27          0
After pass 21               18          --
After pass 27               0           --
==========================  ==========  ============

The stage's extraction of the routed database gave, against the clean
route it started from::

    slow corner after the ECO route, extracted: setup WNS -21.7 ps TNS -72.8 ps, hold WNS 11.6 ps TNS 0.0 ps
    fast corner after the ECO route, extracted: setup WNS 159.4 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -43.9 ps

=======================  ============  ============
Extracted slack          rqs-route-10  rqs-eco-8
=======================  ============  ============
Setup at SS              -29.4 ps      -21.7 ps
Setup TNS at SS          -104.9 ps     -72.8 ps
Hold at SS               -25.7 ps      +11.6 ps
Hold at FF               -30.8 ps      -10.9 ps
Hold TNS at FF           -482.9 ps     -43.9 ps
=======================  ============  ============

Two causes remain. The worst setup paths run from u_bank5 to the north
drain pins (drain_hit[658], -21.7 ps): the partition's output reaches the
top 759 ps into the cycle, and the top's wire to the pin, over the north
row, where only M7 is free, takes 358 ps, of which 228 ps lie between the
last repeater and the port buffer. The repair had brought these paths to
+5.3 ps on the extracted wires of the clean route, and the new route lost
27 ps on them. The other setup path (refill_req_mask[17] to head_rank[1][30],
-20.5 ps) and most hold misses at FF (trav_valid[1] into the landing
FIFO's count, -10.9 ps; refill_req_mask into the allocator, -6.0 ps) end at
registers without a clock gate, clocked up to 78 ps after the reference
register at FF.
