.. ============================================================================
.. rqs_closure.rst: the top's pin plan, grid and global-route capacity
.. ============================================================================

===========================================================================
rqs-place-8 to rqs-groute-13: the top's pin plan, grid and routing capacity
===========================================================================

The top's first routes (rqs-route-3, rqs-route-4) stopped after the
router's first pass, and global routes with layer adjustments had not
converged. These runs change the pin plan, the placement rows, the grid
and the global router's capacities, and judge each change at global route.
The plan change was reviewed before its trial (design review, R25 to R28),
and the trials found two more faults (R29, R30).

1. Pins, strips and grid (rqs-place-8, commit 434c640)
======================================================

The north pins were moved over the partition pins that they serve, the
west and east pins into the spine's height, a 2.16 um pin-access strip
was kept free of cells along every partition's spine edge, every other M7
strap pair over the push window was stopped at the spine, output registers
of the top were held at their pins, and the M8/M9 mesh became 2 um straps
every 3 um with single-rail bump footprints. Two attempts failed before
placement ran.

- With the strips made at the floorplan, global placement diverged in the
  ring unit's small stretch (``GPL-0305``); the placer counted every
  blockage's area against each stretch (fixed area 2,533 um2 against a
  region of 1,400 um2). The strips are now made after global placement.
- Taps stood in the strips and failed ``check_placement`` (``DPL-0033``);
  the tap halo is now 2.16 um.

Placement gave +10.5 ps at SS, and 78 output registers and their
inverters stood at their pins.

2. Clock tree (rqs-cts-6 to rqs-cts-9)
======================================

Levels are now balanced across the clock gates (``-balance_levels``),
which raised the registers' mean insertion from about 450 ps to 545 ps.
The partition trunk is trimmed to the partitions' 258 ps insertion by
delay buffers ahead of it.

=========  =================================  ========  ============  ===========
Run        Trim                               Offset    Setup at SS   Hold at FF
=========  =================================  ========  ============  ===========
rqs-cts-6  BUFx12 at the driver, 53.7 ps      223.1 ps  -10.2 ps      -8.3 ps
rqs-cts-7  BUFx12 at the trunk's pin, 22.2    254.4 ps  -0.9 ps       -14.5 ps
rqs-cts-8  same, on rqs-place-9               239.3 ps  +1.4 ps       +8.2 ps
rqs-cts-9  a step away from the mark undone   251.2 ps  +5.6 ps       +6.6 ps
=========  =================================  ========  ============  ===========

The figures are after the stage's repair, from the flow's placement
estimates. rqs-cts-8 started at 264.8 ps, 6.8 ps over the mark, and one
22.2 ps step overshot to 242.6 ps; rqs-cts-9 keeps the nearer of the two.
Port skew has not been measured on these trees; sign-off's clocks check
will judge it.

3. Global-route trials
======================

Each trial ran two passes of the global router with congestion allowed
(clock non-default rules removed, so that the router did not restart for
each of the 132 clock nets that carry one), to read where the overflow
stands before a full run. Overflow is the router's total over M2 to M7.

=============  ===========  ==============================================  ==========
Trial          Placement    Change                                          Overflow
=============  ===========  ==============================================  ==========
rqs-groute-9   rqs-place-8  layer reductions of the specification           196,715
rqs-groute-10  rqs-place-9  no rows beside the partition rows               185,347
(same)         rqs-place-9  as above, with layer assignment by resistance   185,313
rqs-groute-11  rqs-place-9  M8 a routing layer without capacity             57,679
rqs-groute-12  rqs-place-9  as d, lighter reductions, 20 passes             0
=============  ===========  ==============================================  ==========

In rqs-groute-9, 80% of the overflow lay in routing cells inside the
partitions, on the nets of repair buffers and tie cells that legalisation
had put into the channels' mouths (``max_length8214`` at (209, 212) drove
the push bits of ``u_bank0`` and ``u_bank1`` through ``u_bank1`` on M4).
The rows beside the partition rows are now removed (R29).

In rqs-groute-10, M3 carried 116,581 of the overflow and M7 was 7.8% used.
The routed guides put 73 mm of vertical wire on M3 inside the partitions
and 3.7 mm on M7. The router's own capacity map showed every M7 track over
the partitions taken before any wire, also with the top's M7 straps
removed over ``u_bank3``. A test with one partition and two buffers
reproduced it: the router blocks the layer above a macro's highest
obstruction, fully when that layer is its top layer and 5 of 9 tracks in
each routing cell otherwise. M8 is now a routing layer of the global
router without capacity, and the detailed router stops at M7 (R30).
rqs-groute-11 then had 24,945 overflow on M6, at the spine's edges and inside
the south partitions, on ``hit_data`` and ``task_data``, and vertical
overflow on M7 in the north windows, where the router now counts about
4.5 tracks per um against the 5.4 to 9.1 that the windows needed. Its
congestion map is runs/rqs_groute_m8_congestion.png (red horizontal, blue
vertical overflow, over the placement).

