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
