.. ============================================================================
.. integration.rst: chip integration notes for rqs
.. ============================================================================

===================================
Sipingblade-RQS integration notes
===================================

One ``rqs`` unit is placed in every shader core. It is delivered as a hard
macro with its own power mesh up to M9, a quiet supply pair for its sensor
and pins on all four edges. The port behaviour is fixed by the interface
specification, and the floorplan, budgets and power plan by the
specification. These notes state what the blocks around the unit must do.

1. Edges
========

Each edge of the unit faces one neighbour. The edges are listed below.

=====  ===============================  =======================================
Edge   Ports                            Neighbour
=====  ===============================  =======================================
west   ``refill_``                      warp scheduler
north  ``push_``, ``drain_``            spawn ports and shader result side
east   ``trav_``                        traversal units, across the core
south  ``ring_``, ``scan_``, clocks,    configuration ring, test and clock
       resets                           distribution
=====  ===============================  =======================================

The external delays assumed at each edge are the limits listed in the
specification, section 9.1. A neighbour that needs more of the cycle
must add its own register stage.

The pins lie on the layers and spans listed below, as the top's floorplan
stage places them. Spans are measured along the edge from the die's south
west corner, on an outline of 416.616 x 298.240 um. The LEF view gives the
exact place of every pin.

=====  =============================================  =====  ==========  ===============
Edge   Ports                                          Pins   Layers      Span (um)
=====  =============================================  =====  ==========  ===============
west   ``refill_task_data``                           2,048  M4, M6      91.2 to 206.8
west   ``refill_task_lane``                           40     M4, M6      105.1 to 207.1
west   ``refill_req_mask``                            32     M4, M6      148.5 to 150.2
west   ``refill_req_valid``, ``refill_req_ready``,    12     M4, M6      147.9 to 150.3
       ``refill_task_valid``, ``refill_task_last``,
       ``refill_task_ready``, ``refill_beat_valid``
north  ``drain_hit``                                  1,024  M7          11.3 to 405.8
north  ``drain_valid``, ``drain_ready``               16     M7          10.8 to 362.3
north  ``push_task``                                  512    M3, M5, M7  186.7 to 230.4
north  ``push_valid``, ``push_ready``                 4      M7          186.3 to 186.6
east   ``trav_hit``                                   512    M4, M6      93.1 to 206.2
east   ``trav_class``, ``trav_valid``                 16     M4, M6      120.7 to 207.0
east   ``trav_credit``, ``trav_stop``                 12     M4, M6      91.2 to 178.6
south  ``clk``, ``ring_clk``, ``rst_n``               3      M5          208.4 to 220.0
south  ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``  53     M5, M7      223.4 to 395.0
south  ``scan_en``, ``scan_in``, ``scan_out``         91     M5, M7      21.1 to 207.7
=====  =============================================  =====  ==========  ===============

The ``drain_`` pins stand in four windows, one over each column of
partitions, and each window holds the pins of that column's north and south
partition (the specification, section 8.4).

2. Traversal senders
====================

2.1 Credits
-----------

Every traversal port is a credit link with no ready. A sender must keep one
credit counter per port, spend a credit for every cycle in which it drives
``trav_valid`` high and regain one for every cycle in which ``trav_credit``
is high. It may register ``trav_credit`` once before using it (the interface
specification, section 4.2). The landing FIFO depth covers that reaction time
with three entries to spare for crossbar conflicts, so a slower sender still
works but loses rate.

A record sent without a credit is a protocol error. The unit drops it when
the landing FIFO is full, and otherwise the port's credit count stays wrong
until the next core reset. A sender must never assume a credit that it has
not counted, for example after a reset of its own.

2.2 Class stop
--------------

``trav_stop[c]`` asks every port to start no further record of class c. A
sender must react within the time stated in the interface specification,
section 4.3, which allows one register stage. The stop blocks only that
class, and records of other classes must keep flowing, because a shader may
drain class c only after results of another class arrive. A sender that
stops every class on one stop bit can deadlock the core.

2.3 Reset pairing
-----------------

