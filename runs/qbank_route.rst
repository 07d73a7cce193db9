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

6. Rebuilds in the first full pass
==================================

The partition was rebuilt from RTL three times in the first full pass. Each
run is a clean build of the commit named, at four threads.

================================  ==============  ==============  ==============
Figure                            qbank-route-2   qbank-route-3   qbank-route-4
================================  ==============  ==============  ==============
Commit                            f8d5891         b860b85         1252f2f
Verdict                           FAIL            FAIL            PASS
Setup WNS at SS (ps)              -0.9            met             +14.7
Hold WNS at FF (ps)               +4.9            met             +7.2
Slew over 320 ps                  24 pins, 364    27 pins, 375    none
Port skew (limit 55.6 ps)         met             70.2 ps         met
Outline (um)                      92.708 x 81.12  92.708 x 81.12  92.654 x 81.12
Synthesised cells                 13,227          13,227          13,244
================================  ==============  ==============  ==============

Slew and port skew are the worst over every mode and corner. The slack
figures of qbank-route-3 were overwritten by the next run before they were
copied; its slack check passed all 36 items.

qbank-route-2 missed setup by 0.9 ps on ``drain_ready`` into the enable of
a drain clock gate, the path that the three delay buffers had closed by
+5.4 ps in qbank-route-1; the commits between the two runs had moved it.
Its slew misses all lie on one select net of 66 loads, driven by a BUFx10
across a 29 x 13 um area: on estimated wires its far pins saw 162 ps of
slew, and after extraction 375 ps with the same load.

qbank-route-3 added a fourth delay buffer to each drain gate and held slew
20% inside the limit at the global-route repair. Setup then passed, but the
drain's output registers, clocked through those gates, stood 70 ps from the
mean arrival and 384 port registers broke the port skew limit. The slew
margin did not reach the select net.

qbank-route-4 takes ``drain_ready`` to the last level of the gates'
enables in the RTL (design review, R21), keeps three delay buffers, and
holds fanout to 32 in the flow, which splits the select net. It gets SIGNOFF
PASS: 28 checks passed and six had nothing to judge. The RTL change made the
partition one site narrower, since its outline is sized from the
synthesised area at 52%.

.. code-block:: text

   slow corner after detailed route: setup WNS 14.2 ps TNS 0.0 ps, hold WNS 20.8 ps TNS 0.0 ps
   fast corner after detailed route: setup WNS 159.1 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
   SIGNOFF PASS qbank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The weaknesses of qbank-route-4: the drain's output registers, clocked
through the drain gates and their three delay buffers, sit 49.4 ps from the
mean arrival at SS, 6 ps inside the 55.6 ps port skew limit; the fast-corner
hold margin of +7.2 ps is close to the 4 to 6 ps that a block can lose in
flat timing, which has not yet run. The top's scan flush script
(scripts/scan_flush with Verilator) is two-state and cannot see an unknown
value on a chain.

