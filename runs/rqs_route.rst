.. ============================================================================
.. rqs_route.rst: the top's clock tree, global route and first detailed route
.. ============================================================================

==============================================
rqs-cts-2 to rqs-route-1: the top's route runs
==============================================

The top was first taken from its placement (rqs-place-4, commit 04dffcc,
with the partition views of qbank-route-2) through the clock tree and global
route with repair, and its detailed route stopped in pin access (sections 1
to 4). A rebuild on the mended sensor abstract and the partition views of
qbank-route-4 followed (sections 5 to 11), up to a first detailed route.

1. Clock tree
=============

The partition pins are cut from ``clk`` before the tree is built, and a
hand-built trunk of three levels at y = 161.1 um (the sensor's top edge plus
4 um) feeds them from the centre channel: root at x = 208.5 um, halves at
105.5 and 311.5 um, columns at 54, 157, 260 and 363 um. The registers get
the tree builder's tree, with the clock gates on a second root. The offset
between the two came out at 259.0 ps at SS before any balancing, against
the partition's own insertion of 258 ps, so no delay buffer was added.

=============================================  =================
Figure (rqs-cts-2)                             Value
=============================================  =================
Register mean arrival, SS / FF (ps)            528.9 / 327.5
Partition pin arrival, SS / FF (ps)            271.6 / 183.0
Offset, SS / FF (ps)                           257.3 / 144.5
Setup WNS at SS after repair (ps)              +2.3
Hold WNS at SS / FF after repair (ps)          +11.1 / +8.0
Setup WNS at FF after repair (ps)              +136.7
Hold buffers                                   455
Cells, taps included                           62,653
Standard-cell and macro area                   70,139 um2, 57%
=============================================  =================

2. Global route
===============

Global routing on M2 to M7 took 27 minutes and ended with no overflow.

=====  ===========  ======
Layer  Direction    Usage
=====  ===========  ======
M2     horizontal   31.8%
M3     vertical     29.8%
M4     horizontal   34.4%
M5     vertical     17.2%
M6     horizontal   23.9%
M7     vertical     3.8%
=====  ===========  ======

With global-route parasitics, setup at SS fell from +2.3 ps to -314.9 ps
(TNS -12,072 ps), and to -63.5 ps at FF. Every failing path is a long wire
between the centre of the spine and a partition or a north-edge pin:

- ``push_task`` inputs: the port buffer and two hold buffers stand at the
  north pin, and a third hold buffer (BUFx2) in the channel between
  ``u_bank1`` and ``u_bank2`` drives 64 to 67 fF down to the push register
  in the spine, with 507 ps of slew and 441 ps of wire delay.
- ``push_task_b`` from the push register to the push pins of ``u_bank0``
  and ``u_bank1``, 150 um and more to the west: 853 ps from an INVx4 over
  its wire into a BUFx16f that repair had already added.

These nets lie on M2 to M4, while M7 is 3.8% used. Placement estimated
them with the platform's average wire resistance and a Steiner length; the
global routes are longer and on the more resistive layers.

3. Repair on the global routes
==============================

``repair_design`` added 600 buffers on 401 nets and ``repair_timing``
brought setup at SS to -2.9 ps (one endpoint, ``u_bank7/drain_ready``).
Hold repair then inserted 791 buffers on 897 endpoints, and setup fell back
to -369.9 ps at SS and -101.3 ps at FF; hold ended at -5.4 ps at SS and
-7.7 ps at FF. The worst paths are the same two families, through hold
buffers that drive the long wires. The repair took about 90 minutes, most
of it in ``repair_design``'s first pass over 56,044 nets.

4. Detailed route
=================

With the stage's route mark missed, detailed routing was started by hand
from the global-route database to see the next class of problem. It stopped
in pin access: no access point for ``u_sensor/trim[5]`` (DRT-0073). Pin
access alone takes 20 seconds on the placed top, which allowed these trials:

========================================================  ============
Trial                                                     trim[5]
========================================================  ============
as placed                                                 no access
via-in-pin on M4 and M5 allowed                           no access
quiet-supply straps and stack around the pin removed      no access
digital straps around the pin removed                     no access
sensor moved north by one pin pitch (0.576 um)            no access
obstruction above the pin moved up one or two tracks      no access
obstructions between the sensor's pins removed            access
========================================================  ============

The sensor abstract now keeps M4 free in its west 1.1 um strip apart from
its pins (commit 68da121). A rebuild of the top from synthesis with that
abstract and the partition views of qbank-route-4 was started at commit
68da121 and had not reached global routing when this record was written.

5. Rebuild on the mended abstract
=================================

