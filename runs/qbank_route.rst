.. ============================================================================
.. qbank_route.rst: partition to GDS and sign-off
.. ============================================================================

============================================
qbank-route-1: partition routed and signed
============================================

The partition was taken through scan insertion, the clock tree, routing, GDS
and views, and the sign-off command ran to its verdict on it.

1. Scan chains and hold
=======================

The first stitch walked each clock domain by location alone, so the chains
crossed branches of the gated clock tree. After the tree 4,195 endpoints of
the shift mode missed hold and repair ran out of buffers (RSZ-0060). The
stitch now keeps the flops of one clock gate together. After that change
867 endpoints needed repair, which 1,730 hold buffers mended (3% of area).

2. Register-file clocks
=======================

Hanging the six register files on the nearest flop's leaf net put their clock
pins 49 um down one net, 154 ps late, and hold at their inputs failed by
179 ps. Each register file now has its own BUFx8 from the register tree's
root net, which clocks it slightly ahead of the gated flops.

3. drain_ready into the drain clock gates
=========================================

``drain_ready`` enables the drain stage's clock gates, which are clocked
about 110 ps ahead of their flops. The enable paths missed setup by 136 ps
after the tree, and by 38.8 ps after repair. Three buffers ahead of each of
the four drain gates' clock pins delay those gates and close the path.

4. Figures
==========

=========================  ==================  =================
Figure                     After clock tree    Sign-off
=========================  ==================  =================
Setup WNS at SS (ps)       +5.3                +5.4
Hold WNS at FF (ps)        +8.0                +5.5
Shift-mode setup (ps)      --                  +935
Global-route overflow      --                  0
Router violations          --                  0
Clock insertion at SS      271 ps              258 ps
Register skew              --                  88 ps
IR drop                    --                  0.68% (limit 1.0%)
Placed cells               --                  16,801
Utilisation                57%                 57.5%
=========================  ==================  =================

.. code-block:: text

   slow corner after detailed route: setup WNS 5.7 ps TNS 0.0 ps, hold WNS 12.8 ps TNS 0.0 ps
   fast corner after detailed route: setup WNS 151.3 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps

The verdict was SIGNOFF FAIL on one check, ``record``, because the figures
had not yet been recorded in runs/signoff.csv. Every other check passed, and
frozen, antenna, rebuilt, levels, goals and faults had nothing to judge.
The five scan chains (4 x 951 flops on ``clk``, 94 on ``ring_clk``) shift
correctly in the routed netlist, and the flush fails on a cut chain as it
must.

5. Weaknesses
=============

The setup margin of +5.4 ps rests on the late clock of the drain gates. An
RTL change that takes ``drain_ready`` out of the clock-gate enables would free
about 100 ps and was not made in this run. The fast-corner hold margin of
+5.5 ps is close to the 4 to 6 ps that a block can lose in flat timing, and
flat timing was not run.
