.. ============================================================================
.. specification.rst: structure, floorplan, clocks and power of rqs
.. ============================================================================

==================================
Sipingblade-RQS specification
==================================

Sipingblade-RQS (``rqs``) is the ray-task work queue scheduler of one GPU
shader core. It keeps one queue of 256-bit ray tasks striped over eight queue
banks, hands up to eight tasks a cycle to the lanes of a warp whose rays have
retired, and sorts 128-bit hit records from four traversal ports into eight
hit queues, one per shader class. It is built in the ASAP7 PDK for 900 MHz
(1.111 ns) at the slow corner (SS, 0.63 V, 100 C), with hold met at the fast
corner. What is seen at its ports and ring registers is specified in the
interface specification, which is the authority wherever the two documents
touch.

1. Design
=========

1.1 Levels
----------

The design has two levels. The partition ``qbank`` is hardened once and
placed eight times as ``u_bank0`` to ``u_bank7``. The top ``rqs`` holds the
shared logic, the eight partitions and the thermal and droop sensor
``tdsensor``, which is a black box. The contents of each level are listed
below.

=========  ===========  =======================================================
Level      Instances    Contents
=========  ===========  =======================================================
``qbank``  8            task FIFO in four SRAM macros, prefetch buffer, grant
                        and task registers, hit input register and skid, hit
                        FIFO in two SRAM macros, drain stage, ring node
``rqs``    1            request buffer and allocator, lane delay line, refill
                        output stage, push registers and tail pointer, landing
                        FIFOs, hit crossbar, ring controller, sensor interface,
                        reset logic, ``u_sensor``
=========  ===========  =======================================================

Every memory is the two-port ``fakeregfile_128x64`` macro (one read port and
one write port, 128 words of 64 bits, 8.36 x 33.6 um, every signal pin on its
west edge on M4). It is reached only through the wrapper ``sram_128x64``, and
the project keeps its own behavioural model of it because the platform's model
has other ports. Each bank holds six macros, four for the task FIFO and two
for the hit FIFO, so the unit holds 48.

The sizes shared by both levels are held in the package ``rqs_pkg``. The top
instantiates ``qbank`` with no parameter override, so one hardened partition
serves every placement.

1.2 Striping
------------

The task with queue index i is stored in bank (i mod 8). A beat takes up to
eight consecutive indices, so it pops at most one task from each bank, and the
two pushes of one cycle (indices T and T+1) always land in different banks.
Refill slot b always carries the task of bank b. The order of slots in a beat
therefore follows the banks, and the top needs no rotation crossbar on the
2,048-bit return.

2. Refill path
==============

2.1 Pipeline and latency
------------------------

The refill path is the timing-critical one. Its stages are listed below, with
edges counted from the edge at which the request transfers.

=====  ================================================  =====================
Edge   Stage                                             Place
=====  ================================================  =====================
0      request captured in the two-entry request buffer  top, west end
1      reservation registered, grant and lane per bank   top, west end
2      grant captured in the bank's grant register       bank, spine edge
3      prefetch head captured in the bank's task          bank, spine edge
       register
4      beat captured in the refill output register       top, west edge
5      first beat transfers                              west pins
=====  ================================================  =====================

The latency is therefore five cycles edge to edge, as the interface
specification states in section 3.3. A full warp is reserved at edges 1 to 4
and transfers at edges 5 to 8. The limit of six cycles leaves one spare cycle,
which is kept for a retiming stage on the grant or return flight if placement
needs one.

The reservation is a one-cycle loop. From the remaining mask, the lanes left
L and the visible tasks A, the allocator forms n = min(8, L, A), gives bank b
the lane at the position of the ((b - H) mod 8)-th set bit, clears the n
lowest set bits and advances the head H by n. Each lane's rank within its
group of eight lanes is computed by a three-level prefix tree as the request
enters the buffer. The reservation finds the k-th set bit from those ranks
and the lanes of the groups before it, and it clears the n lowest bits by
lowering the ranks, so no 32-lane prefix count stands in the loop or on the
path from ``refill_req_mask``. The lane index, the slot valid bits, the beat
valid bit and the last flag do not visit the banks. They travel at the top in
a two-stage delay line beside the grant flight, so only the 256-bit task
returns from each bank.

The request buffer has two entries, and ``refill_req_ready`` comes from a
register that is set while an entry will be free after the edge. The
allocator loads the next request on the edge that reserves the last beat of
the current one. Back-to-back requests therefore leave no idle reservation
cycle, so a 32-lane request is served every four cycles and a request of
eight lanes or fewer every cycle.

2.2 Refill stall
----------------

``refill_task_ready`` is used raw at the output register, which holds its beat
while ready is low. A one-beat skid register beside it catches the beat that
the task registers deliver at the same edge. The stall register is set at
that edge from "a beat is held and ready is low", and in the next cycle it
freezes the allocator, the lane delay line, the pop count and every bank's
grant and task registers. Exactly one beat is in flight between the banks and
the output register when the freeze takes hold, so one skid entry is enough
under any pattern of ready. The stall wire has a whole cycle to reach the
farthest bank.

2.3 Request completion
----------------------

A beat is the last of its request when L <= 8 or A < 8. When no task is
visible, n is zero and the beat is still presented, with every slot empty and
the last flag set, so that each accepted request ends in exactly one transfer
with ``refill_task_last`` high. A request whose mask is zero gives one such
empty beat. Lanes left without a task stay idle, and the scheduler asks for
them again with a new request. While the droop block holds, no reservation is
made at all, and the request waits instead of completing.

3. Push path and queue capacity
===============================

3.1 Push pipeline
-----------------

Both push ports are registered at the spine centre. The stages are listed
below, with edges counted from the push transfer at edge p.

=====  ========================================================================
Edge   Stage
=====  ========================================================================
p      tasks captured in the two push input registers
p+1    indices T and T+1 assigned, broadcast register loaded with both tasks
       and a write and slot select per bank, visible count raised
p+2    task captured in the bank's push register
p+3    task written into the prefetch buffer (bypass) or the task SRAM
=====  ========================================================================

3.2 Visibility lag
------------------

A pushed task counts as visible from cycle p+1, one cycle after its
transfer. Its earliest reservation is then registered at edge p+2, reaches
the bank's grant register at edge p+3 and pops the prefetch head at edge p+4.
A bypassed task enters the prefetch buffer at edge p+3 and stands at the head
in cycle p+3, which is when the grant register first asks for it. A task that
goes into the SRAM has older tasks of its bank ahead of it, and section 3.4
shows that the refill reads keep up with them. A grant therefore never finds
an empty prefetch head. The lag is the least that works. Counting the task as
visible at its transfer edge would pop the head at edge p+3, the same edge at
which the task is written. A bench assertion checks that a set grant register
with the stall low always finds a valid head.

