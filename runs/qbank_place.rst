.. ============================================================================
.. qbank_place.rst: first placement of the partition
.. ============================================================================

=====================================
qbank-place-1: first placed partition
=====================================

The partition was synthesised at full size (13,227 cells, 3,898 flops, 19
clock gates, six register files) and placed on a core sized at 52% from the
synthesised area. The register-file pairs first stood west to east in the
plan's order, task 0 and 1, task 2 and 3, hit 0 and 1.

With that order the worst path ran from ``drain_ready`` into the drain stage
with +1 ps. The hit pair stood at the east end while the drain and hit pins
sit in the middle of the spine edge, so the drain stage was pulled between
the two. Moving the hit pair to the west end, over the drain and hit pins,
gave +24 ps on the same path before repair.

.. code-block:: text

   slow corner setup after legalisation: WNS 11.4 ps, TNS 0.0 ps
   slow corner setup after repair: WNS 10.9 ps, TNS 0.0 ps
   Design area 3676 um^2 53% utilization.

=====================  ================  ================
Figure                 Plan order        Hit pair west
=====================  ================  ================
Worst setup (ps)       +1                +7.6 after repair
Worst path             drain_ready       drain_ready
=====================  ================  ================

The floorplan keeps the hit pair west. The 750 ps budget of ``drain_ready``
leaves about 330 ps inside the partition, and that path is still the worst
one after the clock tree (see the record of the partition's route runs).
Scan flops were not yet in this run.