The senders share ``rst_n`` with the unit, and both ends restart with no
credits. The unit returns the initial credits of every port one a cycle,
starting a fixed number of cycles after its ports open (the interface
specification, section 7.1). A sender must hold its credit count at zero
until cycle 3 of the reset, so that no credit returned before the unit's
reset acts is kept. Its own reset synchroniser and release may lag the
unit's, but the sender must be out of reset and counting credits by the
first cycle of the initial credits. A credit returned before the sender
counts is lost for good, and the port then runs short until the next reset.
A sender must not keep credits across a core reset.

2.4 Order and timing
--------------------

Records from one port to one class reach the hit queue in the order sent.
The order between ports is free. The east budget leaves no logic between the
unit's pins and its landing FIFOs, so the sender must drive ``trav_valid``,
``trav_class`` and ``trav_hit`` from registers and must register
``trav_credit`` and ``trav_stop`` close to its own pins.

3. Warp scheduler
=================

3.1 Requests
------------

A request carries the 32-lane mask of retired lanes and transfers under
valid and ready. The scheduler may send the next request before the current
one is answered, since the unit buffers two and serves them back to back.

3.2 Beats
---------

A beat transfers at an edge at which ``refill_beat_valid`` and
``refill_task_ready`` are both high. The scheduler must take every beat,
including an empty final beat with every ``refill_task_valid`` bit low. Each
accepted request, a request with a zero mask too, ends in exactly one
transfer with ``refill_task_last`` high, and that transfer is the only sign
that the request is done.

Slot b of a beat carries the task of bank b, and ``refill_task_lane`` gives
the lane that receives it. The slots are not in lane order. Lane and data of
a slot whose valid bit is low must be ignored.

``refill_task_ready`` may fall at any time, and the unit holds the beat. Like
every ready, it must not depend on ``refill_beat_valid`` in the same cycle
(the interface specification, section 1.1).

3.3 Idle lanes
--------------

A request ends early when the queue runs out of visible tasks, and the lanes
left without a task stay idle. The unit does not remember them. The scheduler
must ask for them again with a new request, for example in the next issue
slot. While the sensor's droop block holds, requests wait without an answer,
and the scheduler must not time them out.

4. Spawn ports
==============

Each spawn port offers a task under valid and ready. When both ports transfer
in one cycle, port 0's task comes first in queue order. Both ready bits are
always equal, fall only when the queue is nearly full and do not depend on
``push_valid``. A spawn port must hold valid and its task until the transfer.
A refill stall does not block pushes until the queue is full.

5. Shader result side
=====================

Each of the eight hit queues presents its oldest record with
``drain_valid[c]`` and holds it until ``drain_ready[c]`` is high. The result
side may hold any class for as long as it needs, and the unit then stops
only that class at the traversal senders. ``drain_ready`` reaches the banks
without a register at the top, so it must come from a register near the
north pins.

6. Configuration ring
=====================

The ring ports run on ``ring_clk``, which is asynchronous to ``clk``. The
ring master presents one frame a cycle at most and receives every frame
back after the fixed ring latency of the interface specification, section
5.1, with read data filled in. Frames sent while the ring reset is active or
just after it are ignored (the interface specification, section 7.2). The
ring master may chain this unit's ring ports with those of other units, since
a frame naming a node that the unit does not hold passes through unchanged.
Every ``rqs`` answers nodes 0 to 8, so two ``rqs`` units cannot share one
ring. Chain it only with units that answer none of those nodes.

7. Clocks, resets and scan
==========================

``clk`` and ``ring_clk`` enter on the south edge in the centre channel, and
the chip's clock distribution should reach that pin with a balanced tap. The
unit's own insertion delay is contained in its Liberty view. Its mean clock
arrival at the top's registers and at the partitions' clock pins is listed
below, as the top's clock tree stage reports it after repair (rqs-cts-10, an
estimate on placement parasitics). The partitions' own trees add 258.4 ps at
the slow corner and 145.2 ps at the fast corner (sign-off of qbank-route-5).

=========  ===================  ==========================  ============
Corner     Top registers (ps)   Partition clock pins (ps)   Offset (ps)
=========  ===================  ==========================  ============
SS         545.1                293.9                       251.2
FF         340.0                197.0                       143.1
=========  ===================  ==========================  ============

Both resets are asynchronous and active low, and each must be held low for
the time stated in the interface specification, section 2.1. They may be
released in any order, and each may be asserted alone while the other
domain runs, with the effects listed below (the interface specification,
section 7).