3.3 Occupancy and capacity
--------------------------

The queue holds at most CAP = 8 x (128 + D) tasks, where D is
``PREFETCH_DEPTH``. Striping keeps every bank within one task of the others,
so no bank holds more than 128 + D while the total stays within CAP.

``push_ready`` compares the tail with a pop pointer P and not with the head.
P advances by the pop count at edge R+2, when the banks' task registers take
the tasks reserved at edge R, and it freezes with them during a refill stall.
A task that is reserved but not yet popped still fills its bank, and up to
two such beats per bank can stand frozen behind a stall, so counting from the
head would overfill a bank.

The occupancy register counts accepted minus popped tasks, and it includes the
tasks that transfer at the very edge at which it is updated. ``push_ready`` is
registered from that count at the same edge, so only the at most two tasks of
the next edge can arrive unseen, and the rule of the interface specification,
section 3.1, keeps the count within CAP. A count taken later in the push
pipeline would leave the two tasks in the input registers, the two in the
broadcast register and the two of the next edge unseen, which is six against
room for two.

3.4 Prefetch buffer and bypass
------------------------------

Each bank's prefetch buffer holds D tasks at a fixed head position. A pop
shifts the entries towards the head, so the task register is loaded without
a read multiplexer. The buffer refills from the task SRAM at one entry a
cycle. A read is issued when the SRAM holds a task and the buffer, counting a
read in flight as full, has a free entry, and its data enters the buffer one
cycle later. No SRAM word is read in the cycle in which it is written.

A push bypasses the SRAM into the buffer only when the SRAM is empty, no read
is in flight and the buffer has room. Otherwise it is written into the SRAM.
Without the read-in-flight condition, the last SRAM task and a newer bypassed
task would enter the buffer at the same edge, and one would be lost or the two
swapped.

Pops are at most one a cycle per bank. A steady stream of pops from a full
buffer settles at D - 2 entries ahead of each pop, so three entries are enough
while the SRAM holds tasks. The hand-off at the end of the SRAM contents needs
one more. When a push arrives while the last SRAM task is being read, it is
written into the SRAM, read one cycle later and popped right after that task,
which at D = 3 finds the head empty. The least depth is therefore four, the
lower end of the accepted range. The depth is 7, chosen at synthesis as
section 12.1 describes, so CAP is 1,080 tasks.

4. Hit return
=============

4.1 Landing FIFOs and credits
-----------------------------

Each traversal port writes straight from its pins into its own landing FIFO,
and each entry is one credit of that port. A freed entry returns its credit
from a register at the east pins. A record sent in cycle t that meets no
conflict leaves the landing FIFO at edge t+2, and its credit is high in cycle
t+2. A sender that registers ``trav_credit`` can spend it again in cycle t+3,
so three credits sustain one record a cycle and three absorb crossbar
conflicts.

4.2 Writeback crossbar
----------------------

In every cycle the crossbar picks, for each bank, one port whose landing FIFO
head carries that bank's class, in round-robin order per bank. It sends the
record to the bank's hit input register from an output register at the east
end of the spine. Only heads are picked, so two heads of one class are
written in consecutive cycles and a bank receives nothing in a cycle in which
no head carries its class. With four heads of uniformly random class a bank
is served with probability 1 - (7/8)^4, which gives the rate stated in the
interface specification, section 4.1. The bench reports the rate for random
and for distinct classes.

4.3 Bank skid credits
---------------------

The top holds four credits per bank, one per entry of the bank's hit skid
buffer. A credit is spent when the crossbar sends, and it returns on the
bank's ``hit_free`` pulse. ``hit_free`` is registered at the edge at which a
record leaves the bank's hit input register, and the top adds it to the
counter at the next edge. The loop (crossbar register, hit input register,
``hit_free``, counter) is then four cycles, so four credits sustain one record
a cycle into every bank. A later ``hit_free`` lengthens the loop and lowers
that rate in proportion.

4.4 Class stop
--------------

Each bank raises ``hit_stop`` from a register while its hit queue, counted
from the hit input register to the drain output, holds the threshold of the
interface specification, section 4.3, or more. The top registers the eight
bits once more onto ``trav_stop``. If the count reaches the threshold at edge
h, the stop is at the pins by cycle h+2, and the senders start no record of
that class from the next cycle on. Records that can still reach the queue
are bounded as follows:

* every credit outstanding when the stop rises, which covers the 24 landing
  entries and the records on the wires,
* the two records in the crossbar and hit input registers,
* one record per port in each of the four cycles h to h+3, sent on credits
  returned meanwhile, which is 16 and covers the two register stages of the
  stop, its flight and the sender's register.

The bound is 42 records. The queue offers 133 places (the hit input
register, four skid entries and 128 SRAM words) without counting the drain
stage, so a threshold of 91 or below holds. The chosen threshold keeps eleven
places of margin. A record in a landing FIFO therefore always finds room in
its bank, and a full hit queue stops only its own class.

4.5 Drain
---------

Each bank drains its hit FIFO through a stage on its spine edge, with one
cycle of SRAM read latency, an output register and a one-record skid, so that
it drains at one record a cycle under any pattern of ``drain_ready``.
``drain_ready`` is used raw at that stage. The drain wires pass through the
top without a register.

5. Sensor interface
===================

The sample timer, the sample request and trim registers and the droop alert
register sit beside the sensor's west pins, a few microns from them. An alert
driven in cycle a is registered at edge a+1 and blocks the reservation of
edge a+2 when the droop block is enabled. The temperature code is captured on
code valid and crosses to the ring domain as described in section 7.1. Setup
at the sensor's inputs is met with most of the cycle to spare, and hold at
the fast corner is met with hold buffers on the short flight from the
registers.

6. Partition interface
======================

6.1 Ports
---------

The ports of ``qbank`` are fixed, and both levels use exactly these. They are
listed below. All data ports that the partition drives come straight from a
register.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``clk``                in    1      core clock
``ring_clk``           in    1      ring clock
``core_reset``         in    1      core reset, active high, from a top
                                    register, registered again in the bank
``ring_reset``         in    1      ring reset, active high, on ``ring_clk``,
                                    registered again in the bank
``core_reset_ring``    in    1      stretched core reset, synchronised into
                                    the ring domain at the top, clears the
                                    ring ends of the bank's crossings
