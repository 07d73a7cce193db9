.. ============================================================================
.. rqs_repairs.rst: crossing, derate, sensor abstract and hand-off repairs
.. ============================================================================

===========================================================
Repairs to a crossing, the derate, the abstract and the SDC
===========================================================

Four faults in a design that had already been laid out were mended together,
and both levels were rebuilt from the changed sources on an empty build
folder (runs qbank-route-7 to rqs-route-14 from commit 99dec97, then
qbank-route-8 from commit 97ee8f7 and qbank-route-9 on from commit bff2ac3,
sections 6 and 7). The earlier layouts, up to
rqs-eco-11, came from sources without these repairs, and none of their
databases was kept.

1. Held data cleared under a capture
====================================

A core reset alone loaded the held data of ``cdc_handshake`` with its reset
value at the first ``clk`` edge of the reset, while the ring end, cleared only
two to three ring cycles later, could still be capturing it on the toggle
that it had already synchronised. The held path is bounded by a maximum delay
without a hold check, so a capture within that delay of the clear could take
some old and some cleared bits. For the temperature crossing a mixed word
with bit 8 set loads TEMP, which the core reset does not clear. The bank
status copy and the configuration crossing (cleared on the ring side first
by a ring reset) had the same fault.

The source clear now resets the request toggle alone and keeps the held
data, so a capture under way takes the word that was sent. The crossing
holds an assertion, ``held_data_steady``, that the held data does not change
while a request is open. A simulation without delays cannot show mixed
bits, so the bench tests the rule itself. Run ``corereset`` now also asserts
``rst_n`` alone with the ring running, placing the top's clear one and two
core cycles before each of the four ring edges after a temperature code and
the banks' clear before each ring edge of the counter copies' refresh. On
the crossing with the earlier clear the run stops on the assertion::

    %Error: cdc_handshake.sv:87: Assertion failed in rqs_tb.dut.u_bank0.u_status.u_crossing.held_data_steady: 'assert' failed.

Built alone on another seed, the same rounds stop on
``u_ring_top.u_temp_crossing``. With the mended crossing all twelve runs
pass (``corereset`` takes 35,094 cycles), the mutant run catches 27 of 30
and 19 of 20 in control logic with the same four survivors as before, and
the four-state simulation passes.

2. Register file checks without a derate
========================================

The register file ``fakeregfile_128x64`` has one typical view, and the
partition's constraints derated it by 10% with ``set_timing_derate
-cell_delay`` alone. That scales its clock-to-output and leaves its setup and
hold checks at their typical values. On a one-macro netlist the hold check at
``wen_in`` stayed at 50.0 ps with ``-cell_delay`` and moved to 55.0 ps only
with ``-cell_check``, whose early factor applies to hold. The partition's
constraints of both modes and the flat timing now also give the macro's
checks 10% (early and late factors 1.10).

The placed check of the partition holds the macro's check margins against
the library's own, taken again with the derates removed::

    PASS  regfile/check_derate  1.10 times the library's, u_hit_queue.g_ram\[0\].u_ram.u_macro/wen_in hold 55.0 ps and setup 55.0 ps against 50.0 ps and 50.0 ps

and, on the constraints without ``-cell_check``, fails::

    FAIL  regfile/check_derate  {... wen_in hold 50.0 ps against 50.0 ps} {... wen_in setup 50.0 ps against 50.0 ps}

The partition's worst hold slack at FF, +7.3 ps on an input port path, is
met to the same figure by a path into a register file input, which carries
the derated check (sign-off of qbank-route-7)::

    u_task_fifo.g_ram[0].u_ram.u_macro/raddr_in[5] (fakeregfile_128x64)   arrival 0.2077 ns
                              0.0550    0.2004   library hold time
                                        0.0073   slack (MET)

Every slack of the partition, and every slack of the top through a
partition, rests on the register file's typical view derated by 10%, so
those figures are estimates.

3. Sensor abstract open over its west strip
===========================================

The sensor abstract obstructed M4 only east of x = 1.1 um, because with
obstructions between the pins the top's first detailed route had found no
access point for ``trim[5]`` (DRT-0073). The west strip, 1.1 x 16 um, then
held no obstruction, so a top wire could lie anywhere in it while the
sensor's own M4 must join every pin to its interior.

