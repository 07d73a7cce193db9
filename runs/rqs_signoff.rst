.. ============================================================================
.. rqs_signoff.rst: the top's first run to GDS and sign-off
.. ============================================================================

====================================================
rqs-route-3: the top's first run to GDS and sign-off
====================================================

The top was taken from its global route (rqs-groute-5) through a detailed
route that stops after the router's first pass, fill, extraction and the
GDS merge, at commit 9504712. The sign-off command then ran on it to its
verdict in both modes, followed by the project's flat timing, scan flush
and sensor supply checks. The run shows every class of fault that the
layout still has. It is not a candidate for sign-off.

1. Route, fill and stream-out
=============================

The router's first pass repeated rqs-route-1 exactly and took 40 minutes at
twelve threads. The final stage placed the fillers, extracted 53,897 nets
and wrote the views, and the GDS merge reported no orphan cells.

=============================================  ==========================
Figure (rqs-route-3)                           Value
=============================================  ==========================
Router violations after the first pass         101,852
Routed length, vias                            1,840,795 um, 925,027
Detailed route time, peak memory               40 min, 27.2 GB
Setup WNS / TNS at SS (flow, extracted)        -45.1 ps / -264.9 ps
Hold WNS at SS / FF (flow, extracted)          -20.0 ps / -13.9 ps
Pins over the 320 ps slew limit at SS          1,701
=============================================  ==========================

The routed top is in runs/rqs_routed.png (partitions grey, the sensor red,
the refill logic blue, the push registers green, the landing FIFOs and
crossbar orange).

2. Sign-off by class
====================

The sign-off command (version 1.6d, eight jobs, 2 hours 18 minutes) gave
SIGNOFF FAIL. Fourteen checks failed only because their rows in the
pending list still said "not run" while the check now passed: equiv, rtl,
structure, placement, macros, grid, antenna, power, corners, parasitics,
sdc, constrained, exceptions and levels. The checks lock, size, design,
bench, coverage, mutants and goals passed. The open checks and their
figures are listed in the table.

==========  ====================================================================
Check       Figure
==========  ====================================================================
routing     116,316 markers in 42 rules: 27,388 shorts, M2 shorts 13,417,
            M2 and M4 end-of-line keep-out 12,726 and 10,783
drc         13,005 markers in 23 judged rules (M4 bends 3,776, M4 spacing
            3,232 and 2,983, V4 spacing 788), on 252 of 1,260 windows
lvs         1,508 shorts, one of them joining VDD, VSS and VSS_SNS
slack       setup -43.4 ps at SS (push_task[116] to u_push/held_task[116],
            7 endpoints), output setup -41.6 ps (trav_stop[7]); hold -19.9 ps
            at SS and -12.8 ps at FF (35 and 30 endpoints)
electrical  1,701 pins over the slew limit at SS, worst 957.7 ps at
            u_push/held_task[338]/D
clocks      port skew 59.9 ps against 55.6 ps at SS (u_push/occupancy[0]),
            25 of 6,038 port registers over
ir          VDD 5.40% (37.8 mV in u_bank0) and VSS 5.29% against 2%
gatesim     the synthesised netlist fails every run from the third random
            start (section 5); the final netlist passes every run
crossings   the shift-mode entry for the outside resets matched nothing,
            because shift mode is not searched (section 5)
record      no figures recorded for the top
==========  ====================================================================

3. Own checks on the result
===========================

The flat timing script read the final netlists of both levels with the
sign-off runs' parasitics (eight partition copies, one session a corner,
about 4.5 minutes and 2.7 GB each). The partitions' own paths keep the
slack that they have alone, so every miss lies on the top.