``ring_reset_core``    in    1      ring reset synchronised into the core
                                    domain at the top, clears the core ends
``bank_index``         in    3      strap tied to b for ``u_bank<b>``, gives
                                    the ring node (1 + b) and BANK_ID
``push_write``         in    1      the bank writes one task
``push_slot``          in    1      0 takes ``push_task_a``, 1 takes
                                    ``push_task_b``
``push_task_a``        in    256    first task of the push broadcast
``push_task_b``        in    256    second task of the push broadcast
``grant``              in    1      pop one task for the beat reserved at the
                                    top
``stall``              in    1      registered refill stall, freezes the grant
                                    and task registers, used raw
``task_data``          out   256    the bank's task register
``hit_valid``          in    1      a hit record of this bank's class
``hit_data``           in    128    the record
``hit_free``           out   1      one skid credit freed, a pulse a credit
``hit_stop``           out   1      hit queue at or above the stop threshold
``drain_valid``        out   1      drain output register valid
``drain_ready``        in    1      from the north pin, used raw
``drain_hit``          out   128    drain output register
``ring_in_valid``      in    1      frame from the previous node
``ring_in_frame``      in    25     frame from the previous node
``ring_out_valid``     out   1      node register
``ring_out_frame``     out   25     node register
``scan_en``            in    1      scan shift enable, also the clock gates'
                                    test enable
``scan_in``            in    5      chains 0 to 3 on ``clk``, chain 4 on
                                    ``ring_clk``
``scan_out``           out   5      chain outputs
=====================  ====  =====  ===========================================

6.2 Pipeline across the boundary
--------------------------------

Every functional path crosses the boundary between two registers, one on each
level, and has a whole cycle of flight. The crossings are listed below.

======================  ============================  =========================
Path                    Launched                      Captured
======================  ============================  =========================
grant                   top grant register, edge R    bank grant register, R+1
stall                   top stall register            bank grant and task
                                                      register enables
task return             bank task register, R+2       top output register, R+3
push                    top broadcast register, p+1   bank push register, p+2
hit feed                top crossbar register, x      bank hit input register,
                                                      x+1
skid credit             bank ``hit_free``, x+2        top counter, x+3
class stop              bank ``hit_stop``             top ``trav_stop`` register
drain                   bank drain register           north pins, no top
                                                      register
ring                    previous node register        node register
======================  ============================  =========================

7. Clocks, resets and test
==========================

7.1 Clock domains and crossings
-------------------------------

The unit has two clock domains. ``clk`` runs the queues, the refill and hit
paths and the sensor, and ``ring_clk`` (10 ns, asynchronous) runs the ring
nodes. The crossings are listed below. Every path between the domains is
bounded by a maximum delay of one ``clk`` period with clock latency ignored,
and has no hold check. Held data needs no more, because it is stable for two
destination cycles before the synchronised toggle shows it.

=========================  ===========  =======================================
Crossing                   Direction    Structure
=========================  ===========  =======================================
``rst_n``                  into clk     two-flop synchroniser
``ring_rst_n``             into ring    two-flop synchroniser
stretched core reset       clk to ring  two-flop synchroniser, gives
                                        ``core_reset_ring``
ring reset                 ring to clk  two-flop synchroniser, gives
                                        ``ring_reset_core``
TRIM, INTERVAL, CONTROL    ring to clk  held data with request and acknowledge
                                        toggles
TEMP                       clk to ring  held data with request and acknowledge
                                        toggles
bank status counters       clk to ring  held data with request and acknowledge
                                        toggles, resent whenever idle
=========================  ===========  =======================================

Both ends of every data crossing are cleared by either reset, so neither end
waits for a toggle that the other has forgotten. The clear resets the toggles
and the receiver's copy but leaves the sender's held data as it is, because
the other end is cleared a few of its own cycles later and may still be
capturing it. After either reset the ring
registers are sent to the core again, and the counters are resent
continuously.

7.2 Resets
----------

Both resets enter as asynchronous active-low pins, are synchronised in their
own domain at the top and are used synchronously, because the ASAP7 scan
flip-flops have no asynchronous reset. The exact cycles seen at the ports are
those of the interface specification, section 7, and are not repeated here.

The core reset alone empties every queue, the request buffer and the landing
FIFOs, clears the pointers, the occupancy, the skid and traversal credits and
the bank status counters, and holds the ready, valid and credit outputs low.
Its release is stretched by a counter so that even the shortest pulse lasts
longer than four ``ring_clk`` periods, which the ring domain's synchroniser
cannot miss. The stretched reset is distributed through one top register and
one bank register, and the top opens its ports only after every bank has left
reset. The traversal senders restart with no credits, and the landing FIFOs
return the initial credits after the sender reset lag. Ring registers keep
their values, and the ring ends of the crossings are cleared from the
stretched reset.

The ring reset alone returns every ring register to its default, drops the
frames in the ring, clears both ends of every crossing and sends the defaults
to the core. Queue traffic goes on, except that CONTROL returns to 1, so the
droop block acts again while the alert is high.

7.3 Scan
--------

Every flip-flop is a scan flip-flop (SDFH), and every clock gate is an ICGx1
behind the ``clock_gate`` wrapper with its test enable on ``scan_en``. Chains
are kept per clock domain, and no chain ends on the first stage of a
synchroniser. The top has four ``clk`` chains and one ``ring_clk`` chain, and
each bank has four and one, which gives the 45 chains of the interface
specification, section 8. The chains invert because SDFH has an inverted
output only. The top's ``clk`` chains are the longest, at about 2,500
flip-flops each. A bank's four ``clk`` chains hold 951 flip-flops each and
its ``ring_clk`` chain 94. In shift mode both clocks run
at 100 MHz from their own pins.

8. Floorplan
============

8.1 Partition size
------------------

The partition is sized from its synthesised netlist at 52% utilisation, with
the macros counted in. The flip-flops are swapped for scan flip-flops before
the outline is drawn, so the area includes their larger cells. The figures
are listed below.

============================================================  =================
Item                                                          Area
============================================================  =================
six SRAM macros, 8.36 x 33.6 um each                          1,685 um2
standard cells after synthesis, scan flip-flops included      2,189 um2
total                                                         3,874 um2
core at 52% utilisation                                       7,451 um2
outline, 92.654 x 81.120 um                                   7,516 um2
============================================================  =================

The height follows from that core area at the width to height ratio of the
first estimate (98.5 x 89 um). It is rounded to a step of 2.16 um, which is
common to the 0.27 um rows and the 0.048 um M4 tracks of the macro pins,
because the macros stand on the north edge. The macros start at 47.52 um and
end at the outline at 81.12 um. The width is then a whole number of sites
plus one macro width, 92.654 um. The lowest two rows carry the pins, so the
core is 92.610 x 80.460 um.

