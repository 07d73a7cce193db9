.. ============================================================================
.. rqs_boundary.rst: boundary stage with kept clock wires
.. ============================================================================

=========================================================
rqs-bound-2: boundary stage with kept clock wires
=========================================================

The boundary stage puts a buffer beside every partition input and routes
the top again. Its first run (rqs-bound-1, sign-off rqs-final-12) mended the
slow edges at the partition inputs but lost the clean route and the port
skew, raised the slew misses and left the edge check failing. This record
gives the causes, the changes to the stage and what its second run showed
before its detailed route.

1. Causes
=========

The record of rqs-final-12 (runs/rqs_repairs.rst, section 11) gives three.

- The stage took out every signal wire, the clock nets' too, and routed the
  whole top again. The push registers' clock leaves came out later, which
  raised port skew from 55.4 ps to 64.0 ps, and the detailed route kept one
  spacing marker from pass 11 to pass 40.
- The nets to repair were chosen on the ECO route's extraction, before the
  reroute. On the new routes 22 of the 65 slew misses at SS were at the new
  buffers' inputs, worst 482.4 ps, where the global route had estimated
  482.5 ps.
- The remaining edge-check misses come from the buffer's stub of up to
  15.2 um and its own slow input, measured against a bound with no wire.

2. Clock wires kept through the route
=====================================

Both routers move every wire they can reach, whatever its wire type or
dont_touch. The stage now makes each clock net whose pins did not change a
special net for the global and the detailed route, with a copy of its wires
as special shapes, and gives the net its own wires back afterwards
(flow/rqs/held_wires.tcl). The nets into the clock buffers at the partition
clock pins have new pins and are routed again.

The method was tried on the partition's routed database, where every signal
wire was taken out and routed again around the 613 held clock nets. Two
faults came up first. The detailed router stopped on guides that the held
nets kept from the earlier global route::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_3_5__leaf_ring_clk

and, with the guides cleared, it routed to the end and then crashed while
it wrote the access points back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Three one-pass trials showed that the crash goes once the held pins lose
the access points of the earlier route, whether or not the pins are also
made special. With both, the partition's route ended with no violation, and
the routing of every clock net in the DEF was identical to the original's.
The clock arrivals on the extracted result moved by 1.6 ps on average and
6.5 ps at most, since the held wires' coupling to the new signal routes
differs. The largest change of a clock net's capacitance was 3.0 fF, on
``clk_regs`` (11.5 fF to 14.5 fF).

3. Input buffer edges
=====================

The partition's budget gives each input the edge of a
``BUFx2_ASAP7_75t_R`` whose own input is at the 320 ps limit. The library
tables below give the output edge into a light load, at the smallest load
of each table, against the input edge, at SS and FF.

=========================  ======  ======  ======  ======
Cell, corner, load         40 ps   80 ps   160 ps  320 ps
=========================  ======  ======  ======  ======
BUFx2 RVT, SS, 1.44 fF     17.4    19.4    22.7    28.3
BUFx4f SLVT, SS, 2.88 fF   13.9    16.1    19.9    26.4
BUFx6f SLVT, SS, 2.88 fF   11.9    14.2    18.2    25.1
BUFx2 RVT, FF, 1.44 fF     8.7     9.9     11.8    14.8
BUFx4f SLVT, FF, 2.88 fF   8.2     9.9     13.1    18.5
BUFx6f SLVT, FF, 2.88 fF   7.4     9.3     12.6    18.4
=========================  ======  ======  ======  ======

At FF a ``BUFx4f`` with a 160 ps input and a stub gives about what the
budget's cell gives at the limit, and a ``BUFx6f`` gains only about 1 ps
at these loads.

4. Trials on the global routes
==============================