======  ==================  ==================  =================  =================
Corner  Setup WNS (TNS)     Hold WNS (TNS)      Into partitions    Inside partitions
======  ==================  ==================  =================  =================
SS      -46.5 ps (-312.3)   -25.1 ps (-487.9)   -11.6 / +70.8 ps   +336.5 / +28.3 ps
TT      +76.5 ps            -15.8 ps (-150.3)   +236.6 / +40.6 ps  +549.9 / +15.8 ps
FF      +138.8 ps           -13.9 ps (-182.9)   +384.4 / +21.9 ps  +658.1 / +7.2 ps
======  ==================  ==================  =================  =================

The scan flush of the final top, with the partitions' chains spliced in at
their scan ports, passed on all 45 chains in Verilator. With one top chain
and one partition chain cut, it failed on exactly those chains (1,302 and
494 mismatching bits). Its cut runs had first stopped on two netlists of
the same file name, so the script now names its copies by position.

The sensor's quiet supply dropped 6.68 mV (0.954%) on VDD_SNS and 4.85 mV
(0.693%) on VSS_SNS at the sensor's pins, against 1%, from the sign-off
voltage files. The check failed as it must with one rail's files missing
and with 7 mV added to VDD_SNS.

4. Causes
=========

The shorts, spacing and bend markers in routing, drc and lvs all come from
the router's unfinished first pass. They gather where the channels between
partitions meet the spine's edges (x near 100, 200 and 320 um, y near 95
and 200 um), which the usage map of rqs-groute-5 already showed as its
busiest tiles. The global route had no layer adjustment, so it counted
every track as free and reported no overflow there.

The slew misses and most timing misses come from the hold buffers that the
global-route stage moves onto their loads. Each moved buffer leaves its
wire to the old driver, often a BUFx2 input buffer or the port itself, and
no repair followed the move. The worst slews sit on the push task
registers behind the held-task clock gates, whose clock arrives 49 ps
after the registers' mean, so the same ports miss hold by up to 19.9 ps
at SS. The trav_stop outputs miss setup because an SDFHx1 drives an 18 fF
wire from its QN pin (230 ps of slew) and the register is clocked 37 ps
late.

The supply drop is the top's grid, not the partitions' (0.68% alone). Each
partition draws 42.8 mW in the sustained workload, 364 mW for the unit, or
2.9 W/mm2 over the die. The bumps are 1.6 x 16 um sources on the M9 straps
at a 40 um pitch, and the worst drop lies at the west edge of the corner
partitions, farthest from the bumps of the first column at x = 40.8 um.

5. Random starts and the crossings entry
========================================

From its third random start, every run of the synthesised netlist stopped
at 3.0 ns on the assertion no_underflow of u_bank0's prefetch buffer. The
partition's reset reaches it through two registers after the top's reset
synchroniser, all of which start in a random state, so the reset can pulse
high and then low in the first four cycles, before the real reset arrives.
A pulse of that kind arms the assertions, which then judge random state.
The arm flag now waits for four reset cycles in a row, longer than any
such pulse, and synthesis still drops it. The partition's netlist came out
bit for bit the same, but the top's changed in 19,640 lines, because ABC
maps the top in another order. Equivalence against the RTL passes on the
new netlist.

On that netlist every run failed from the second random start on "sample
request held for more than one cycle". The bench's sensor model counts
long requests from time zero, and the sample request register holds its
random start value until the reset acts. The bench now clears that count
once the first reset is done. With both changes, the sign-off gate-level
simulation passed all 24 runs (synthesised and final netlists, three random
starts and all ones each), and the bench passed all 16 of its runs.

The crossings entry of scheme "other" for rst_n and ring_rst_n in shift
mode was removed. Sign-off does not search shift mode, so the entry could
match nothing, and the crossings check then passed.

6. Global route with layer adjustments
======================================