The macros stand as three mirrored pairs, from west to east hit 0 and 1,
task 0 and 1, and task 2 and 3. The pairs stand back to back, because their
backs carry no pins, and the rest of the width goes into the three pin
channels inside the pairs, (92.654 - 6 x 8.36) / 3 = 14.2 um each, which hold
the write registers and hold buffers. The west macro of each pair is
mirrored about the y axis, so that both pin edges face the channel. The hit
pair stands at the west end over the drain and hit pins, because
``drain_ready`` leaves little time inside the bank. About 47 um remain
between the macros and the spine edge for the logic.

Section 12.1 gives the utilisation after routing.

8.2 Die outline, spine and channels
-----------------------------------

The partitions sit in two rows of four on either side of an east-west spine.
The main sizes are listed below.

======================================  =======================================
Item                                    Size
======================================  =======================================
die                                     416.616 x 298.240 um, 1.40 : 1
partition                               92.654 x 81.120 um
spine                                   full width, 120 um high
channels between partitions             10 um, three per row
margins on all four edges               8 um
sensor                                  22 x 16 um with a 4 um halo
======================================  =======================================

The die outline follows from the partition outline. Its width is
2 x 8 + 4 x 92.654 + 3 x 10 = 416.616 um and its height
2 x 8 + 2 x 81.120 + 120 = 298.240 um. The partitions are placed on the
site grid, so a channel or margin differs from its nominal size by at most
0.11 um, and every channel stays within the 12 um limit. A channel carries
only the south-edge signals (147 wires) and the clock trunk, and its 10 um
hold about 450 vertical tracks on M3, M5 and M7 at a 70% routable share.
The margins hold the port buffers.

The north row holds ``u_bank0`` to ``u_bank3`` from west to east, unrotated.
The south row holds ``u_bank4`` to ``u_bank7``, mirrored about the x axis, so
that every bank's spine edge faces the spine and its pins stand in the same
order from west to east in both rows.

The top's logic follows the data flow along the spine. The west end holds the
request buffer, allocator, grant registers, lane delay line and output stage.
The centre holds the push registers and the tail logic. The east end holds the
traversal pin registers, landing FIFOs, crossbar and credit logic. The reset
unit sits at the spine centre, and the ring controller and sensor interface
just west of the sensor. The ring visits
the banks in the order of the interface specification, section 5.1, which
zigzags across the spine from west to east so that every hop between banks
is short.

8.3 Spine wiring
----------------

The spine height is set by its horizontal wires, not by its cells, which
fill only about 5% of it. The worst cut lies just east of banks 0 and 4,
where every return from the other six banks is still on its way west. The
wires crossing it are listed below.

==================================================  ===========================
Group                                               Wires
==================================================  ===========================
task returns of banks 1 to 3 and 5 to 7             6 x 256 = 1,536
push broadcast and selects of banks 0 and 4         512 + 4 = 516
hit feeds to banks 0 and 4                          2 x 129 = 258
grants and stall                                    7
``hit_free`` and ``hit_stop`` of banks 0 and 4      4
ring hops                                           52
resets and spare                                    about 50
total                                               about 2,420
==================================================  ===========================

The spine routes east-west on M4 (20.8 tracks per um) and M6 (15.6 tracks per
um), 36.5 tracks per um together. Its power uses M5 and M7 straps across the
bus band, with M6 only for via landings, and 70% of the tracks remain
routable, about 25.5 per um. Over 120 um that is 3,060 tracks against 2,420
wires, a margin of 21%.

The sensor stands in the spine east of the task return pins of banks 2 and 6,
where the returns of banks 0 to 2 and 4 to 6 no longer pass. Its outline
blocks M1 to M5, which removes about 230 tracks of M4 over its 16 um, and the
quiet via stacks west of it remove about 40 tracks of M6. About 1,650 wires
cross that cut (the returns of banks 3 and 7, the push broadcast to four
banks, four hit feeds and the ring), against about 2,790 tracks. Drain wires
of ``u_bank6`` that meet the sensor cross the spine above it on M7, which the
sensor leaves free.

Global routing counts the tracks that its grid does not see as used,
layer by layer, as listed below. Straps, the partitions' and the sensor's
obstructions are deducted by the router itself, so the reductions cover
only pin access and the detailed router's losses. A global route is
accepted only with no overflow at these capacities.

=====  =========  ==========================================================
Layer  Reduction  Reason
=====  =========  ==========================================================
M2     30%        cell pins on M1 are reached through M2, and the cells'
                  own short wires take many of its tracks over a row
M3     20%        via landings of the cells' M2 wires and the partitions'
                  M3 pins along their spine edges
M4     20%        end-of-line spacing at the partitions' pin rows and the
                  M5 straps' via landings in the spine
M5     10%        via landings between the M4 and M6 buses
M6     10%        the M5 to M7 strap joints every 5.4 um in the spine
M7     10%        via landings of the north buses at the spine's edges
M8     100%       power only, and a routing layer of the global router
                  without capacity (section 8.4)
=====  =========  ==========================================================

Reductions of 50, 30, 30, 15 and 15% on M2 to M6, with 15% of M7 in the
spine alone, left 349 overflow after 50 passes, in routing cells that
straddle a partition's spine edge, where the router finds no horizontal
track. The first pass of the detailed router on a route at the lighter
reductions above left 25,933 violations, which its later passes remove.

8.4 Pins per edge
-----------------

Every die pin stands where its wire can reach its logic without a turn
over a partition, because over a partition only M7 is free, and only
vertically. The west and east pins stand on M4 and M6 within the spine's
own height (2 um inside its edges), the north pins on the M7 tracks that
the M7 power straps leave free (and on M3 and M5 over one channel), and
the south pins on M5 and M7. The pin counts are listed below, with the
places that each span offers.

=====  ===========================  =====  ===============  ============  =====
Edge   Ports                        Pins   Span             Tracks        Use
=====  ===========================  =====  ===============  ============  =====
west   ``refill_``                  2,133  116 um           4,230         50%
east   ``trav_``                    540    116 um           4,230         13%
north  ``drain_`` (8 windows)       1,040  8 x 36 to 44 um  3,638         29%
north  ``push_``                    516    44.7 um          832           62%
south  clocks, resets, ``ring_``,   147    357 um           6,500         2%
       ``scan_``
=====  ===========================  =====  ===============  ============  =====