A trial of 40 x 32 um with the sensor and one buffer on each of its 18
signal pins (run rqs-access-1, a script kept outside the repository, routed
with the flow's layers M2 to M7) found the cause. The earlier obstructions stopped 60 nm above
and below each pin, and M4 asks 72 nm next to metal wider than 25 nm, so no
access to any pin met the rule, and ``trim[5]`` was only the first pin that
the router checked:

=========================================  =================================
Sensor abstract                            Detailed route of the trial
=========================================  =================================
windows 60 nm above and below each pin     DRT-0073, no access point for
                                           ``u_sensor/trim[5]``
west strip open (abstract before repair)   0 violations
windows 72 nm, ending at the pin's end     0 violations
=========================================  =================================

The abstract now obstructs M1 to M5 over the whole outline, except on M4
over each pin and 72 nm above and below it. The floorplan check holds it to
that at every stage of the top, and on rqs-place-14::

    PASS  sensor/abstract     0 open pieces of M1 to M5 outside the pin windows
    PASS  sensor/pin_windows  20 M4 pins, 0 with an obstructed window

with the west strip opened as in the earlier abstract::

    FAIL  sensor/abstract     1 open pieces of M1 to M5 outside the pin windows {M4 (0.000 0.000)-(1.100 16.000)}

On the routed top the check adds that no top shape on M1 to M5, a via by
its lower layer, lies inside the outline off a pin's own track.

4. Hand-off SDC that needed the sign-off helper
===============================================

The hand-off SDC files were copies of the committed constraints, which
source the sign-off command's helper and count each port budget from the
mean clock arrival at the registers of the loaded design. Read with the
unit's Liberty model, the helper finds no register and the budgets count from
the ideal clock edge, and where the helper is absent every port delay is
lost. The read-back retyped four budgets and never read the files.

The hand-off now writes one SDC for each mode and corner from the final top,
with ``write_sdc`` after the budgets are resolved, and states each budget as
a plain delay against the clock port (inputs raised and outputs lowered by
that corner's mean arrival). The read-back loads the delivered files in a
plain OpenSTA session with the model alone and compares every port budget
of both modes with a fresh resolution on the final top. On the partition's
final database and on the top's clock-tree database every corner passed,
and copies of the committed constraints failed on their ``source`` line and
on the differing budgets (15.0 ps read for 84.9 ps on one partition input).
The read-back has not yet run on the top's final database.

5. Rebuild
==========

Both levels were rebuilt from commit 99dec97, whose flow inputs are those of
the later commits of this record. The figures against the last runs of the
same stages before the repairs are listed below.

=========================  ===============================  ===============================
Stage                      Before the repairs               This rebuild
=========================  ===============================  ===============================
Partition sign-off         qbank-route-6: PASS, +14.7 ps    qbank-route-7: PASS, +16.9 ps
                           SS, +7.2 ps FF, 42.8 mW          SS, +7.3 ps FF, 42.8 mW
Top placement              rqs-place-13: +11.3 ps           rqs-place-14: +9.5 ps
Top clock tree, repaired   rqs-cts-12: +1.4 ps SS,          rqs-cts-13: +0.8 ps SS,
                           +4.3 ps FF                       -13.5 ps FF (input ports)
Top global route           rqs-groute-27: -13.3 ps SS,      rqs-groute-28: +2.1 ps SS,
                           -22.5 ps FF, no overflow         -19.5 ps FF, no overflow
=========================  ===============================  ===============================

The partition's sign-off run (eight jobs) gave::

    SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's slack is an estimate, as section 2 gives.

6. Outline moved by the smaller netlist
=======================================

The partition's floorplan derived its outline from the synthesized area at
52% on every build. The crossing's held data lost its reset, so the
partition synthesized to 13,174 cells instead of 13,244, and the derived
outline of qbank-route-7 came out two sites narrower, 92.546 x 81.120 um
against the 92.654 x 81.120 um fixed at RTL freeze. The top follows the
partition, so rqs-place-14 had a die of 416.184 x 298.240 um against
416.616 x 298.240 um::

    qbank outline: 92.546 x 81.120 um, core 92.502 x 80.460 um, cells 2183.0 um2, macros 1685.4 um2, utilisation 52.0%

The area limits were met either way, but the outline is part of what the
chip team plans with. The partition's floorplan now holds the outline fixed
at freeze, and the rebuild was stopped in the top's detailed route
(rqs-route-14, pin access passed with the new sensor abstract) and started
again from the partition's floorplan::

    qbank outline: 92.654 x 81.120 um, core 92.610 x 80.460 um, cells 2183.0 um2, macros 1685.4 um2, utilisation 51.9%

7. Partition setup on the fixed outline
=======================================

On the outline fixed at freeze the partition (qbank-route-8) missed setup
at sign-off by 2.0 ps on the path from ``drain_ready`` to the drain gate
enable of entry 2, the path of review finding R21::

    slack setup/func/SS -0.001977 ns (at least 0), drain_ready to u_hit_queue.u_drain.g_entry[2].u_gate.u_icg/ENA; 1 of 8295 endpoints miss

The flow's own figures show where the slack went. The global routes gave
+11.3 ps, the repair found no setup violation, legalisation and the
incremental global route after hold repair left +5.5 ps, and the detailed
route -2.2 ps. The repair on the global routes now aims 20 ps inside the
limit. It reached +14.6 ps on that path, the incremental route left
+10.2 ps and the detailed route +5.5 ps:

============================  ==================  ==================
Figure at SS                  qbank-route-8       qbank-route-9
============================  ==================  ==================
global routes, before repair  +11.3 ps            +11.3 ps
after repair                  +5.5 ps             +10.2 ps
after detailed route          -2.2 ps             +5.5 ps
sign-off setup                -2.0 ps             +8.4 ps
sign-off hold at FF           +7.7 ps             +7.2 ps
sign-off port skew            --                  55.1 ps (55.6 ps)
sign-off verdict              FAIL (slack)        PASS
============================  ==================  ==================

The top's first stages on the partition of qbank-route-8 (rqs-place-15,
rqs-cts-14) were stopped. The rerun on the partition of qbank-route-9
showed that the top's placement stage did not list the partition's views
among its inputs, so it kept the placement made with the earlier views.
Every stage of the top that times the design now lists them, and the top
was placed again (rqs-place-16).

The partition's sign-off run of commit bff2ac3 gave::

    SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +8.4 ps at SS, hold +7.2 ps at FF, port skew 55.1 ps against
55.6 ps, IR 0.65% (VDD) and 0.68% (VSS) and 42.8 mW. These slacks rest on
the register file's typical view and are estimates.

8. Top rebuild on the partition of qbank-route-9
================================================

The top was placed again on the partition of qbank-route-9 (rqs-place-16,
+12.1 ps), its clock tree built and repaired (rqs-cts-16) and globally
routed (rqs-groute-29, commit bff2ac3):

=========================  ===============================  ===============================
Stage                      rqs-groute-28 (derived outline)  rqs-groute-29 (fixed outline)
=========================  ===============================  ===============================
placement                  +9.5 ps                          +12.1 ps
clock tree, repaired       +0.8 ps SS, -13.5 ps FF          -10.4 ps SS, -11.9 ps FF
repair on placement        +1.0 ps SS, +10.0 ps FF          -33.0 ps SS, +4.3 ps FF
global route               +2.1 ps SS, -19.5 ps FF,         +22.5 ps SS, -14.9 ps FF,
                           no overflow                      no overflow
=========================  ===============================  ===============================

The miss of -33.0 ps on the placement estimate is a single path of the bank
scan chains, timed in functional mode, from ``scan_in[21]`` at x = 58.6 um
on the south edge to ``u_bank3/scan_in[1]`` at x = 406.8 um on the north
row's pin edge, about 557 um of Manhattan distance through four wire
buffers (362 ps). The specification budgets the core scan chains for a
flight of 317 um, but the pin plan puts every bank's scan ports between
x = 20 um and the clock pins on the south edge, so the chains of the east
banks fly much further. The global routes, which put the long wires on the
upper layers, bring the path to +22.5 ps, and the route stage started
from them (rqs-route-15). The flight that the pin plan gives the east banks
is listed as a weakness until the pin plan follows the budget.

9. Detailed route of the rebuilt top
====================================

The detailed route rqs-route-15 found access to every pin, the sensor's
included, and ended with no violation after pass 13, in 1 hour 54 minutes
on fourteen threads. The violation count by pass was 30,987, 7,614, 6,577,
889, 439, 231, 126, 72, 66, 72, 29, 25, 25 and 0. The ECO stage's
extraction of it gave::

    slow corner after detailed route, extracted: setup WNS 36.2 ps TNS 0.0 ps, hold WNS -12.6 ps TNS -88.9 ps
    fast corner after detailed route, extracted: setup WNS 198.3 ps TNS 0.0 ps, hold WNS -21.9 ps TNS -274.4 ps
    electrical after detailed route, extracted: 335 slew, 0 capacitance

=====================  ==========================  ==========================
Figure, extracted      rqs-route-13 (before the    rqs-route-15 (this
                       repairs, commit 9ada5d5)    rebuild, commit bff2ac3)
=====================  ==========================  ==========================
router passes          16                          13
setup at SS            +4.7 ps                     +36.2 ps
hold at SS             -27.3 ps                    -12.6 ps
hold at FF             -33.2 ps                    -21.9 ps
slew misses            385                         335
=====================  ==========================  ==========================

These are the flow's figures before the ECO stage, not sign-off's.

The floorplan check of the routed top, run on the route stage's database,
found every top shape on M1 to M5 inside the sensor's outline on its pin's
own track::

    PASS  sensor/top_shapes  0 top shapes on M1 to M5 inside the outline off a pin's track
    rqs route floorplan check: 15 passed, 0 failed

The ECO stage on it (rqs-eco-12) moved the far clock leaves and repaired
slew, setup and hold on the extracted parasitics, with 718 cells new,
resized or moved::

    slow corner after repair, before routing: setup WNS 5.1 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
    fast corner after repair, before routing: setup WNS 173.7 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps

Its global route, on the copy of the partition master as in the global
route stage, ended without overflow::

    slow corner after ECO global route: setup WNS -8.1 ps TNS -21.7 ps, hold WNS 4.2 ps TNS 0.0 ps
    fast corner after ECO global route: setup WNS 170.9 ps TNS 0.0 ps, hold WNS 0.1 ps TNS 0.0 ps

Its detailed route stopped at its start::

    [ERROR DRT-0222] Pin wire13146/Y is not visited by any guide

The clock correction had moved the far leaf ``clkbuf_leaf_92_clk_root4363_regs``
off the wire buffer ``wire13146``, its only load, so the buffer drove a net
with no load, which the global router gives no guide to the driver's pin.
The clock ECO now takes out a branch buffer left without a load, with its
net (commit 626af70). The ECO stage was started again from the clean route
(rqs-eco-13). It took the buffer out, moved 8 far leaves under 4 new branch
buffers, and its global route ended without overflow::

    branch buffer wire13146 left without a load, taken out
    slow corner after ECO global route: setup WNS -6.9 ps TNS -13.7 ps, hold WNS 8.1 ps TNS 0.0 ps
    fast corner after ECO global route: setup WNS 171.0 ps TNS 0.0 ps, hold WNS -0.6 ps TNS -0.6 ps

Its detailed route and the final stage are in section 10.

10. ECO route, threshold voltage swaps and sign-off of the top
==============================================================

The ECO stage's detailed route of rqs-eco-13 ended with no violation after
pass 9, in 1 hour 43 minutes on fourteen threads. The violation count by
pass was 31,042, 7,656, 7,201, 997, 227, 102, 41, 41 and 0. Its extraction
gave::

    slow corner after the ECO route, extracted: setup WNS 0.1 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps
    fast corner after the ECO route, extracted: setup WNS 172.6 ps TNS 0.0 ps, hold WNS -10.7 ps TNS -16.2 ps
    electrical after the ECO route, extracted: 70 slew, 0 capacitance

The two hold misses are shift paths into SI pins of the push registers,
from an allocator register and a refill output register through two and
three wire buffers. Any buffer
or resize would have needed another route of about two hours. The final
stage therefore now swaps cells to another threshold voltage, whose
footprint and pin shapes are the same in the library's views, so that the
route stands as it is (commit 74c0a7b). On a path that misses hold by less
than 5 ps, the cell with the most setup slack is made slower while its own
setup slack stays above 50 ps, and the driver of a pin over the slew limit
is made faster while the hold slack at its output stays above 5 ps. A swap
that does not help is undone. The stage made 15 swaps for hold on 11
endpoints and 28 for slew::

    hold u_push/push_write[4]$_SDFF_PP0_/SI: wire9438 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, hold -10.7 to -7.0 ps, setup 957.8 to 942.8 ps
    hold u_push/push_write[4]$_SDFF_PP0_/SI: wire9437 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, hold -7.0 to -4.1 ps, setup 957.8 to 932.5 ps
    hold u_push/push_write[4]$_SDFF_PP0_/SI: u_refill_alloc/head_rank[0][50]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -4.1 to 6.0 ps, setup 496.6 to 461.8 ps
    slow corner after threshold voltage swaps: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 20.5 ps TNS 0.0 ps
    fast corner after threshold voltage swaps: setup WNS 172.6 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
    electrical after threshold voltage swaps: 34 slew

Within the session, the worst setup slack read -559.9 ps after the swaps,
while every reported path met. Timed again from the same parasitics, in the
same session and in a new one, it was +0.0 ps, so the stage reads its
parasitics and constraints again before it reports. The share of
super-low threshold cells rose from 9,918 to 9,926 of 52,352.

The sign-off run of the result (rqs-final-11, commit 74c0a7b, eight jobs)
gave::

    OPEN  electrical   7 of 13 items passed, 2245 s
            fail slew/func/SS: 34 pins over; worst max_length7554/A 0.4149 ns (at most 0.32), output3005/A 0.4083 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 2246 s
            fail pending/*: nothing fails under the pending row rqs:slack: remove the row
    OPEN  clocks       14 of 16 items passed, 4266 s
            fail slew/func/TT: 60.166 ps (at most 60), u_ring_top/ring_out_frame[20]$_SDFF_PP0_/CLK; 1 of 10107 pins over
    SIGNOFF FAIL rqs (not signed off): 26 passed; failed: slack; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup and hold pass in both modes at all three corners, so the slack
check failed only on its pending row, which has been removed. With the row
gone, the slack check run alone on the same results (its own output
folder) gave::

    PASS  slack        30 of 30 items passed, 1077 s

The figures against the last sign-off of the top, before the repairs, are
these.

=====================  ==========================  ==========================
Sign-off figure        rqs-final-10 (before the    rqs-final-11 (this
                       repairs, commit 9443b33)    rebuild, commit 74c0a7b)
=====================  ==========================  ==========================
setup at SS            -30.0 ps                    +0.5 ps
hold at SS             -25.7 ps                    +18.9 ps
hold at FF             -30.8 ps                    +5.2 ps
port skew at SS        80.2 ps                     55.4 ps (limit 55.6 ps)
slew misses, SS        774                         34
slew misses, TT / FF   254 / 197                   6 / 2
clock slew at TT       76.9 ps                     60.166 ps (limit 60 ps)
IR drop                1.48%                       1.46%
DRC, LVS               pass                        pass (0 violations)
power, TT              364.5 mW                    364.5 mW
=====================  ==========================  ==========================

The slack figures at the partitions rest on the register file's typical
view and are estimates.

The 34 slew misses at SS are of three kinds. Thirteen are the inputs of
the output buffers of drain_hit[128] to drain_hit[176] and drain_valid[1],
driven straight from ``u_bank1``'s output pins by the partition's own
output cells. Nineteen are in ``u_refill_out``, at skid and output
registers of slot 6, their multiplexer inputs and small drivers, and one is
the output buffer of refill_task_data[1736]. For example ``net3005`` runs
about 121 um from ``u_refill_out/_10037_`` (INVx1) to that buffer at the west
edge, and reaches 408 ps. The last is the wire buffer ``max_length7554``
in the push logic. A faster threshold voltage was tried on each driver of
the top's own and kept only where it cleared a pin. The rest need a larger
cell or a buffer, which changes the route. The clock slew miss is
0.17 ps on one ring clock leaf at TT. Neither was mended in this run.

The project's own checks were run on rqs-final-11. The floorplan check of
the routed top, the scan flush of all 45 chains, the sensor's quiet supply
(0.954% and 0.693% against 1%), the sensor interface at SS and FF and the
hand-off read-back of LEF, Liberty and the plain SDC files at all three
corners pass, and each fails on its damaged input. Flat timing fails at
SS::

    SS FAIL  setup -37.2 ps (TNS -134.5)  hold +16.6 ps (TNS +0.0)  clk -37.2/+16.6  ring_clk +4441.1/+28.5  into -37.2/+87.1  out +318.1/+51.0  inside +300.6/+31.3 (alone +31.3, worst endpoint loss -0.2)  214 s 2.7 GB
    TT PASS  setup +124.5 ps (TNS +0.0)  hold +12.4 ps (TNS +0.0)  clk +124.5/+12.4  ring_clk +4548.0/+14.2  into +202.4/+57.2  out +502.9/+37.0  inside +535.3/+16.4 (alone +16.4, worst endpoint loss -0.2)  209 s 2.7 GB
    FF PASS  setup +172.3 ps (TNS +0.0)  hold +5.1 ps (TNS +0.0)  clk +172.3/+5.1  ring_clk +4618.9/+7.1  into +347.9/+36.3  out +615.2/+21.6  inside +659.1/+7.2 (alone +7.2, worst endpoint loss -0.6)  194 s 2.7 GB

All six misses run from ``u_refill_out/stall`` into ``u_bank3``, to the
enables of the six prefetch clock gates, from -12.1 ps to -37.2 ps. The
top drives the pin through four wire buffers, the last of which carries
69.5 fF. Inside the partition the first buffer, ``_11689_``, lies about
46 um from the pin at the south edge, and the edge there is 399.4 ps after
133.8 ps of wire::

    69.5   27.4   61.8  867.5 v wire9384/Y (BUFx16f_ASAP7_75t_R)
          399.4  133.8 1001.3 v u_bank3/_11689_/A (BUFx2_ASAP7_75t_SL)
     9.4   57.7   84.3 1085.6 v u_bank3/_11689_/Y (BUFx2_ASAP7_75t_SL)

The partition's Liberty view gives ``stall`` a scalar setup of 274.8 ps,
found with an ideal edge at the pin, so the sign-off of the top, which
times the partitions by that view, cannot see the slow edge inside and
passes the same paths. The edge of 399.4 ps is also over the 320 ps slew
limit, at a pin that the partition's sign-off times with its own driving
cell at the port and the top's sign-off does not see. It was not mended in
this run.

11. Partition input edges
=========================

Flat timing of rqs-final-11 showed that the top reached some partition
inputs with edges far slower than the partition's budget assumed. The
partition times every input behind a ``BUFx2_ASAP7_75t_R`` driving cell,
and neither level compared the edge that the top delivers with that cell.
A check of the edges at every partition input in all eight placements was
added first (commit e2402c4). It takes the edge that the driving cell gives
at each pin and at the partition's cells behind it, with its own input at
the 320 ps slew limit, as the bound, and compares it with the edge at the
pin (the top with the partition's view) and at those cells (flat). On
rqs-final-11 it fails at every corner, at SS with 10,932 misses::

    corner    inputs  tied   pins  cells  misses  verdict
    SS          5496    24   5472   5480   10932  FAIL
        over    edge  budget  where                             pin
       382.5   406.6    24.1  cell on push_task_a[59]           u_bank4/hold4087/A
       382.4   406.5    24.1  pin                               u_bank4/push_task_a[59]

Among them is ``u_bank3/stall`` at 392.0 ps against 62.7 ps. The budget
for a typical input is about 24 ps at SS, since the partition's own input
buffer stands at most pins, while the top delivered over 100 ps at 3,978
of the 5,472 driven pins and over 320 ps at 41, which no slew check saw.

The mend is a boundary stage between the ECO route and the final stage
(rqs-bound-1, commit 95141fa). On the ECO route's extraction it repairs
every top net that reaches a partition input with an edge over 250 ps,
then puts a buffer beside each partition input to drive the pin alone, a
``BUFx4f_ASAP7_75t_SL`` for data and a ``BUFx8_ASAP7_75t_L`` for the
clocks. The repair places its buffers by its own estimate of each net,
which gave a median of 0.61 of the extracted edge at those pins, so it ran
with the signal wire resistance and capacitance raised 1.6 times. It added
610 buffers on 409 of the 456 nets. The 5,472 boundary buffers stand on
average 6.2 um from their pins, at most 15.2 um. An incremental global
route of the 6,616 nets with changed pins had not ended after 27 minutes,
so every wire is taken out and the top is routed again from new guides, as
in the ECO stage. The global route ended without overflow and estimated
setup -4.8 ps at SS and hold +0.1 ps at FF. It also estimated 211 buffer
inputs over 250 ps, worst 482.5 ps before ``u_bank0/push_task_b[112]``,
which was not acted on.

The detailed route took 2 hours 8 minutes on fourteen threads. The
violation count by pass was 30,623, 8,245, 7,444, 909, 336, 72, 22, 21, 21,
4 and then 1 from pass 11 to pass 40. The last marker is an M6 spacing
between ``net304`` and ``u_bank1``'s obstruction at x 203.39 um, y 226.3 um,
where the net from the north port buffer ``input304`` runs down the channel
along the partition's east edge. Its extraction gave::

    slow corner after partition input buffers, extracted: setup WNS -18.4 ps TNS -18.4 ps, hold WNS 14.2 ps TNS 0.0 ps
    fast corner after partition input buffers, extracted: setup WNS 180.8 ps TNS 0.0 ps, hold WNS -10.9 ps TNS -25.7 ps
    electrical after partition input buffers, extracted: 117 slew, 0 capacitance

The setup miss is the scan input ``scan_in[41]`` into ``u_bank7``, where the
repair had put three ``BUFx2`` in series (97.6 ps and 129.1 ps for two of
them). The final stage now also swaps threshold voltages for setup, on
paths under 3 ps, while the hold slack at the swapped cell's output stays
above 5 ps. A trial that routed ``net304`` again on its own, with every
other wire kept, stopped in the router's first pass on DRT-1231 (no access
point at an SE pin of a landing FIFO register that had not been touched),
so the marker stays. The final stage (rqs-final-12) gave::

    slow corner after threshold voltage swaps: setup WNS 3.6 ps TNS 0.0 ps, hold WNS 14.2 ps TNS 0.0 ps
    fast corner after threshold voltage swaps: setup WNS 180.8 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
    electrical after threshold voltage swaps: 65 slew

Of the 65 slew misses, 22 are at boundary buffer inputs, 28 in
``u_refill_out``, 9 at output buffers, 5 at ``max_length`` wire buffers and
1 at another wire buffer. The worst boundary input is
``u_bank0/push_task_b[112]``'s at 482.4 ps, the net whose edge at the pin
was 245.8 ps on the ECO route and so was not repaired. The global route's
estimate had given 482.5 ps there, so the nets into the boundary buffers
must be repaired on the global route's estimate, before the detailed
route.

The edge check on rqs-final-12 and the sign-off parasitics gave::

    corner    inputs  tied   pins  cells  misses  verdict
    SS          5496    24   5472   5480     171  FAIL
    TT          5496    24   5472   5480     313  FAIL
    FF          5496    24   5472   5480    1894  FAIL
        over    edge  budget  where                             pin
         8.8    33.5    24.7  pin                               u_bank0/push_task_b[112]
         8.7    33.5    24.8  cell on push_task_b[112]          u_bank0/input408/A

Every edge at a partition input is now within 33.5 ps at SS, and
``u_bank3/stall`` is within its bound. The remaining misses are the
buffer's stub and its slow input against a bound with no wire at all,
worst 8.8 ps at SS and 11.2 ps at FF, on the ``push_*`` inputs above all.
A stronger buffer or a shorter stub is needed there. The partitions'
clock pins are now reached 36 to 38 ps later at SS for ``clk`` and 48 to
64 ps later for ``ring_clk``, with edges of about 21 ps instead of 61 to
127 ps.

The sign-off run of the result (rqs-final-12, commit 95141fa, twelve jobs,
94 minutes) gave::

    OPEN  electrical   7 of 13 items passed, 1623 s
            fail slew/func/SS: 65 pins over; worst boundary_buf_40520637/A 0.4824 ns (at most 0.32), max_length7554/A 0.4806 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 3465 s
    OPEN  clocks       15 of 16 items passed, 3506 s
            fail port_skew/func/SS/clk: 0.064007 ns (at most 0.05555), u_push/occupancy[1]$_SDFF_PP0_/CLK at 0.5298, mean 0.4658; 9 of 6036 port registers over
    PASS  lvs          7 of 7 items passed, 4005 s
    PASS  ir           4 of 4 items passed, 4988 s
    FAIL  routing      5 of 6 items passed, 5656 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_bank1 and net304 at 203.425 229.932 um
    SIGNOFF FAIL rqs (not signed off): 26 passed; failed: routing; open: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Flat timing on the sign-off parasitics gave::

    SS FAIL  setup -33.2 ps (TNS -48.5)  hold +28.7 ps (TNS +0.0)  clk -33.2/+28.7  ring_clk +4424.2/+31.7  into +39.1/+85.1  out +275.6/+71.6  inside +303.8/+31.3 (alone +31.3, worst endpoint loss -0.1)  230 s 2.7 GB
    TT PASS  setup +111.2 ps (TNS +0.0)  hold +13.1 ps (TNS +0.0)  clk +111.2/+13.1  ring_clk +4534.5/+18.3  into +296.4/+54.4  out +460.3/+57.4  inside +538.0/+16.4 (alone +16.4, worst endpoint loss -0.1)  223 s 2.7 GB
    FF PASS  setup +169.6 ps (TNS +0.0)  hold +5.0 ps (TNS +0.0)  clk +169.6/+5.0  ring_clk +4601.5/+8.3  into +442.7/+35.1  out +574.1/+37.8  inside +661.5/+7.3 (alone +7.2, worst endpoint loss -0.1)  227 s 2.7 GB

The five misses all start at input ports. ``scan_in[41]`` into ``u_bank7``
misses by 33.2 ps through the three ``BUFx2`` above. ``refill_req_mask[24]``
and ``[31]`` and ``trav_hit[52]`` and ``[53]`` miss by 2.6 to 6.0 ps into top
registers, which the top's own sign-off meets. The likely cause is that
the port budgets count from the mean clock arrival, which the flat session
takes over the partitions' registers as well, and the buffers at the
partitions' clock pins now clock those 36 to 38 ps later at SS. That has
not been traced. Every path into a partition meets, the stall paths included.

The figures against rqs-final-11 are these.

=====================  ==========================  ==========================
Figure                 rqs-final-11 (commit        rqs-final-12 (commit
                       74c0a7b)                    95141fa)
=====================  ==========================  ==========================
setup at SS            +0.5 ps                     +4.6 ps
hold at FF             +5.2 ps                     +5.0 ps
flat setup at SS       -37.2 ps, into u_bank3      -33.2 ps, from input ports
flat hold at FF        +5.1 ps                     +5.0 ps
edge check at SS       10,932 misses, worst        171 misses, worst
                       406.6 ps (24.1 ps bound)    33.5 ps (24.7 ps bound)
port skew at SS        55.4 ps                     64.0 ps (limit 55.6 ps)
slew misses, SS        34 counted, 41 partition    65
                       pins over 320 ps uncounted
slew misses, TT / FF   6 / 2                       24 / 20
clock slew at TT       60.166 ps (limit 60 ps)     met
routing                clean                       1 spacing violation
DRC, LVS, IR           pass, 1.46%                 pass, 1.42%
placed cells           52,352                      58,434
power, TT              364.5 mW                    367.1 mW
=====================  ==========================  ==========================

The layout keeps the partition inputs' edges far under the slew limit and
mends the flat misses into ``u_bank3``, but it loses the clean route and
the port skew, and its counted slew misses rise. The boundary stage routed
every net again, the clock nets too, which moved the push registers'
leaves, and its repair chose the nets into the new buffers from an
extraction that the reroute no longer matched. Its next run must repair
those nets on the global route's estimate and keep the clock nets' routes.

The project's own checks on rqs-final-12: the floorplan check of the
routed top, the scan flush of all 45 chains, the sensor's quiet supply
(0.954% and 0.693%) and the sensor interface at SS and FF pass, and each
fails on its damaged input. The edge check fails as above, and its damaged
run, which raises the resistance of the net into ``u_bank3/stall`` a
thousandfold, fails there (2,185.1 ps against 62.7 ps). The hand-off views
were not built again from this run, so their read-back was not run on it.