Two trial global routes outside the flow started from the rqs-cts-4
database with layer adjustments of the kind that the partition's flow
uses (M2 0.5, M3 and M4 0.3, M5 to M7 0.15). The second (rqs-groute-7)
also repaired slew, setup and hold after the hold buffer move. At the
placement estimate that repair gave hold +10.0 ps at FF and setup -23.5 ps
at SS, only on u_bank3/scan_in[1], with 294 repair buffers and 317 hold
buffers. A hold margin of 20 ps had instead asked for 8,802 hold buffers
and was dropped.

The first (rqs-groute-6) ended after all 50 extra passes against
overflow, in 3 hours 25 minutes, with this report:

.. code-block:: text

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        1142044    610714      53.48%       7 /  1 / 3204
   M3        2032382    995149      48.96%       1 / 14 / 4888
   M4        1502585    881875      58.69%       8 /  1 / 654
   M5        1799775    704551      39.15%       0 / 14 / 1002
   M6        1328962    567749      42.72%       6 /  0 / 335
   M7        1036632    184690      17.82%       0 /  8 / 369
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 10,452 overflow, 8,863 lie in routing cells with no capacity at
all, and nearly all of it lies between y = 200 and 240 um, along the north
row's spine edge and inside the partitions above it: at the west margin
(x under 40 um), around the centre channel (x = 180 to 240 um) and at the
east margin. The buses between the spine and the north pins (the push tasks
coming down and the drain records of both rows going up) pass the
channels' mouths on M3 and M5 and spill into the partitions, where only M7
is free, while M7 carries 17.8% of its capacity over the whole die. The second
trial ended the same way after its 50 extra passes, in 3 hours 50 minutes,
with 10,586 overflow (M3 4,775, M2 3,122, M5 1,274).

7. Rebuild from the new synthesis
=================================

The top was rebuilt from its remapped synthesis with the flow unchanged.
Placement (rqs-place-7) ended at +10.2 ps at SS, as rqs-place-6 had at
+11.1 ps. After the clock tree (rqs-cts-5) the offset between the
registers' mean and the partition pins was 259.0 ps at SS, and setup
missed by 30.0 ps at SS on scan_in[21] into u_bank3's scan input, as in
rqs-cts-4. Hold repair stopped short of its margin (RSZ-0064) and left
-26.4 ps at FF, on scan-input paths of the crossbar's registers and on
refill_req_mask ports into next_mask, where rqs-cts-4 had left -7.2 ps.

The global route (rqs-groute-8, commit a7b64a6) moved 594 hold buffers
onto their loads and then repaired 281 slew misses with 310 buffers and
the hold misses to +10.0 ps at the placement estimate, before routing
without layer adjustments with no overflow. The stage took 41 minutes. On the global
routes, setup misses by 26.3 ps at SS (TNS -152.3 ps, scan_in[18] into a
partition's scan input, then the refill stall into u_bank7 at -19.6 ps)
and hold by 5.4 ps at FF (push_task ports), against -25.5 ps and -12.6 ps
for rqs-groute-5 before the repair.

The same flow then took the rebuilt top through the router's first pass,
fill, extraction and GDS (rqs-route-4, commit 2d33678): 102,488 router
violations, setup -61.3 ps at SS and hold -19.6 ps at SS and -12.5 ps at
FF on the extracted routes, and 1,202 pins over the slew limit, worst
1,051.6 ps at u_push/held_task[128]/D. The repair before routing did not
reach the long push task wires, whose routed length the placement
estimate misses. Sign-off has not yet run on this database.

8. What the next run must do
============================

The global route needs room where the north-going buses leave the spine
before the layer adjustments can hold: M7 over the north row must take
them, through more M7 tracks between the top's M7 straps or through pins
and buffers that bring the buses onto M7 at the spine's edge. The repair
after the hold buffer move is now part of the global-route stage (commit
a7b64a6). Hold repair after the clock tree must reach its margin again
on the rebuilt top. Once the route is clean, an ECO stage on the routed
database mends the remaining slew and hold misses. The top's grid needs
wider or denser M8 and M9 straps, or more bump sites, to bring the drop
under 2%.