On the west edge the pins alternate between M4 and M6, so each layer holds
one pin every 0.109 um, 2.3 tracks of M4 and 1.7 of M6. The slots of the
north banks stand above the request pins and those of the south banks below
them. The east pins alternate in the same way.

The north pins stand in windows over the partitions that they connect to,
because the only path across a partition is vertical M7. Each column's 260
drain pins spread over most of its partition, the north bank's over the
west half of the window and the south bank's over the east half, each in
the partitions' bit order. The windows reach 2 to 90 um from the west edge
of the outer partitions, 2 to 75 um over ``u_bank1`` and 17 to 90 um over
``u_bank2``. The push pins fill the gap between (185.7 to 230.4 um), over
the push registers at the spine centre, on M7 over the partitions' edges
and on M3, M5 and M7 over the channel between ``u_bank1`` and ``u_bank2``,
with the bits of the two ports interleaved as on the partitions' push
pins. Every other M7 strap pair in the push window stops 2.16 um below
the north row's spine edge, at the bottom of the pin-access strip. This
leaves 13.6 free M7 tracks per um over the partitions there instead of 11.3.
A pair stopped at the edge itself left a wire that crosses the partition
on the freed track no place to leave it before the strap's end:
over the partition M7 is the only routing layer, so the router's jogs
fell on M6 inside the partition (rqs-route-8). Stopped inside the strip,
the strap's end leaves the jog to the spine's M6, which is free there.

The global router closes more than half of the tracks of the layer just
above a macro's highest obstruction, so over the partitions, which
obstruct M1 to M6, it counted no M7 track at all while M7 was its top
layer, and 3 to 4 of 9 tracks in each routing cell once M8 was above it.
At that capacity 727 of the 1,032 drain nets were sent round the north
partitions through the channels and the north margin on M2 to M5 (run
rqs-route-11), which cost the drain outputs their setup and caused most
slew misses. The global route therefore runs on a copy of the partition
master without its M6 obstruction, with M6 closed over every placement by
a region adjustment of 100% that reaches 1.2 um past its west and east
edges (the adjustment closes only routing cells wholly inside its box,
and a cell left open across a partition's edge let wires step on M6 into
the partition, run rqs-route-12), and every placement returns to the true
master before the routed database is written, so the detailed router
sees the partition's own abstract. M8 stays a routing layer without
capacity, so that no guide uses it, and the detailed router stops at M7.
With the straps the global router then sees about 11 free M7 tracks per
um over a partition, against 2.9 to 3.6 drain wires per um in the
windows, and 52 of the 1,032 drain nets still take a detour (run
rqs-groute-25). The push window needs about 12 wires per um, most of
them over the channel, whose M3, M5 and M7 are all free.

No rows are made beside the partition rows. Standard cells stand only in
the spine and in the north and south margins, where the port buffers are,
because a cell in a channel or beside a row sends its wires sideways
through the partitions, where the global router found no track.

No top cell is placed within 2.16 um (eight rows) of a partition's spine
edge, so that the router reaches the partition pins through a strip free of
cell pins. The strip takes 1,600 um2 of the spine.

Each partition has 1,105 signal pins, all on its spine edge on M3 and M5 at
a pitch of two tracks, which gives 24.3 pins per um and about 2,250 places
along 92.7 um, 49% used. The groups stand in a fixed order from west to east
(task return, drain, grant and stall, hit input, push input), with the clock
pin mid-way along the edge and the ring, scan and reset pins at its east end.
Task returns at the west end keep that bank's widest bus off the cuts east of
it. The supply pins are on M6.

8.5 Sensor
----------

The sensor sits in the spine between ``u_bank2`` and ``u_bank6``, 10 um east
of their task return pins, centred in the spine's height, with its signal and
quiet supply pins on its west side on M4. Its abstract obstructs M1 to M5
over the whole outline, except on M4 over each pin and 72 nm above and below
it, the spacing that M4 asks next to wide metal. A top wire can therefore
reach a pin only along the pin's own track, and no other top shape lies
inside the outline on M1 to M5. No standard cell stands within 4 um of its
outline. The two quiet bump sites stand 2 um west of its west edge,
20 um north and south of its centre, so that it is centred between them, as
section 11.3 derives.

9. Timing budgets
=================

9.1 Die edges
-------------

The external delays at the die edges are the specification's limits. After
33 ps of setup uncertainty they leave the time listed below for the path from
pin to register or from register to pin, at the slow corner with 5% derate.

=========  ===============  ==================  ===============================
Edge       External delay   Left in the unit    First or last register
=========  ===============  ==================  ===============================
west       444 ps           634 ps              request buffer, output register
north      500 ps           578 ps              push input registers, bank
                                                drain registers
east       722 ps           356 ps              landing FIFOs, credit register
south      5 ns             4.97 ns             ring node registers
=========  ===============  ==================  ===============================

The core chains' scan ports are timed in functional mode against 500 ps
outside the unit, and the ring chains' scan ports with the ring ports.
The east edge is the tightest. The landing FIFOs are written straight from the
pins, and the credit and stop registers stand beside them, so nothing else
shares the 356 ps. Each entry's clock gate is opened from the write pointer
and the full flag alone, never from ``trav_valid``, because a gate is clocked
about 180 ps ahead of its registers and needs 60 ps of setup. The records reach the banks from the crossbar's output
register on a cycle of their own. On the west edge ``refill_task_ready`` is
used raw and must reach the clock gate enables of the 2,098-bit output
register and its skid within 634 ps.

9.2 Partition boundary
----------------------

One set of partition port budgets must hold in all eight placements, so each
is taken from the bank placed farthest from the top unit at the other end. A
budget is the top's share of the cycle, counted from the mean clock arrival.
It is the flight at 0.7 ps per um of buffered wire, plus a top register's
60 ps clock-to-output or 30 ps setup and any top logic on the path, with 20%
added for detours. The partition keeps the rest of the 1,078 ps that remain
after the setup uncertainty. The budgets are listed below. The hit feed is
``hit_valid`` and ``hit_data``, the skid credit and stop are ``hit_free`` and
``hit_stop``, and the core resets are ``core_reset`` and ``ring_reset_core``.

=====================  ====  =======  =======  ================================
Partition ports        Dir   Outside  Inside   Longest top path
=====================  ====  =======  =======  ================================
``task_data``          out   400 ps   678 ps   405 um from ``u_bank3`` to the
                                               west edge, 8-way skid
                                               multiplexer
``grant``              in    410 ps   668 ps   398 um from the west end to
                                               ``u_bank3``
