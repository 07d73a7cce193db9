.. ============================================================================
.. rqs_place.rst: first placement attempt of the top
.. ============================================================================

=========================================
rqs-place-1 and 2: placing the top level
=========================================

The top was synthesised with the partitions and the sensor as black boxes
(30,124 cells) and placed on a 399.12 x 293.92 um die drawn from the placed
partition's outline. Its log was overwritten by later runs, so the figures
below are the ones read from it at the time.

1. Placement did not converge with four logic regions
=====================================================

Timing- and routability-driven global placement with four fenced regions for
the west, centre and east units and the ring controller diverged after about
30 minutes (GPL-0305). Plain global placement at a density of 0.6 finished
in four minutes, but detailed placement with the regions ran for more than
13 minutes and was stopped, so no placed database was written. The next run
replaces the fences with guidance that legalisation can honour.

2. Timing missed by the allocator's input path
==============================================

After ``repair_timing`` the worst slack was -172.0 ps (from -329.6 ps), with
12 failing endpoints and an endpoint TNS of -1,520 ps. Every failing endpoint
was in the request buffer of the allocator (``next_lanes``, ``head_lanes``).
Timed alone, the reservation loop had 292 ps of slack, while the path from
``refill_req_mask`` (444 ps into the cycle) through the 32-lane popcount had
13 ps before placement and could reach at most 86 ps with forced repair.

The allocator now stores each lane's rank within its group of eight,
computed by a three-level prefix tree as the request enters the buffer, and
the reservation subtracts per lane with no prefix count in the loop.

=================================  ===========  ===========
Allocator alone at SS (ps)         Before       After
=================================  ===========  ===========
Reservation loop                   291.6        297.5
Lane positions                     258.8        400.8
refill_req_mask input, repaired    85.6         270.3
Flops                              150          234
=================================  ===========  ===========

The bench passes on the new allocator, and two million random cycles in
lockstep with the old one showed no difference at any output.

3. Second placement: guidance instead of fences
===============================================

The detailed placer treated every region as a fence for the cells outside
it, and the four regions covered nearly the whole spine, so about 9,500 port
and repair buffers had to be searched out of them one by one. The regions now
guide global placement only and are removed before repair, and
``detailed_placement -max_displacement {20 10}`` finishes in seconds with an
average move of 0.6 um. The units still stand where the data flow puts them:
request buffer, allocator and output stage west, push and reset centre, ring
controller and sensor interface west of the sensor, landing FIFOs and
crossbar east.

Most of the -172 ps was placement. The placer had pulled the buffer of the
``refill_req_mask[0]`` port about 150 um towards the allocator, which left
30.9 fF on the pin net. Port buffers are now held at their pins during global
placement. The reset unit, which belonged to no region, is now at the centre.

The first global route overflowed by 68,114, 60,625 of it on M3, in stripes
at the M7 strap pitch over banks 0, 1 and 3 and in the west margin. Over a
partition only M7 runs vertically, and north pins under M7 straps had no
track to come down on. North pins now use strap-free M7 tracks only, and the
2,133 west pins cover the spine's end and 15 um beside each row.

=================================  ==============  ==============
Figure                             rqs-place-1     rqs-place-2
=================================  ==============  ==============
WNS at SS after placement (ps)     -172.0          +8.9
TNS (ps)                           -1,520          0
Legalisation                       over 13 min     seconds
Global-route overflow              68,114          0
Standard cells                     --              43,478
SLVT share                         --              22.0%
Spine cut east of bank 0           --              3,157 wires on 7,708 tracks
Spine cut over the sensor          --              2,738 wires on 7,708 tracks
=================================  ==============  ==============

The worst path after the second placement runs from ``refill_req_mask[0]``
into the allocator's ranks with +8.9 ps. Only the ideal-clock slow corner
was timed; the clock tree, hold and routing of the top have not run.

4. Scan at the top and the first clock tree
===========================================

Run rqs-place-3 (commit 86883dd) adds the top's scan insertion: 10,107 flops
become scan flops and five chains are stitched (four of about 2,495 flops on
``clk``, one of 128 on ``ring_clk``). ``scan_en`` reaches every SE pin, which
alone gave -1,634 ps until the flow cut it from timing (sign-off holds it
constant in each mode). The placement then ends at -86.9 ps and -158.5 ps
TNS, from two paths only.

=============================================  ==========
Path at SS, placement parasitics               Slack (ps)
=============================================  ==========
end of chain 3 to ``scan_out[3]``              -86.9
end of chain 1 to ``scan_out[1]``              -71.5
every other path                               +9.7 or more
=============================================  ==========

The chains end far from their pins on the south edge, and the limits time
``scan_out`` against the core clock with a 500 ps budget in functional mode,
so a false path is not open to the flow. The next run orders each chain so
that it ends beside its pin.

The first clock tree (rqs-cts-1) put the partitions on the builder's macro
tree, and the builder added 98 buffers to balance them against the top's
registers. Delay added at the macro tree's root moved the clock gates too,
since they hang on that tree, and left the registers at 894 ps of insertion
at SS against 636 ps at the partition pins. The offset of 259 ps matched the
partition's own insertion of 258 ps, but the insertion was far too large:
before repair, setup was -800.1 ps and hold -236.7 ps at SS. That run was
stopped. A second attempt, which trims each partition's clock pin with its own
buffers, stopped with a segmentation fault inside ``insert_buffer`` while it
named the new cells; the closing notes report the same crash without
``-buffer_name`` and ``-net_name``. No clock-tree database of the top exists
yet.

5. Chains looped from the centre channel
========================================

Run rqs-place-4 stitches the top's chains from the centre channel, where
their pins now stand: the flops of each clock domain are cut into wedges of
near equal count by their angle from the channel's mouth, and each wedge is
ordered by rings of distance from there, taking every second flop on the
way out and the others on the way back, so that both ends should lie at the
mouth. The ``clk`` chains are timed in functional mode with
500 ps outside the unit, the ``ring_clk`` chain with the ring ports. Each
clock port gets a BUFx16f root buffer at its pin.

=============================================  ==========
Figure                                         rqs-place-4
=============================================  ==========
WNS at SS after placement (ps)                 +8.4
TNS (ps)                                       0
Standard cells after placement                 43,817
SLVT share                                     21.7%
Chain ends from the hub (um), chains 0 to 4    112.5/116.7, 9.2/22.2, 116.4/117.8, 120.8/121.2, 5.7/6.1
=============================================  ==========

The run was made at commit 04dffcc; the partition views were those of run
qbank-route-2. Three of the four ``clk`` chains still end more than 110 um
from the hub, against the aim of the ordering, and the cause has not been
traced; their ports meet the 500 ps budget all the same.