==============  ============  ==============================================
Reset           Domain        Effect when asserted alone
==============  ============  ==============================================
``rst_n``       ``clk``       Every queue is emptied and the pointers and
                              credits are cleared. The ports close from
                              cycle 3 and open 52 cycles after release, and
                              each port's six credits return in cycles 68
                              to 73. Ring registers are kept and sent to the
                              core again.
``ring_rst_n``  ``ring_clk``  Ring registers return to their reset values
                              and frames are dropped. Frames are accepted
                              from ring edge 4 after release. Queue traffic
                              goes on, but CONTROL returns to 1, which
                              enables the droop block.
==============  ============  ==============================================

The unit has 45 scan chains, each of which inverts. Their lengths are
listed below, as the scan stages of both levels write them.

==============================  ============  ======  ===============
Chains                          Clock         Count   Flops a chain
==============================  ============  ======  ===============
top chains 0 to 3               ``clk``       4       2,494 to 2,495
top chain 4                     ``ring_clk``  1       128
partition chains 0 to 3         ``clk``       32      951
partition chain 4               ``ring_clk``  8       94
==============================  ============  ======  ===============

The longest chain sets the shift time, 2,495 cycles of the shift clock a
pattern. In shift mode
``scan_en`` is high and both clocks run at the shift frequency, and
``scan_en`` must be low in functional mode. Chains 4, 9, 14 and so on to 44
are clocked by ``ring_clk`` (the top's chain 4 and the fifth chain of each
partition); the rest are clocked by ``clk``. The top's five chains start and
end in the centre channel beside their pins, and each partition's five
chains pass through its own scan ports. In functional mode the ``clk``
chains' ports and ``scan_en`` are timed with 500 ps outside the unit against
``clk``, and the ``ring_clk`` chains' ports with 5,000 ps against
``ring_clk``, so the chip's test wiring needs no constraint of its own in
that mode.

8. Supplies
===========

8.1 Digital supply
------------------

``VDD`` and ``VSS`` are fed from bumps on the unit's M9 straps. The bump
sites form a grid of 10 columns by 8 rows at a pitch of 40 um, with columns
at x = 42.9 + 40k um and rows at y = 9.1 + 40k um from the die's south west
corner. ``VDD`` and ``VSS`` alternate over the grid as a checkerboard, 39
sites each, and the quiet pair takes the two sites at x = 242.9 um (section
8.2). Each bump pin of the LEF view covers the straps of its rail under a
16 um pad footprint.

The current per rail is listed below. The digital figure comes from the
sign-off power check of rqs-final-10 (364.5 mW at TT, 343.3 mW of it in
the partitions) on the testbench's sustained workload, and is an
estimate, because the register files have a typical-only model.

===========================  ===========  ============  ===========
Rail pair                    Power        Current       Per bump
===========================  ===========  ============  ===========
``VDD``, ``VSS``             364 mW       520 mA        13.3 mA
``VDD_SNS``, ``VSS_SNS``     0.8 mW       1.2 mA        1.2 mA
===========================  ===========  ============  ===========

Of the digital figure, each partition draws 42.8 mW (qbank-route-5, of it
40.7 mW in its register files) and the top's own logic about 22 mW; the
specification, section 11.4, gives the split by level. Both are estimates
on the same workload.

The unit's IR limit is met from the bumps inward, with 1% allowed in
each partition and 2% in the top's grid (the specification, section 11.2).
Any drop in the package and bumps comes on top and is the chip's budget.

8.2 Sensor quiet supply
-----------------------

``VDD_SNS`` and ``VSS_SNS`` must come from a dedicated bump pair. They are
never joined to ``VDD`` or ``VSS`` inside the unit, and the chip must not
join them on the die. The two quiet bump sites are fixed first in the unit's
bump map, and the chip's bump plan must keep them at those places.

In the sign-off run rqs-final-10, LVS traced the GDS's metal to the cells'
pins and found no short, so no wire joins ``VDD_SNS`` or ``VSS_SNS`` to the
digital rails inside the unit, and the project's quiet-supply check read
6.68 mV (0.954%) at the ``VDD_SNS`` pin and 4.85 mV (0.693%) at the
``VSS_SNS`` pin, against 1%.