The rebuild at commit 68da121 reads the partition views of qbank-route-4
(92.654 um wide) and the mended sensor abstract. Its placement (rqs-place-5)
ends at -63.8 ps at SS on one path, from the last flop of chain 1
(``u_reset/release_count[1]``, 8.3 um from the hub) through a chain of wire
buffers to ``scan_out[1]``; the same path met its budget in rqs-place-4,
and the cause of the longer wire has not been traced. After its clock tree
(rqs-cts-3) the offset is 253.7 ps at SS, setup -18.3 ps at SS and hold
-7.8 ps at FF. Its global route was still running when this record was
written.

6. Layer assignment by resistance
=================================

The long wires need the global router to put them on the upper layers. A
global route of the rqs-cts-2 database with ``global_route
-resistance_aware`` (rqs-groute-ra, a trial outside the flow at the same
settings otherwise) was judged before repair against the default:

=============================================  ==================  ==================
Figure, before repair                          rqs-groute-1        rqs-groute-ra
=============================================  ==================  ==================
Setup WNS at SS (ps)                           -314.9              -61.2
Setup TNS at SS (ps)                           -12,072             -574
Setup WNS at FF (ps)                           -63.5               +80.9
Hold WNS at FF (ps)                            -8.1                -10.8
M4 / M5 / M6 / M7 usage                        34 / 17 / 24 / 4%   32 / 15 / 25 / 5%
Total wire length (um)                         1,988,228           1,936,641
Overflow                                       0                   0
Run time                                       27 min              48 min
=============================================  ==================  ==================

The worst paths left are ``push_valid[1]`` into a push clock gate's enable
(-61.2 ps), ``push_task`` inputs into the push registers (-52.7 ps) and
``scan_in`` ports in the centre channel into the partitions' scan inputs
(-42.8 ps). The flow routes that way from commit b07b040.

On the rebuild's clock-tree database (rqs-cts-3) the default global route
gave -252.5 ps at SS before repair (TNS -3,387 ps) in 14 minutes. That run
was stopped during repair, and the global route was started again with
layer assignment by resistance (rqs-groute-3, commit b07b040): -18.3 ps at
SS before repair (TNS -63.7 ps), +159.9 ps at FF, hold -22.0 ps at SS and
-11.8 ps at FF, no overflow, in 35 minutes, with M7 at 5.9%. The worst
paths are ``push_valid`` into the push clock gates' enables (-18.3 and
-14.8 ps), a ``refill_req_mask`` bit into the allocator (-11.4 ps) and a
``scan_in`` port into a partition (-9.6 ps). Its repair was still running
when this record was written.

7. Clock tree with the chain ends' own buffers
==============================================

The scan_out miss of rqs-place-5 had two causes: chain 1's last flop drives
eight functional loads, whose buffering carried the scan branch, and the
buffer in front of each ``scan_out`` pin came from the RTL's tie-off, not
from ``buffer_ports``, so it was never held at its pin. From commit 609aef8
each chain end gets a buffer of its own and the scan_out buffers move to
their pins. The placement from the grid database of the rebuild
(rqs-place-6, commit 4825370) ends at +11.1 ps at SS, and its clock tree
(rqs-cts-4) gives:

=============================================  =================
Figure (rqs-cts-4)                             Value
=============================================  =================
Register mean arrival, SS / FF (ps)            527.1 / 325.2
Partition pin arrival, SS / FF (ps)            272.0 / 183.3
Offset, SS / FF (ps)                           255.1 / 142.0
Setup WNS at SS after repair (ps)              -19.3
Hold WNS at SS / FF after repair (ps)          +7.8 / -7.2
Hold buffers added by the stage                167
Cells, taps included                           61,506
Standard-cell and macro area                   70,002 um2, 57%
=============================================  =================

The setup miss is ``scan_in[21]`` into ``u_bank3/scan_in[1]``: the port
sits on the south edge and the partition pin across the spine, and the
last wire buffer drives 47 fF with 462 ps of slew at the pin. The hold
miss at FF is ``refill_req_mask[24]`` into ``u_refill_alloc/next_mask[24]``,
whose port also starts a setup path with 3 ps to spare, so hold repair
could not add delay at the port.

8. Hold buffers in front of long wires
======================================

Hold repair places each new buffer at its driver. In the rqs-cts-4
database, 643 of the 4,046 hold buffers, all BUFx2, had a load more than
20 um away, and 134 more than 50 um, up to 90 um with a single load. Each
of them drives the whole wire to its register, which is the weakness
noted in design review R24. From commit 145154a the global-route stage
moves every hold buffer whose loads lie within 20 um of each other onto
those loads, repeating so that a chain of buffers follows, and legalises
them. The delay stays at the register and the original driver, which is
stronger, takes the wire. On rqs-cts-4 this moved 675 buffers, with a
largest legalisation move of 7.7 um.

