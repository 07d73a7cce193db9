.. ============================================================================
.. interface.rst: ports, registers and cycle rules of rqs
.. ============================================================================

=========================================
Sipingblade-RQS interface
=========================================

The unit ``rqs`` is the ray-task work queue of one shader core. It accepts
ray tasks on two push ports, holds them in one queue striped over eight queue
banks, and returns up to eight tasks per cycle to the lanes of a warp whose
rays have retired. Hit records arrive on four traversal return ports and are
sorted into eight hit queues, one per shader class, which drain to the shader
side. This document states what is seen at the ports and in the ring
registers, fully enough to verify the unit from.

1. Conventions
==============

1.1 Cycles and transfers
------------------------

Every port except the ring ports is synchronous to ``clk``. Rising edges of
``clk`` are numbered, and cycle n is the clock period that follows edge n. An
output that a register drives changes just after an edge, so an output
"registered at edge n" holds its new value in cycle n. An input is sampled at
the edge that ends the cycle in which it is driven.

A valid/ready transfer occurs at an edge at which both signals are high. The
sender holds valid and data stable until the transfer. Ready may depend on
nothing that the sender drives in the same cycle. Every ready and valid output
of the unit comes straight from a register.

1.2 Field layout
----------------

Buses that carry one item per slot, port or class pack item i into bits
``[i*W +: W]``, where W is the item width. A ray task is 256 bits and a hit
record is 128 bits. The unit never reads the contents of a task or a record.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Both resets are
asynchronous, active low, and synchronised inside the unit by two flip-flops
in their own clock domain.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``clk``            in     1      core clock, 1.111 ns
``rst_n``          in     1      core reset, at least 2 ``clk`` cycles low
``ring_clk``       in     1      configuration ring clock, 10 ns, asynchronous
``ring_rst_n``     in     1      ring reset, at least 2 ``ring_clk`` cycles low
``scan_en``        in     1      scan shift enable, low in functional mode
``scan_in``        in     45     scan chain inputs
``scan_out``       out    45     scan chain outputs
=================  =====  =====  ==============================================

2.2 Refill (west edge)
----------------------

The warp scheduler asks for tasks with a 32-lane retired mask and receives
them in beats of up to eight tasks.

======================  =====  =====  =========================================
Port                    Dir    Width  Function
======================  =====  =====  =========================================
``refill_req_valid``    in     1      request valid
``refill_req_ready``    out    1      request ready (a request buffer entry is free)
``refill_req_mask``     in     32     retired lanes, bit i for lane i
``refill_beat_valid``   out    1      a beat of the oldest request is presented
``refill_task_valid``   out    8      slot b carries a task
``refill_task_lane``    out    40     lane of slot b, 5 bits a slot
``refill_task_data``    out    2048   task of slot b, 256 bits a slot
``refill_task_last``    out    1      this beat ends its request
``refill_task_ready``   in     1      the scheduler takes the beat
======================  =====  =====  =========================================

2.3 Push and drain (north edge)
-------------------------------

Spawn ports push new tasks, and every shader class drains its own hit queue.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``push_valid``     in     2      port p offers a task
``push_ready``     out    2      port p can transfer (both bits are equal)
``push_task``      in     512    task of port p
``drain_valid``    out    8      hit queue c offers a record
``drain_ready``    in     8      the shader takes the record of class c
``drain_hit``      out    1024   record of class c
=================  =====  =====  ==============================================

2.4 Traversal return (east edge)
--------------------------------

Traversal units return hit records under credit flow control. A record
transfers in every cycle in which ``trav_valid[p]`` is high. There is no ready.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``trav_valid``     in     4      port p sends a record in this cycle
``trav_class``     in     12     shader class of the record of port p, 3 bits a port
``trav_hit``       in     512    record of port p
``trav_credit``    out    4      one landing entry of port p was freed (a pulse a credit)
``trav_stop``      out    8      start no record of class c
=================  =====  =====  ==============================================

2.5 Configuration ring (south edge)
-----------------------------------

The ring ports are synchronous to ``ring_clk``.

====================  =====  =====  ===========================================
Port                  Dir    Width  Function
====================  =====  =====  ===========================================
``ring_in_valid``     in     1      a frame is presented
``ring_in_frame``     in     25     frame, see section 5
``ring_out_valid``    out    1      a frame leaves the ring
``ring_out_frame``    out    25     frame after every node has acted on it
====================  =====  =====  ===========================================

2.6 Supplies
------------

The supply pins are listed below. They exist in the physical views only.

=============  ================================================================
Pin            Function
=============  ================================================================
``VDD``        digital supply, 0.7 V nominal
``VSS``        digital ground
``VDD_SNS``    quiet supply of the thermal and droop sensor, from its own bump
``VSS_SNS``    quiet ground of the sensor, never joined to ``VSS`` in the unit
=============  ================================================================