The sensor's interface holds in the routed design. The table below gives
the worst slack at its pins in the sign-off run rqs-final-10, from the
project's ``make check-sensor-interface``, which queries the paths at each
pin on the sign-off database and parasitics. Input slacks are against the
sensor's 90 ps setup and 25 ps hold, output slacks count its 180 ps
clock-to-out.

===============  =========  ===========  ===========  ===========  ===========
pins             direction  setup SS ps  hold SS ps   setup FF ps  hold FF ps
===============  =========  ===========  ===========  ===========  ===========
``sample_req``   input      +852.7       +82.9        +923.1       +21.9
``trim``         input      +830.4       +64.5        +909.5       +15.6
``temp_code``    output     +690.9       +241.4       +782.8       +192.2
``code_valid``   output     +665.4       +228.6       +761.8       +191.6
``droop_alert``  output     +814.8       +169.5       +844.1       +157.2
===============  =========  ===========  ===========  ===========  ===========

The sensor's quiet pins are on its west side on M4. The quiet straps run on
M9 from the two pads and come down to M4 just west of the sensor's outline,
through cut-outs in the digital straps. The drop from each quiet bump to
those pins is held to 1% of the supply at the sensor's current, and the
unit's own check reads it at the M4 pins.

9. Hand-off views
=================

The unit is handed over as the views below, built by the project's Makefile
from a clean checkout and the installed tools.

9.1 Building the views
----------------------

``make handoff`` writes every view into ``build/handoff`` from the final
results of both levels and from their sign-off runs. The views and the way
each is built are listed below.

=================  ===========================  ======================================
View               Files in ``build/handoff``   Built by
=================  ===========================  ======================================
GDS                ``gds/rqs.gds``              copy of the top's stream-out from
                                                ``make rqs-final``, which merges the
                                                partition's GDS into its eight
                                                placements
LEF                ``lef/rqs.lef``              ``flow/handoff/abstract.tcl``, with
                                                ``write_abstract_lef`` on the final
                                                top
Liberty            ``lib/rqs_slow.lib``,        ``flow/handoff/timing_model.tcl``,
                   ``lib/rqs_typical.lib``,     with ``write_timing_model`` on the
                   ``lib/rqs_fast.lib``         final top and its extracted
                                                parasitics, one corner a session
netlist            ``netlist/rqs.v``,           copies of the final netlists of
                   ``netlist/qbank.v``          both levels
SPEF               ``spef/rqs_*.spef``,         ``flow/handoff/parasitics.sh``, which
                   ``spef/qbank_*.spef``        copies each level's sign-off
                                                extraction at every corner
SDC                ``sdc/rqs_func_*.sdc``,      ``flow/handoff/plain_sdc.tcl``, with
                   ``sdc/rqs_shift_*.sdc``      ``write_sdc`` of each mode's
                                                constraints on the final top and its
                                                extracted parasitics, one corner a
                                                session, every port budget counted
                                                from the clock port
partition budgets  ``sdc/qbank_budgets.sdc``    ``flow/handoff/qbank_budgets.tcl``,
                                                with ``write_sdc`` of the partition's
                                                functional constraints
sensor views       ``lef/tdsensor.lef``,        copies of the committed views
                   ``lib/tdsensor_*.lib``,
                   ``netlist/tdsensor.v``
manifest           ``manifest.txt``             ``flow/handoff/manifest.sh``, with the
                                                size and hash of every view and the
                                                verdict of both sign-off runs
=================  ===========================  ======================================

The LEF closes every layer from M1 to M9 over the whole outline of the
unit, the pins included, as the partition's abstract does. The pins keep the
layers and places that the layout gives them, and the quiet pair
``VDD_SNS`` and ``VSS_SNS`` are pins of their own beside ``VDD`` and ``VSS``
on M9.

The parasitics are copied only when the level's sign-off run judged the
database and GDS that the other views come from, so a stale run stops the
hand-off instead of pairing the layout with older parasitics.

Each Liberty model holds the unit's insertion delay in its arcs, which count
from the clock pin. Its library comment gives the mean clock arrival at the
unit's registers. The models carry nominal delays, because
``write_timing_model`` leaves out the on-chip derates, so the chip's analysis
must apply its own to the unit's arcs. The four supply pins appear in each
model as inputs without timing arcs.