``stall``              in    470 ps   608 ps   416 um to ``u_bank3``, 40 ps of
                                               fanout to every bank
``push_*``             in    350 ps   728 ps   266 um from the spine centre to
                                               ``u_bank3``, 40 ps of fanout
hit feed               in    440 ps   638 ps   432 um from the east end to
                                               ``u_bank0``
skid credit and stop   out   450 ps   628 ps   434 um to the east end, 40 ps
                                               of counter logic
``drain_*``            both  750 ps   328 ps   267 um to the north pins, port
                                               buffer, and the 500 ps outside
                                               the unit
core resets            in    330 ps   748 ps   300 um from the reset unit at
                                               the spine centre
core scan chains       both  770 ps   308 ps   317 um to the south pins, and
                                               the 500 ps outside the unit
ring ports             both  5.5 ns   4.5 ns   one ring hop, at most 200 um
=====================  ====  =======  =======  ================================

The flights were taken from the first estimate of the floorplan, whose die
was 440 x 314 um. The built die is smaller on both axes, so every flight is
shorter than its budget assumes and the budgets stand. The ring budgets in
and out add up to more than a period plus the longest hop, so any two nodes
that meet their own budgets meet the hop between them. The ring resets, the ring scan chain and the ``bank_index`` strap take the ring
budget. The minimum delays are a top register's fastest clock-to-output with
no flight, which covers the nearest placement. The partition's own clock
insertion is taken out at the top, as section 10 describes, so that both ends
of every crossing are timed from the same mean arrival. The budgets as
constrained, and how far they have been checked, are given in the
integration notes, section 10.

The partition times every input as if a ``BUFx2_ASAP7_75t_R`` drove its pin,
which its constraints give as the driving cell of every input. The top holds
that edge in all eight placements with a buffer of its own beside each
partition input, which drives the pin alone: a ``BUFx4f_ASAP7_75t_SL`` for
data and a ``BUFx8_ASAP7_75t_L`` clock buffer for ``clk`` and ``ring_clk``.
A buffer's edge grows with its input's, so the flow repairs the top's net
into each data buffer to 120 ps on the global routes, where other top nets
are held to the 320 ps slew limit. The edge at every partition input pin, and
at the partition's cells on the net behind it, must be no slower than the
driving cell gives there with its own input at the 320 ps limit, and never
over that limit. The ``bank_index`` strap is tied at the top and has no edge.

10. Clock tree
==============

``clk`` enters on the south edge in the channel between ``u_bank5`` and
``u_bank6``, which is the centre of the die. A trunk rises through that
channel to the spine and divides east and west along the spine's centre
line. The partitions' clock pins stand mid-way along their spine edges, at
about 51 um and 154 um on either side of the centre, so the taps of the two
rows and of the two halves are symmetric. The top's leaf clusters sit at the west
end (about 4,600 flip-flops), the centre (about 1,000) and the east end
(about 4,300).

Each partition's insertion delay from its clock pin to its registers is
measured on its routed database, and section 12.1 gives the figures. The
top taps each partition pin earlier by
that amount, so that partition and top registers on port paths meet within
the sign-off window around the mean arrival. A clock buffer beside each
partition clock pin follows the tap (section 9.2). It was added after the
tree was built, so the partitions' clock pins are reached 36 to 38 ps later
at SS than the tap allowed for, and their ``ring_clk`` pins 48 to 64 ps
later. The route that follows those buffers keeps the wires of every other
clock net as the ECO route left them, so the clock arrivals of the top's
registers move only with the coupling to the new signal routes. ``ring_clk`` follows the same
route with a tree of its own at low priority. In shift mode both clocks run
at 100 MHz and the clock gates are held open by ``scan_en``.

11. Power
=========

11.1 Grid
---------

Inside each partition the grid uses M1 and M2 rails and M5 and M6 straps, and
the partition's supply pins are on M6. The top adds M7 straps (0.544 um, a
VDD and VSS pair every 5.4 um) over the whole die and a mesh on M8 and M9 fed
from bumps at a pitch of 40 um. M8 and M9 carry power only. In the spine's
bus band the top's straps are on M5 and M7, and M6 carries only their via
landings, to keep the horizontal tracks free. Over the north push window
every other M7 pair stops just below the spine's edge (section 8.4). Each SRAM
macro is counted at 1.8 mW (an estimate) and the sensor at 1.2 mA from its
quiet pair.

The mesh is sized from the current. The unit draws about 364 mW (sign-off
power check of rqs-route-3; 364.5 mW in rqs-final-10), 520 mA per rail at 0.7 V, or 4.2 uA per um2
over the 124,200 um2 of the die. The 80 bump sites on the 40 um grid give 39
digital bumps per rail (the quiet pair takes two), 13.3 mA per bump. The
sign-off analysis counts M7, M8 and M9 at 0.401 ohm per square. A first mesh
of one 1.6 um strap per rail every 40 um covered 4% of each layer, about
10 ohm per square per rail, and dropped 37.8 mV (5.4%) at the west edge of
``u_bank0``, 33 um from the nearest bump column. Both mesh layers now carry
2 um straps (the widest that M8 allows), VDD and VSS alternating every 3 um
with the 1 um spacing that 2 um wires need, so each rail covers a third of
each layer, 1.2 ohm per square. The partitions draw about 8.0 uA per um2 over 48% of
the die, and M7 and the via arrays do not scale with the mesh, so the
mesh's share comes to about 6 mV. The M7 straps then carry current at most
3 um to the nearest M8 strap. Each bump lands on M9, and under its 16 um
footprint and 1 um round it M9 carries only the bump's own rail, so the
bump pin covers the two or three straps of its rail there. All digital M8
and M9 is cleared 1 um round each quiet pad. The via arrays between M8 and
M9 are capped at 4 x 4 cuts per crossing.

The rest of the top's share is where the partitions join the grid. The
sign-off analysis draws each partition's 42.8 mW from the centres of its
supply pin shapes. In the layout the partition's current enters each M6
strap at the strap's V5 vias, on the M5 straps every 5.4 um (2.7 um over
the macros), and leaves it at the top's V6 cuts. The partition's abstract
therefore gives each M6 strap as abutting pieces cut midway between its V5
vias, one piece per via, and the analysis draws the current where the layout
puts it. The views stage finds the vias by query in the routed partition.

Written as one shape per strap, the same abstract drew each strap's current
at two points and read 14.7 mV (2.1%) at ``u_bank0`` in an analysis of the
grid with the partitions' power alone, about 11 mV of it along the
partition's 0.288 um M6. Cut at 5.45 um it read 4.3 mV, and at 2.72 um
3.7 mV (M6 given no resistance reads 3.6 mV), so the figure still depends
on the model of the pin: the drop along M6 between a V5 via and the nearest
top V6 cut, at most 2.7 um of strap, is counted in neither level's
analysis.