3. Queue operation
==================

3.1 Queue order and striping
----------------------------

Every accepted task receives the next queue index from the tail pointer T.
The task with index i is stored in bank (i mod 8). When both push ports
transfer at one edge, port 0 receives index T and port 1 index T+1. Tasks are
returned in index order, each exactly once.

The queue holds at most CAP = 8 x (128 + D) tasks, where D is the prefetch
depth of a bank (7, so CAP is 1,080). ``push_ready`` is registered at every
edge as (accepted tasks not yet popped) <= CAP - 2, where the count includes
the tasks transferring at that edge. At most two tasks transfer at the next
edge, so the count never exceeds CAP and no accepted task is ever lost.

3.2 Refill requests
-------------------

A request transfers into a two-entry request buffer. ``refill_req_ready`` is
high while an entry is free at the end of the previous edge. The oldest
request is served in beats. For a beat, the allocator takes

* L, the number of lanes of the request not yet given a task,
* A, the number of visible tasks not yet reserved,
* n = min(8, L, A).

The k-th set bit (k = 0 ... n-1, counting from lane 0) of the remaining mask
receives the task with index H+k, where H is the head pointer, and H then
advances by n. The task with index H+k is returned in slot ((H+k) mod 8), so
the order of slots in a beat follows the banks and not the lanes. The beat is
the last of its request when L <= 8 or A < 8. Lanes left without a task stay
idle, and the scheduler asks again for them.

Every beat is presented with ``refill_beat_valid`` high, the empty final beat
of a request that found no task too. Such a beat has ``refill_task_valid`` all
low and ``refill_task_last`` high. A request whose mask is zero is answered by
one such beat. ``refill_task_lane`` and ``refill_task_data`` of a slot whose
valid bit is low are undefined. Each accepted request ends in exactly one
transfer with ``refill_task_last`` high.

The output register holds its beat while ``refill_task_ready`` is low. The
next request is loaded on the edge that reserves the last beat of the current
one, so back-to-back requests lose no cycle. A request of eight lanes or fewer
is answered at one beat a cycle, and a full warp of 32 lanes in four
consecutive beats.

3.3 Refill latency
------------------

Latency is counted from the edge at which a request transfers to the edge at
which the first beat of that request transfers, with ``refill_task_ready``
high and the request at the head of the buffer. It is exactly 5 cycles, and the
last beat of a 32-lane request with tasks waiting transfers 3 cycles after the
first. The pipeline stages are listed below, edges counted from the request's
transfer.

=====  ===============================================================
Edge   Stage
=====  ===============================================================
0      request enters the request buffer
1      reservation registered, grant and lane per bank
2      grant captured in the bank's grant register
3      head of the bank's prefetch buffer captured in its task register
4      beat captured in the refill output register and driven
5      first beat transfers
=====  ===============================================================

3.4 Visibility of pushed tasks
------------------------------

A task that transfers on a push port at edge p receives its index at edge p+1
and counts as visible from cycle p+1, so it can be reserved at edge p+2 at the
earliest. It reaches its bank's push register at edge p+2 and its prefetch
buffer at edge p+3, while its earliest reservation reaches the bank's grant
register at edge p+3 and pops the prefetch head at edge p+4. A grant therefore
never finds an empty prefetch head. The lag is the least that works, since a
task made visible one cycle earlier could be popped before it is written.

A task that reaches an empty SRAM while an older read is still landing is
written to the SRAM to keep its order, and lands in the prefetch two edges
later than a bypassed task. Its grant still finds it, because such a read can
only come from an SRAM backlog, which keeps the prefetch full, so at least
D-2 older tasks (five) stand ahead of it. This holds for a prefetch depth of 4
or more while each bank receives at most one push every three cycles. With
two push ports and eight banks a bank receives at most one every four.

3.5 Droop block
---------------

While the sensor's droop alert is high and the droop block is enabled in the
CONTROL register, the allocator makes no reservation and the oldest request
waits. An alert driven by the sensor in cycle a is registered at edge a+1, and
the reservation of edge a+2 is the first one blocked. The droop block delay is
therefore 2 cycles. Reservations resume at the second edge after the alert
falls.

3.6 Push stalls
---------------

``push_ready`` is low while the queue is within two tasks of CAP. It does not
depend on ``push_valid`` and is the same for both ports. A refill stall does
not stop pushes until the queue is full.

4. Hit return
=============

4.1 Landing and writeback
-------------------------

Each traversal port writes into its own landing FIFO of six entries, straight
from the pins. In every cycle each hit queue c takes at most one record, from
a port whose landing FIFO head has class c. When several such ports compete
for one hit queue, they are served in round-robin order. The order between
records from different ports is free, so a testbench must accept any. Records
from one port to one class keep their order.