Sign-off counts each port budget from the mean clock arrival at the unit's
registers. The hand-off SDC of each mode and corner states every budget as a
plain delay against the clock port instead: an input delay is raised by that
corner's mean arrival and an output delay lowered by it. The files contain
SDC commands alone, with no reference pin, and are read with the Liberty
model of the same corner. The two derates of the sensor, which name an
instance inside the unit, are listed in each file's header and left out.

The partition budgets file states each budget against the partition register
nearest the mean clock arrival at the slow corner, as a reference pin. It can
be read without the sign-off tools.

``make check-handoff`` loads the LEF and the model of each corner under a
wrapper that holds one ``rqs`` and reads each hand-off SDC into a plain
OpenSTA session with that model alone. Every port budget of both modes, the
ring and scan ports included, must equal the budget that the project's own
session resolves afresh on the final top, and every functional port is timed
against its budget without derates. It runs once more on a model with the
timing arc of one output removed, once on a LEF with one pin removed and once
on copies of the committed constraints delivered as the SDC, and each of
those runs must fail.

9.2 Register files and sensor in the GDS
----------------------------------------

The register files ``fakeregfile_128x64`` in each partition have no layout in
the kit. The GDS therefore holds an empty cell of that name at every
register file placement, with no shapes at all, and the kit's LEF abstract of
the macro is the only description of its pins and obstructions. The chip team
must merge the memory's own layout into that cell before running DRC or LVS
on the chip. The sensor ``tdsensor`` is an empty cell in the same way, left
for the analog team's layout.

10. Partition port budgets
==========================

The budgets of the ``qbank`` ports are derived in the specification, section
9.2, and hold for all eight placements. Each is the delay outside the
partition, counted from the mean clock arrival at its registers at the slow
corner. The constrained budgets are listed below.

=====================================  ====  ========  ===========================
Partition ports                        Dir   Outside   Checked by
=====================================  ====  ========  ===========================
``task_data``                          out   400 ps    partition sign-off, flat
                                                       timing
``drain_valid``, ``drain_hit``         out   750 ps    partition sign-off, flat
                                                       timing
``drain_ready``                        in    750 ps    partition sign-off, flat
                                                       timing
``grant``                              in    410 ps    partition sign-off, flat
                                                       timing
``stall``                              in    470 ps    partition sign-off, flat
                                                       timing
``hit_valid``, ``hit_data``            in    440 ps    partition sign-off, flat
                                                       timing
``hit_free``, ``hit_stop``             out   450 ps    partition sign-off, flat
                                                       timing
``push_*``                             in    350 ps    partition sign-off, flat
                                                       timing
``core_reset``, ``ring_reset_core``    in    330 ps    partition sign-off, flat
                                                       timing
core scan chains 0 to 3                both  770 ps    partition sign-off, flat
                                                       timing
ring ports, ``ring_reset``,            both  5,500 ps  partition sign-off, flat
``core_reset_ring``, ``bank_index``,                   timing
ring scan chain
=====================================  ====  ========  ===========================

Every input's minimum delay is 15 ps, a top register's fastest
clock-to-output with no flight, and every output's is 0. In shift mode every
port takes 3,300 ps in and out. Every input is timed behind a
``BUFx2_ASAP7_75t_R`` driving cell, and the top drives each partition input
with a buffer beside the pin so that the edge there is no slower than that
cell gives (specification, section 9.2). The project's edge check compares
the edge at every input pin and at the partition's cells behind it with
that bound and with the 320 ps slew limit, in all eight placements and at
every corner.

The partition's sign-off met every budget, with a worst setup slack of
+8.4 ps at the slow corner and a worst hold slack of +7.2 ps at the fast
corner over all paths (qbank-route-9). The worst slack of each group has not
been broken down. Flat timing across the eight placements, which checks the
top's side of every budget, last ran on rqs-final-12. Every path into,
out of and inside a partition meets (+39.1 ps setup into the partitions at
SS, +5.0 ps hold at FF), and five paths from the unit's input ports miss
setup at SS, by up to 33.2 ps. The edge check on the same run finds every
edge at a partition input within 33.5 ps at SS, and 171 of them slower than
the driving cell's bound by up to 8.8 ps.
