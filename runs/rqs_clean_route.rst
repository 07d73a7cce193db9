.. ============================================================================
.. rqs_clean_route.rst: the top's route after the pin rework
.. ============================================================================

==================================================================
rqs-groute-14 and rqs-route-5: the top's global and detailed route
==================================================================

These runs take the clock tree of rqs-cts-9 (commit 5e82c81) through
global and detailed routing.

1. Global route (rqs-groute-14, commit f396fc0)
===============================================

rqs-groute-13 had ended with 349 overflow at the specification's first
reductions (record rqs-place-8 to rqs-groute-13, section 3). This run
takes the lighter reductions of rqs-groute-12 (30, 20, 20, 10, 10 and 10%
on M2 to M7), with M7 reduced over the whole die, and drops the move of
hold buffers onto their loads.

The move was tried against its removal on the same clock tree. Without
it, setup after the tree was +5.1 ps at SS, against -1.7 ps once the 599
buffers had moved, and repair then inserted 87 hold buffers instead of 9.
Slew repair inserted about 560 buffers in either case, so the move caused
none of it. Since the clock at the port registers was balanced (rqs-cts-9)
the move no longer pays, and it is removed.

The global route ended without overflow after 30 minutes::

    M2   1623916   622808   38.35%   0 / 0 / 0
    M3   2265754   768480   33.92%   0 / 0 / 0
    M4   1700869   731398   43.00%   0 / 0 / 0
    M5   1843851   450222   24.42%   0 / 0 / 0
    M6   1517785   547281   36.06%   0 / 0 / 0
    M7   1549168   168185   10.86%   0 / 0 / 0
    Total                            0 / 0 / 0

With global-route parasitics the slack fell from the placement estimate.

==========  ============  ===========  ==========
Corner      Setup (ps)    Hold (ps)    Hold TNS
==========  ============  ===========  ==========
after tree  +5.1          +10.0 (FF)   0
SS          -14.1         -20.7        -871.8
FF          +155.8        -18.9        -923.1
==========  ============  ===========  ==========

The worst setup path runs from ``scan_in[21]`` into ``u_bank3`` (scan
enable is left free in the flow), the next from ``refill_req_mask`` into
the allocator's head ranks (-5.5 ps). Every hold miss is on a
``push_task`` input into ``u_push/held_task``, whose clock arrives at
352.8 ps at FF against 292.5 ps for the registers' mean: the held-task
clock gates' branch is 60 ps late once its wires carry routed
parasitics, after it stood within the mark on placement estimates.

The late branch has two causes. The reference register of the port
budgets is timed with the early derate and the held-task registers with
the late one, which is about 30 ps of the 60 ps at 300 ps of insertion.
The rest, 18.7 ps on nominal arrivals, is the branch itself: a delay
buffer of 14.4 ps (``u_push/delaybuf_18_clk``) ahead of the two gates,
which the tree had added to balance levels. The ECO stage now takes that
buffer out when the branch is later than the mean by more than the
buffer's delay. A trial on this database removed it and ran without
error; its slack is judged on the extracted route.

2. Detailed route (rqs-route-5)
===============================

The router ran from rqs-groute-14 at twelve threads without an iteration
cap. Its first pass took 45 minutes (peak 27.7 GB) and left::

    [INFO DRT-0199]   Number of violations = 31778.
    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl        0      0      0      0    365      0    577      0    358      0    228      0
    EOL              0   1098      0    424      0    431      0    141      0    101      0     22
    Metal Spacing  190    618      0   2297      0    922      0    285      0    577      0    121
    Recheck         11   2661      0   2117      0   1411      0    551      0    165      0     31
    Short            0   1981    129    767     19   1294     58    591     36    857      8    197
    eolKeepOut       0   5224      0   1350      0   2326      0    762      0    406      0     71

Each later pass took less time, and the count fell every pass.

=====  ===========  ==========
Pass   Violations   Time
=====  ===========  ==========
0      31,778       44.8 min
1      9,864        55.3 min
2      8,953        25.3 min
3      2,028        19.7 min
4      1,359        10.6 min
5      1,026        9.2 min
6      958          9.3 min
7      821          7.5 min
8      657          7.4 min
9      543          9.1 min
10     200          6.0 min
11     171          9.7 min
12     170          18.5 min
13     154          17.3 min
14     149 at 70%   stopped
=====  ===========  ==========

From pass 10 on, the count fell by fewer than 30 a pass while the passes
grew longer again (18.5 and 17.3 minutes for passes 12 and 13). The run was stopped in pass
14, at 149 violations, when the working time ran out, and the router
writes its database and marker report only at its end, so neither the
routed database nor the places of the last markers were kept. The first
pass's markers were spread over M2 to M6 with no layer or rule standing
out, and the global route had no overflow, so nothing points to a
capacity fault. The route stage now writes its marker report every
second pass and runs at fourteen threads, so that a stalled tail can be
read and its nets torn up and routed again from the saved global route.