The stage was tried on the top's global-route database of this build
(rqs-groute-29's figures, before the ECO stage), as a check of the script
and of the repair. Repair on the global routes was slow, because each
buffer that repair adds has its nets routed again at once. A stack taken during the repair shows it::

    #1 grt::FastRouteCore::getOverflow3D()
    #4 grt::GlobalRouter::updateDirtyRoutes(bool)
    #5 est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    #6 rsz::Resizer::resizeToTargetSlew(sta::Pin const*)

The whole-design repair to 256 ps took about 15 minutes for 772 buffers,
and a repair of each net into an input buffer alone, to 120 ps, about 1.6 s
a buffer. The nets are therefore found on the global routes and repaired on
placement estimates with the wire resistance and capacitance raised by the
detour, with every other net held by dont_touch for one pass.

With one such pass, 2,307 nets into the input buffers were over 120 ps and
took 3,984 buffers, and on the next global route 481 were still over 120 ps,
worst 387.0 ps. The project's edge check, run on that global route's
netlist and estimated parasitics, gave::

    corner    inputs  tied   pins  cells  misses  verdict
    SS          5496    24   5472   5480      36  FAIL
    TT          5496    24   5472   5480      46  FAIL
    FF          5496    24   5472   5480     359  FAIL

against 171, 313 and 1,894 on rqs-final-12's sign-off parasitics. The
stub adds at most 2.7 ps at FF. The misses follow the buffer's input edge,
which on these long nets is set by the wire and is about as slow at FF as
at SS. The table gives the edges at FF by the buffer's input edge at FF.

=================  ======  =========  ========  ============
Input edge (ps)    Pins    Mean (ps)  Max (ps)  Over 13.3 ps
=================  ======  =========  ========  ============
0 to 80            4,517   7.8        18.8      16
80 to 160          745     11.2       18.2      39
160 to 240         163     14.4       17.3      144
over 240           31      17.9       21.2      31
=================  ======  =========  ========  ============

The budget at FF is about 13.3 ps on these pins. The stage now repairs in
two rounds, each judged on a fresh global route: the first as if the
routes were 1.6 times their Steiner length, the second, for the nets still
over the marks, as if 2.4 times. It also buffers a partition output whose
net is over 256 ps, since repair cannot size the partition's own output
cell.
A trial with a ``BUFx6f`` for data put the buffers 7.5 um from their pins
on average and up to 22.3 um, against 6.2 um and 15.0 um for the
``BUFx4f``, so the stage keeps the ``BUFx4f``.

5. Run on a clean build
=======================

A clean checkout of commit 8e96c2f was built through the top's ECO route
(rqs-clean-2), and every stage of the top repeated its earlier run to the
figure: placement, clock tree (-10.4 ps, -11.9 ps at FF), global route
(+22.5 ps, -14.9 ps at FF, no overflow), detailed route (+36.2 ps and
-21.9 ps at FF extracted, no violation after pass 13), ECO global route
(-6.9 ps, -0.6 ps at FF) and ECO route (+0.1 ps and -10.7 ps at FF
extracted, no violation at its end).

The boundary stage of commit 95b4f35 then ran on that ECO route
(rqs-bound-2). It buffered the 5,472 driven partition inputs, 6.2 um from
their pins on average and at most 15.2 um, kept the wires of 1,515 clock
nets through every global route, buffered 51 partition outputs and
repaired in two rounds::

    repair 1: nets over 256 ps 267, nets into input buffers over 120 ps 2104, cells new, resized or moved 4596
    repair 2: nets over 256 ps 60, nets into input buffers over 120 ps 406, cells new, resized or moved 1153
    slow corner after repair 2 on the global routes: setup WNS -27.8 ps TNS -62.1 ps, hold WNS 13.6 ps TNS 0.0 ps
    fast corner after repair 2 on the global routes: setup WNS 191.7 ps TNS 0.0 ps, hold WNS -1.3 ps TNS -3.0 ps
    buffer inputs over 120 ps: 230, worst 352.4 ps before u_bank3/push_task_b[225]
    nets over 256 ps: 47

Every global route ended without overflow. The repair did not converge:
each round's buffers changed the next global route, on which other nets
came out slow, and the setup estimate fell from -15.3 ps before the repair
to -27.8 ps. The setup paths were not read. The estimate gives the held
clock nets no global route, so their parasitics at this stage are the
estimator's own and the clock arrivals may differ from the extraction's.

==============================  ==============  ==============
Figure at the last global       rqs-bound-1     rqs-bound-2
route                           (95141fa)       (95b4f35)
==============================  ==============  ==============
Clock nets kept                 none            1,515
Setup at SS                     -4.8 ps         -27.8 ps
Hold at FF                      +0.1 ps         -1.3 ps
Buffer inputs over 120 ps       not counted     230
Worst buffer input              482.5 ps        352.4 ps
Overflow                        0               0
==============================  ==============  ==============

The project's edge check, run on that global route's netlist and
estimated parasitics, gave::

    corner    inputs  tied   pins  cells  misses  verdict
    SS          5496    24   5472   5480       7  FAIL
    TT          5496    24   5472   5480      14  FAIL
    FF          5496    24   5472   5480     109  FAIL
        over    edge  budget  where                             pin
         5.7    20.1    14.4  pin                               u_bank3/push_task_b[225]

The worst is at FF, behind the slowest buffer input above, and the misses
are on push_task_a and push_task_b, hit_data, grant and scan_in. On
rqs-final-12's sign-off parasitics the check had 171, 313 and 1,894
misses, worst 8.8 ps at SS and 11.2 ps at FF.

The setup estimate is outside the flow's mark for a detailed route (20 ps
at SS), so the boundary stage's detailed route was not started, and the
final stage, sign-off, flat timing, the edge check on extracted parasitics
and the hand-off views were not run on this layout.