Because only landing FIFO heads are picked, two heads of one class are written
in consecutive cycles. With four ports sending uniformly random classes, the
unit moves about 8 x (1 - (7/8)^4) = 3.3 records a cycle. With distinct
classes it moves four a cycle.

4.2 Credits
-----------

Each landing entry is one credit. The sender starts with six credits a port,
spends one for each record sent, and regains one for every cycle in which
``trav_credit[p]`` is high. A credit is returned in the cycle after its record
leaves the landing FIFO, or after the credits already owed to the port, since
the unit returns one credit a cycle and counts the rest. A record sent in
cycle t that meets no conflict leaves the landing FIFO at edge t+2, and its
credit is high in cycle t+2. A sender that registers ``trav_credit`` can spend
it again in cycle t+3, so three credits sustain one record a cycle and three
absorb crossbar conflicts. A record sent without a credit is a protocol error.
A record that arrives at a full landing FIFO is dropped, and any other record
sent without a credit leaves the credit count wrong until the next core reset.

4.3 Class stop
--------------

``trav_stop[c]`` is registered and high while hit queue c holds 80 records or
more. A sender that samples ``trav_stop[c]`` high at edge e may still start a
record of class c in cycle e, and starts none from cycle e+1 on, so it has one
cycle to register the stop. Once the queue reaches 80 records, at most 42 more
can reach it: 24 in landing FIFOs or on their way, 2 in transit to the bank,
and 16 started by the four ports in the four cycles that the stop needs to
travel and be obeyed. The queue holds 133 records ahead of its drain stage
(input register, four skid entries and 128 SRAM words), so at least 53 places
remain. A record waiting in a landing FIFO therefore always finds room, and a
full hit queue stops only its own class.

A sender that starts records of class c after the stop breaks the protocol.
The unit still loses no record. Once hit queue c is full, its records wait in
the bank's four-entry skid and then in the landing FIFOs, where they hold up
the later records of the same port until the shader drains class c.

4.4 Drain
---------

Hit queue c presents its oldest record on ``drain_hit[c]`` with
``drain_valid[c]`` high, and holds it until ``drain_ready[c]`` is high. It
drains at one record a cycle.

5. Configuration ring
=====================

5.1 Frames
----------

A frame is presented on ``ring_in_frame`` with ``ring_in_valid`` high for one
``ring_clk`` cycle. Its fields are listed below.

=========  =======  ========================================================
Bits       Field    Meaning
=========  =======  ========================================================
24         write    1 for a write, 0 for a read
23:20      node     0 for the top node, 1 + b for bank b
19:16      addr     register address within the node
15:0       data     write data, or read data on return
=========  =======  ========================================================

The frame passes the nodes in the order top, bank 4, 0, 1, 5, 6, 2, 3, 7 and
then an output register, ten register stages in all. A frame sampled at ring
edge s is driven on ``ring_out_frame`` in ring cycle s+9 and is sampled by the
receiver at edge s+10. The node it names writes the data into the register, or replaces the
data with the register's value for a read. A read of an address that the node
does not hold returns 0, a write to it is ignored, and a frame naming node 9
or above passes unchanged. Writes to read-only registers are ignored. Frames
may be presented in consecutive cycles.

5.2 Top node registers
----------------------

The top node (node 0) holds the sensor settings and the last temperature code.

=====  ============  =====  =========  =======================================
Addr   Name          Bits   Reset      Function
=====  ============  =====  =========  =======================================
0      TRIM          5:0    0x20       sensor trim bits
1      INTERVAL      15:0   0x0400     cycles of ``clk`` between sample requests, 0 stops sampling
2      CONTROL       0      1          droop block enable
3      TEMP          8:0    0          bit 8 a code seen since the ring reset, bits 7:0 last code (read only)
=====  ============  =====  =========  =======================================

5.3 Bank node registers
-----------------------

Each bank node (node 1 + b) holds read-only status counters of its bank. The
counters count in the core domain, wrap at 16 bits and are cleared by the core
reset. The ring reads a copy that is refreshed within 8 ``ring_clk`` cycles.
From the start of a core reset until 8 ``ring_clk`` cycles after it ends, a
read returns either the count before the reset or the count since it.

=====  ============  =====  ==================================================
Addr   Name          Bits   Function
=====  ============  =====  ==================================================
0      PUSHED        15:0   tasks written into the bank
1      POPPED        15:0   tasks popped from the bank
2      HITS_IN       15:0   hit records written into the bank's hit queue
3      HITS_OUT      15:0   hit records drained from the bank
4      BANK_ID       2:0    the bank's number b
=====  ============  =====  ==================================================

5.4 Crossing to the core
------------------------