rqs-groute-12 took the pin plan of rqs-place-9 with M2 to M7 reduced by
30, 20, 20, 10, 10 and 10% and ran 20 passes: no overflow, in 30 minutes.

The pins were then spread over most of each partition, with the push pins
over the centre channel on M3, M5 and M7, and the M7 reduction kept to
the spine (commit 5e82c81; rqs-place-10 +11.8 ps, rqs-cts-9 above).
rqs-groute-13 routed that placement at the specification's reductions
with 50 passes and ended with overflow::

    M5   1799812   724057   40.23%   0 / 15 /  68
    M6   1328962   491058   36.95%   5 /  0 / 204
    M7  13922333   212168    1.52%   0 /  6 /  37
    Total                            10 / 25 / 349
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 310 overflow that the congestion report lists, 248 stand at the
north row's spine edge (y 210 to 215 um), 150 of them in routing cells of
no horizontal capacity that straddle the edge, on single push and drain
nets (``net413`` at (214.3, 210.9)). The M7 resource of 13.9 million, against
1.55 million in rqs-groute-12, came with the region adjustment that
reduced M7 in the spine alone; that adjustment is dropped. The next
global route (rqs-groute-14, record of the top's clean route) takes the
lighter reductions of rqs-groute-12.

4. Detailed route
=================

The router's layer options are deprecated in this OpenROAD
(``DRT-0509``); it takes its layers from ``set_routing_layers``. A
detailed route of rqs-groute-12 at eight threads, without an iteration
cap, ended its first pass with 25,933 violations in 36 minutes (peak
25.9 GB), against 102,488 after the first pass of rqs-route-4. Its second
pass stood at 17,859 at 40% when the session ended, which stopped it.

5. ECO stage
============

The ECO stage was tried on rqs-route-4's routed database. Extraction gave
the flow's figures (setup -61.3 ps, hold -12.5 ps at FF, 1,202 slew
misses). Repair found 891 slew misses, inserted 553 buffers and resized
208 cells, inserted 35 hold buffers on 192 endpoints, and changed 1,079
cells, whose 1,112 nets lost their wires. ``global_route -end_incremental``
then ran for 70 minutes in FastRoute's maze routing of those nets and was
stopped; the first-pass route's congestion, with no layer adjustments,
lies under it. ``sta::max_fanout_violation_count`` crashed with signal 11
in ``CheckFanouts`` and is not used. The stage has not run on a clean
route.

6. Supply drop of the grid
==========================

The drop of the grid was analysed without cells, with each partition
drawing 42.8 mW, at the sign-off analysis's layer resistances.

=============================================  ==========
Grid                                           Worst VDD
=============================================  ==========
first mesh (sign-off of rqs-route-3, cells)    37.8 mV
2 um mesh, V6 at 0.34 um                       14.4 mV
same, single-rail bump footprints              14.7 mV
same, the router's default V6 pitch            13.4 mV
same, M6 given no resistance                   3.6 mV
=============================================  ==========

The worst point is the partition's own: the analysis draws each
partition's current from the centres of its supply pin shapes, which the
abstract gives as one shape per M6 strap and a small square at its west
end, so the current enters every strap at two points and runs along the
partition's 0.288 um M6 to the top's V6 cuts (specification, section
11.1). Short M7 straps over those two points read 10.6 mV but suit the
analysis rather than the layout and were not adopted. The drop stays open
at 2.1% (14.7 mV against 14 mV) until the partition's abstract cuts its M6
pins at the top's straps.

A later trial cut each M6 supply pin of the abstract into abutting
pieces, rebuilt the top's grid with it (the same 1,965 M6 to M7 via
arrays per net) and ran the same analysis.

==========================================  ==========  ==========
Partition pins                              Worst VDD   Worst VSS
==========================================  ==========  ==========
as written (two shapes per strap)           14.7 mV     12.6 mV
pieces of 5.45 um                           4.3 mV      3.5 mV
pieces of 2.72 um                           3.7 mV      3.3 mV
==========================================  ==========  ==========

The analysis joins every pin shape of a partition to one node, so finer
pieces move the figure towards the one with M6 given no resistance
(3.6 mV): the result still depends on the piece length, and neither end
is the real drop. Pieces at the partition's own M5 strap pitch of 5.4 um,
where its current leaves M6, are the closest model of the layout, and
read 0.62%. With them the top's own grid at the west edge (4.1 mV) sets
the worst point. The cut abstract changes the partition's LEF, so the top
is rebuilt from its floorplan when it is adopted; it has not been yet.
