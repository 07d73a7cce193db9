.. ============================================================================
.. clean_build.rst: make signoff from a clean checkout
.. ============================================================================

==========================================================
qbank-clean-1 and rqs-clean-1: build from a clean checkout
==========================================================

These runs take a clean checkout of commit 8860b2a, with an empty build
folder, through ``make signoff``.

1. Fault
========

From a clean checkout of commit d89fd5e, ``make signoff`` built the
partition's views and then stopped before the top's synthesis, so neither
level was signed off::

    qbank-abstract: build/qbank holds no floorplan or placed database yet
    make: *** [flow/rqs/flow.mk:82: build/rqs/qbank/views.stamp] Error 1

The top chooses its partition views when make starts: the routed
partition's views if all four exist, and otherwise an abstract of the
placed partition. In a clean checkout neither the views nor a partition
database existed when make started, so the top asked for the abstract and
its rule could only report the missing database. The builds of earlier
runs had always made the partition first, in a make of its own.

With neither views nor a partition database, the top now depends on the
routed partition's views, which the same make writes first. ``make views``
builds the top in a second make, so that it always builds on the routed
views, and ``make signoff`` builds and signs off the partition before it
builds the top, so a failing top still leaves the partition's sign-off.

2. Partition
============

The partition was built in 16 minutes and signed off in 6 more. Every stage repeated
qbank-route-9 (commit bff2ac3), whose inputs are unchanged, and sign-off
gave the same figures.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table compares the two runs.

=======================  ===============  ===============
Figure                   qbank-route-9    qbank-clean-1
=======================  ===============  ===============
Setup slack, SS          +8.4 ps          +8.4 ps
Hold slack, FF           +7.2 ps          +7.2 ps
Port skew                55.1 ps          55.1 ps
IR drop, worst rail      0.68%            0.68%
Power                    42.8 mW          42.8 mW
Design area              4,297 um2        4,297 um2
=======================  ===============  ===============

3. Top
======

The top was built on the routed partition's views (``rqs: partition views
from build/qbank/views``). Each stage repeated the run of the same inputs,
as the table shows.

==============  ==========================  ==========================
Stage           Earlier run                 rqs-clean-1
==============  ==========================  ==========================
Placement       rqs-place-16, +12.1 ps      +12.1 ps
Clock tree      rqs-cts-16, -10.4 ps,       -10.4 ps, -11.9 ps
                -11.9 ps at FF
Global route    rqs-groute-29, +22.5 ps,    +22.5 ps, -14.9 ps, 0
                -14.9 ps at FF, 0 overflow
Detailed route  rqs-route-15, +36.2 ps,     +36.2 ps, -21.9 ps, 0
                -21.9 ps at FF extracted,
                0 violations after pass 13
ECO global      rqs-eco-13, -6.9 ps,        -6.9 ps, -0.6 ps, 0
route           -0.6 ps at FF, 0 overflow
ECO detailed    rqs-eco-13, +0.1 ps,        +0.1 ps, -10.7 ps, 0
route           -10.7 ps at FF extracted,
                0 violations after pass 9
Partition       rqs-bound-1, -4.8 ps,       -4.8 ps, +0.1 ps, 0
input buffers,  +0.1 ps at FF, 0 overflow
global route
==============  ==========================  ==========================

The partition input buffers repeated rqs-bound-1 too: 456 nets repaired,
5,472 inputs buffered and 24 tied, the buffers 6.2 um from their pins on
average and at most 15.2 um, and 211 buffer inputs over 250 ps on the
global routes, worst 482.5 ps before ``u_bank0/push_task_b[112]``. The top's
detailed route took 1 hour 57 minutes and the ECO route 1 hour 23 minutes,
and every step of ``make`` between the stages, the ECO route's renamed
database and parasitics included, ran as written.

4. Not reached
==============

The boundary stage's detailed route (2 hours 8 minutes in rqs-bound-1) was
still running when these figures were recorded, so the final stage, the
top's GDS, its sign-off and the own checks that follow have not yet run
from a clean checkout. Their figures stand as rqs-final-12 gave them.