A value written into TRIM, INTERVAL or CONTROL takes effect in the core domain
within 4 ``ring_clk`` cycles after the frame leaves the top node. A temperature
code reaches TEMP within 4 ``ring_clk`` cycles after the sensor presents it
while the crossing is idle. Codes that arrive faster than the crossing carries
them are not queued, so TEMP shows the newest code and may skip older ones.
Values cross with a request and acknowledge toggle pair in each direction, and
the sender holds its data until the acknowledge returns. Writes that come
faster than the crossing carries them are merged, and the core receives the
newest value of every register within 4 ``ring_clk`` cycles after the last
write.

6. Sensor interface
===================

The sensor ``tdsensor`` sits on the core clock. Every INTERVAL cycles the unit
raises its sample request for one cycle, with the TRIM bits held steady. The
sensor answers with code valid and an 8-bit temperature code, which the unit
captures and copies to TEMP. Its droop alert is registered beside it and acts
as in section 3.5.

=================  =====  =====  ==============================================
Sensor pin         Dir    Width  Function
=================  =====  =====  ==============================================
``clk``            in     1      core clock
``sample_req``     in     1      take a sample (90 ps setup, 25 ps hold)
``trim``           in     6      trim bits (90 ps setup, 25 ps hold)
``temp_code``      out    8      temperature code (180 ps clock to output)
``code_valid``     out    1      ``temp_code`` is new in this cycle
``droop_alert``    out    1      supply droop detected
=================  =====  =====  ==============================================

7. Resets
=========

7.1 Core reset
--------------

Edge numbers in this section count from the first ``clk`` edge at which
``rst_n`` is sampled at its new level (edge 1).

When ``rst_n`` falls, the core reset takes effect in the top at edge 3 and in
the banks at edge 5. The port outputs fall as listed below, and a transfer at
edge 3 or earlier is discarded with the rest of the queue. The reset empties
every queue, the request buffer and the landing FIFOs, and clears the pointers,
the credits and the bank status counters.

=============================================  ===============
Outputs                                        Low from cycle
=============================================  ===============
``refill_req_ready``, ``push_ready``           3
``refill_beat_valid``, ``trav_credit``         3
``trav_stop``                                  3
``drain_valid``                                5
=============================================  ===============

When ``rst_n`` rises, the core reset is held for 48 more cycles, so that even a
short pulse lasts at least four ``ring_clk`` periods and is seen by the ring
domain. A pulse shorter than the required two cycles that the synchroniser
still samples low at one edge gives the same full reset. The core reset is low from cycle 51, the top's logic runs from edge
52 and the banks' from edge 54. ``refill_req_ready`` and ``push_ready`` are high
from cycle 52, so a request or push can transfer at edge 53 at the earliest.
``trav_stop`` stays low until a hit queue fills.

The traversal senders share ``rst_n`` and restart with zero credits. A sender
must hold its credit count at zero until cycle 3, so that no credit returned
before the unit's reset is kept, and must be out of reset and counting credits
by cycle 68, 16 cycles after the unit's ports open. The unit then returns the six initial credits of every port
in cycles 68 to 73, one a cycle.

Ring registers keep their values through a core reset. Once it ends, the ring
sends TRIM, INTERVAL and CONTROL to the core again. Until then the core uses
the reset values of all three, and the ring's values take effect within 4
``ring_clk`` cycles after the core reset ends.

7.2 Ring reset
--------------

The ring reset returns every ring register to its reset value, drops any frame
in the ring, and holds ``ring_out_valid`` low. Counting ring edges from the
first at which ``ring_rst_n`` is sampled low (edge 1), ``ring_out_valid`` is
low from ring cycle 4, and a frame still in the ring then is dropped. Frames
sampled while the reset is active are ignored. Counting ring edges from the
first at which ``ring_rst_n`` is sampled high, frames are accepted from
edge 4. The reset values are sent to the core, where they take effect within
8 ``ring_clk`` cycles of the reset's start. A bank register read in the first 8
ring cycles after the reset may return 0 until the bank's first copy arrives.
Queue traffic goes on, except that CONTROL returns to 1, so the droop block
acts again while the alert is high.

7.3 Crossings and either reset
------------------------------

Both ends of every crossing between the domains are cleared by either reset,
so neither end waits for a toggle that the other has forgotten. After either
reset ends, the ring registers are sent to the core again and the core status
is sent to the ring again.

8. Scan
=======

Every flip-flop is a scan flip-flop. The chains are kept per clock domain.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i, listed below. The
chains invert, since the scan flip-flops have inverted outputs only.

=============  ================================================================
Chains         Contents
=============  ================================================================
0 to 3         top, ``clk`` domain
4              top, ``ring_clk`` domain
5+5b to 8+5b   bank b, ``clk`` domain
9+5b           bank b, ``ring_clk`` domain
=============  ================================================================

``scan_en`` must be low in functional mode. In shift mode both clocks run at
100 MHz.
