.. ============================================================================
.. rqs_place.rst: first placement attempt of the top
.. ============================================================================

=====================================
rqs-place-1: first top placement
=====================================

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