9. Repair on the global routes
==============================

Global routing of the rqs-cts-4 database (rqs-groute-4, commit 145154a,
which moved the hold buffers at the start of its repair) took 37 minutes,
with no overflow, and gave -11.6 ps at SS (TNS -41.9 ps) and hold -11.2 ps
at FF before repair:

=====  ===========  ======
Layer  Direction    Usage
=====  ===========  ======
M2     horizontal   32.4%
M3     vertical     27.6%
M4     horizontal   31.6%
M5     vertical     14.7%
M6     horizontal   25.7%
M7     vertical     5.7%
=====  ===========  ======

Its repair did not finish. ``repair_design`` had not reported its first
group of nets after 100 minutes, and a trial without it spent 20 minutes in
``repair_timing -setup`` on nine endpoints without ending an iteration. A
stack sample of both showed the same cause: each resizer move calls
``GlobalRouter::updateDirtyRoutes``, which runs a whole FastRoute pass,
overflow count included, over the die's grid. The global-route stage
therefore no longer repairs. The placement and clock-tree stages keep
their repairs, and the hold buffers are moved before global routing, so
that the global routes already run to their new places.

10. Track usage of the global routes
====================================

The router reports congestion only where a routing cell overflows, and
rqs-groute-5 has none, so the map below is drawn by ``make rqs-usage-map``
(flow/rqs/usage_map.tcl and flow/rqs/image.py) from the route guides. Each
10 um tile counts the guides that cross its centre line in each direction
against the tracks of the layers that are free there. Power straps are not
deducted, and the M2 guides include pin-access patches, so the figure is an
estimate and is highest beside dense logic.

.. image:: rqs_groute_usage.png

Tiles are yellow from 60%, orange from 80% and red from 95% of the busier
direction. The busiest tiles run along both edges of the spine, where the
partitions' pin rows meet it, with a peak of 103.5% horizontal at x = 90
to 100 um, y = 100 to 110 um, just east of ``u_bank4``, the cut that the
floorplan's wiring budget names. The vertical peak is 87.5%. The spine's
centre, around the sensor, stays under 60%.

11. Detailed route
==================

The first detailed route of the top on the rqs-groute-5 database
(rqs-route-1, commit bc5ccae, eight threads, up to 64 passes) was stopped
after its first pass, which took 59 minutes and 25.3 GB and left 101,852
violations:

====================  =====  =====  =====  =====  =====  =====  ====
Violation             M2     M3     M4     M5     M6     M7     Cuts
====================  =====  =====  =====  =====  =====  =====  ====
Short                 14679  5863   9326   1156   1877   185    1616
End-of-line keep-out  13317  7221   11559  2049   986    45     0
End-of-line spacing   3382   2185   1918   340    214    15     0
Metal spacing         2524   5599   3376   463    987    70     0
Cut spacing           0      0      0      0      0      0      4445
Recheck               2784   1926   980    348    154    32     0
====================  =====  =====  =====  =====  =====  =====  ====

M1 has 211 metal spacing and 20 recheck violations besides. The routed
length is 1,840,795 um, 23% of it on M2, with 925,027 vias. Each further
pass takes about as long, so the route stage was set to stop after the
first pass (commit 62f9b32, at twelve threads) and keep its violations in
the database, so that the GDS and every sign-off check can run on it.

That run (rqs-route-2) repeated the first pass exactly, 101,852 violations
in 45 minutes with a peak of 27.1 GB, and then began a second pass: the
router counts its end iteration inclusively, so an end iteration of 1 runs
two passes. The run was stopped there, at the end of the session, and the
route stage now gives an end iteration of 0. No run has yet taken the top
from its detailed route to the final database, GDS and sign-off, so the
flat timing, the sensor's quiet-supply check and the top's scan flush have
not run.

12. What the next run must do
=============================

The route stage as committed gives the first run that reaches the final
database and GDS of the top; the top's sign-off run, the flat timing, the
sensor's supply check and the scan flush then list what they find. The
router's violations lie beside the partitions' pin rows, where the usage
map is busiest, so the spine's edge tiles need fewer wires or more tracks
before detailed routing can end clean. The port registers behind clock
gates on the push and refill ports miss setup and hold together at global
route, which calls for their clock arrival to be set by hand or for hold
delay placed at the register, since repair on the global routes does not
finish in the time that a run allows.