11.2 IR drop split
------------------

The limit of 3% per rail is shared between the levels, because a cell inside
a partition sees the top's drop to the partition pins and the partition's own
drop beyond them. The partition is held to 1.0% from its M6 pins, and the top
to 2.0% from the bumps to the partition pins and its own cells. At 0.7 V
that is 7 mV and 14 mV.

11.3 Sensor quiet supply
------------------------

``VDD_SNS`` and ``VSS_SNS`` come from a dedicated bump pair and meet the
digital grid nowhere inside the unit. The two quiet bump sites are fixed
first in the bump map: one column 2 um west of the sensor's outline, where
its supply pins are, with the sites one bump pitch (40 um) apart and the
sensor centred between them. ``VDD_SNS`` takes the north site and
``VSS_SNS`` the south one, so each rail's pin (6.4 um from the sensor's
centre, on its own side) is the near one. The digital bumps continue the
40 um grid from that column as a checkerboard.

Each pad is a 16 um footprint on M9, 12 um from the sensor's centre at its
near edge. From it a quiet rail runs as two 2 um M9 straps, 3 um apart (M9
allows no wider wire), down to a via stack beside the sensor's pin: M9 to M8
through 2 x 81 cuts, an M8 bar, three M7 bars and the stack through M6 and M5
to an M4 bar, 0.408 um high like the pin it enters. The digital straps on M5
to M9 are cut back around each stack and strap. The budget is 1% at 1.2 mA,
7 mV a rail from bump to pin. The M4 bar into the pin is the narrowest part
of the path and carries most of the drop.

The bumps are modelled by their pad footprint rather than a point, because
M9 is thin and a point source would overstate the drop. The sign-off IR run
gives the voltage at each pin, and a project script (``make
check-sensor-ir``) holds both quiet rails to 1% at the sensor's M4 pins.

11.4 Power by level
-------------------

The sign-off power check reads the testbench's sustained workload (two
tasks pushed a cycle, test ``workload``, seed 1) at TT with the activity
of a run without cell delays, so glitch power is left out. Each figure
is an estimate: the register files have a typical-only model, and the
figures hold only the power that its Liberty view states.

=============================  ============  ===============================  ==============
Level                          Power         Of which                         Run
=============================  ============  ===============================  ==============
``qbank``, each                42.8 mW       40.7 mW in the six register      qbank-route-5
                                             files, 0.8 mW clock, 0.8 mW
                                             leakage
``qbank``, all eight           342.4 mW
``rqs`` own logic and sensor   21.3 mW       the unit's figure less the       rqs-final-10
                                             partitions'
unit                           364.5 mW                                       rqs-final-10
=============================  ============  ===============================  ==============

The unit's figure comes from the sign-off run of the clean route
rqs-final-10, which is not signed off (slack, clock and slew misses); the
grid (section 11.1) was sized from the 364 mW of rqs-route-3, and the top's
drop measured 1.48% on it.

12. Size
========

12.1 Partition
--------------

The measured figures of ``qbank`` (run qbank-route-4, commit 1252f2f) are
listed below. The specification's figure is about 20,000 cells per
partition.

==============================================  ===============================
Figure                                          Value
==============================================  ===============================
cells after synthesis                           13,244 (3,898 flip-flops,
                                                19 clock gates) and six
                                                register files
``PREFETCH_DEPTH``                              7
placed cells after scan, clock tree and         16,904
routing
cell area after routing                         2,556 um2
macro area                                      1,685 um2
outline                                         92.654 x 81.120 um
utilisation                                     52.0% as sized, 57% after
                                                routing
clock insertion delay, mean arrival             258 ps slow, 186 ps typical,
                                                145 ps fast
SLVT share after synthesis                      27.8% of cells
==============================================  ===============================

The prefetch depth is the one within the accepted range of 4 to 7 that comes
nearest the specified 20,000 cells. At depth 6 the partition synthesised to
12,415 cells, so every depth in the range stays below that figure and the
largest is the nearest. The outline is derived in section 8.1. Between
synthesis and the routed database the cell area grows through the scan
chaining, the clock tree, timing repair and 1,880 hold buffers (1,759 after
the clock tree and 121 at global route).

12.2 Top
--------

The top's own logic, with the partitions and the sensor as black boxes,
synthesised to 30,124 cells. Its units are listed below.

==============================================================  ===============
Unit                                                            Cells
==============================================================  ===============
refill output stage                                             11,219
hit crossbar                                                    5,174
landing FIFOs, four of 1,487                                    5,948
allocator                                                       3,668
push path                                                       2,307
lane delay line, ring controller, sensor interface and resets   1,808
total                                                           30,124
==============================================================  ===============

The total is above the specification's 18,000 cells, mainly through the
2,048-bit output register and its skid, the landing FIFOs and the crossbar
registers. It stays within the sign-off ceiling of 36,000 cells, which is
twice the specification's figure.

The die outline is 416.616 x 298.240 um (1.397 : 1). It follows from the partition
outline with 10 um channels, 8 um margins and a 120 um spine, as section 8.2
derives.

12.3 Unit as built
------------------

The requirements estimated about 178,000 cells for the unit, 20,000 in
each partition and 18,000 at the top. As built after synthesis the unit
has about 136,000 cells, listed below, and no logic is added to reach the
estimate.

==========================  ============  ===========  ==========================
Level                       Estimate      Built        Reason for the difference
==========================  ============  ===========  ==========================
``qbank``, each of eight    20,000        13,244       the prefetch buffer is the
                                                       only sizing parameter, and
                                                       its largest accepted depth
                                                       (7) gives 13,244
``rqs``                     18,000        30,124       output register and skid,
                                                       landing FIFOs and crossbar
                                                       registers
unit                        178,000       136,076
==========================  ============  ===========  ==========================

The partitions are smaller than estimated because their queues live in
the register files and the flip-flops hold only the queue heads, the
write stage and the ring node. The top is larger because the refill
output and hit return stages register every bit at the die edges.

13. Verification and sign-off
=============================

13.1 Testbench
--------------

This specification and a reference model come before the RTL. One
self-checking top-level testbench is written from the interface specification,
independently of the RTL. Its scoreboard checks that every
task leaves exactly once, in index order and with the assigned lane, that
every record reaches its class in port order, and that every accepted request
ends in one last transfer. Assertions in the RTL check the prefetch head at
every grant, the SRAM counts and the prefetch occupancy. ``qbank`` is tested
where it stands, through this testbench. Each run is selected by its
``+test`` argument, and the runs are listed below.

==============  ===============================================================
Run             Content
==============  ===============================================================
``workload``    full masks from a well-filled queue, pushes at two a cycle
                with continuous requests, hit writeback with random and with
                distinct classes, then every interface busy at random
``refill``      latency from an idle unit, back-to-back requests of every
                mask kind, requests that find few or no tasks
``droop``       block delay, no beat while blocked, resumption after the
                alert falls, the block on and off, alerts of one to three
                cycles
``stalls``      random valid and ready on every port
``hitstop``     ``drain_ready[3]`` low while the ports send classes 3 and 5,
                classes held under random traffic, and each class held in
                turn while one port ignores its stop
``fullqueue``   pushes until the queue is full, then 200 cycles of refill
                stall with requests pending and pushes at two a cycle
``bypass``      48 trials of a queue of 48 to 71 tasks drained by full beats
                while one to four pushes arrive at a swept offset
``corereset``   ``rst_n`` alone in mid-traffic, one sender counting credits
                from the latest cycle allowed, transfers in the first cycles
                the ports allow, and a reset while two class stops are high
``shortreset``  ``rst_n`` pulses of two cycles and of a single sampled edge,
                ring settings seen at the sensor again, frames in flight
``ringreset``   ``ring_rst_n`` alone during queue traffic, frames on the
                first rising edges, defaults read back and used by the core
``ringregs``    every register of every node, absent addresses and nodes,
                frames in consecutive cycles, merged writes
``replay``      a case written by the reference model
==============  ===============================================================

The testbench prints the figures listed below, and the sign-off holds the
first four to the specification's goals.

=====================================  ==============  ========  ==============
Figure                                 Goal            Measured  Run
=====================================  ==============  ========  ==============
``refill_tasks_per_cycle``             at least 8      8.00      ``workload``
``sustained_tasks_per_cycle``          at least 1.98   2.00      ``workload``
``refill_latency_cycles``              at most 6       5         ``refill``
``droop_block_cycles``                 at most 2       2         ``droop``
hit records a cycle, random classes    reported        3.25      ``workload``
hit records a cycle, distinct classes  reported        4.00      ``workload``
=====================================  ==============  ========  ==============

Mutants are drawn from the RTL and each must make some run fail or hang.
The latest run caught 27 of 30 drawn over all modules and 19 of 20 in
control logic, against the 26 and 14 required. The four survivors cannot
change a port under legal inputs, and the run records list them with the
reason. All runs together reach 100% of the lines and branches of the RTL,
with no exclusion.

13.2 Model checking
-------------------

The credit link and the refill pipeline are model-checked in Murphi, each at
the smallest size at which requests collide. A record or credit that its
receiver does not expect is an error, and a state with no way forward is a
deadlock.

The credit link model steps one ``clk`` edge per rule and holds every
register and pin of the link. These are the senders with their own resets,
the landing FIFOs with their owed credits and ``trav_credit``, the crossbar
with its round-robin priority, the bank skid credits, ``hit_free``,
``hit_stop`` and ``trav_stop``, the hit queue, and the unit's reset
synchroniser and stretch. Its sizes are listed below beside the design's.

======================================  ===============  ======================
Size                                    Model            Design
======================================  ===============  ======================
traversal ports                         2                4
classes                                 2                8
landing FIFO entries per port           3                6
skid entries and credits per bank       1                4
stop level                              2                80
room above the stop level               16               53
reset stretch                           1 cycle          48 cycles
ports open to first initial credit      2 cycles         16 cycles
======================================  ===============  ======================

The room above the stop follows the rule of section 4.4 for the model's
sizes (every landing entry, two records in transit and four cycles of starts
on every port). Class 0's ``drain_ready`` is a free input, low for ever
included, while class 1 drains whenever it holds a record, so class 0 stands
for a blocked class of either number. ``rst_n`` and the senders' resets
change freely between edges within the deadlines of the interface
specification. The model checks that the records of each port and class
stay in order with none lost or doubled, that every port's credits are
conserved outside reset, that no stop is raised while the unit is in reset,
and that no state deadlocks. It leaves out record contents, the ring, the
sensor and senders that ignore the stop, which the ``hitstop`` run covers.

The model passed with 6,959,380 states in 218 s on two threads and no error.
Its writing and runs settled two rules:

* An initial credit and the credit of a freed landing entry that fell due in
  one cycle lost one credit, because the ``trav_credit`` register took only
  one of them. The testbench found the same fault. The landing FIFO now
  counts the credits owed and returns one a cycle.
* A sender that left its own reset before the unit's reset acted kept a
  stale credit returned before the reset. The interface specification,
  section 7.1, now obliges the sender to hold its count at zero until
  cycle 3.

The first model of the whole refill path could not finish within five
minutes, so it was split in two. The bank path model (two banks, depth 7, an
SRAM of two or three words) checks the push register, the bypass and SRAM
path, the read stage, the prefetch and the pop. It showed that a task written
to an empty SRAM behind a read in flight lands two edges after a bypassed
one, and that its grant still finds it only because a bank receives at most
one push every four cycles, which keeps at least five older tasks ahead of it
(the interface specification, section 3.4). At a push every other cycle a
bank the failure is reachable at any depth, and at three or four cycles it is
unreachable for depths of 4 and more. The refill pipeline model (two banks,
four-lane masks) checks the request buffer, the reservation, the delay line,
the output register, its skid and the stall, and shows that the oldest
request ends within six edges with ready held high. Both pass in under two
minutes. They leave out the droop block, the ring, the core reset of the
refill pipeline and all task contents.

13.3 Sign-off
-------------

Each level is signed off with the installed sign-off command against its own
configuration, which includes the locked limits. ``qbank`` is signed off
once, with its port budgets, and ``rqs`` with the eight partitions as
hardened blocks. Both
modes (``func`` and ``shift``) are timed at the slow and fast corners with
extracted parasitics. Project scripts cover flat timing across both levels
from the final netlists and parasitics, the edges at every partition input
(section 9.2), the utilisation, channel widths and pin sides, the SLVT
share, the sensor's quiet IR drop, a scan shift simulation through every
chain and a short four-state simulation. In that simulation every output
that the core reset clears is known from the cycle in which it must be low
(the interface specification, section 7.1), and no control output is unknown
after the reset. Until the whole run passes, every miss stands on the
pending list with its figure. The README gives the state of each level.
