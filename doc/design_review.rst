.. ============================================================================
.. design_review.rst: review findings on the plan and their fixes
.. ============================================================================

================================
Sipingblade-RQS design review
================================

The plan of the unit was reviewed before any design work, independently of its
writing and against the requirements alone. It was attacked from three
directions: ordinary operation, then limits, errors and mode changes, then the
budgets (area, pins, wiring, timing, clocks and power). Each case was worked
step by step through the plan, and every budget was recomputed from its parts.
Only faults that could be shown with a concrete failing case were kept, and
the plan was corrected before the RTL was started. A change to the
architecture is reviewed the same way.

1. First review
===============

The first review covered the plan as a whole. Its findings are listed below,
with the fix now in the specification and the testbench run or check that
covers each one. Runs are named by their bench arguments.

====  ======================================  ========  ================================  ============================
ID    Failing case                            Severity  Fix                               Covered by
====  ======================================  ========  ================================  ============================
R1    Request B was taken only after the      high      Two-entry request buffer with a   bench run test=backtoback,
      last beat of request A. Requests of 32            registered ready. The allocator   figure
      lanes got beats at edges 1 to 4, 6 to             loads the next request on the     refill_tasks_per_cycle
      9 and 11 to 14, 6.4 tasks a cycle, and            edge that reserves the last beat
      requests of 8 lanes got 4 tasks a                 of the current one.
      cycle.
R2    Occupancy was counted from the head,    high      push_ready compares the tail      bench run test=nearfull, RTL
      which moves at reservation, while up              with a pop pointer that follows   assertion on the SRAM count
      to two reserved beats per bank wait               the head through the grant        of every bank
      frozen before their pop. From a full              stages and freezes with them.
      queue a refill stall of 200 cycles let
      40 more pushes in, and every bank's
      SRAM reached 130 of 128 entries.
R3    drain_ready[3] was held low for 200     high      A stop per class on trav_stop,    bench run test=hitclass,
      cycles while the ports sent classes 3             raised while the hit queue has    model check of the credit
      and 5. Within about 140 cycles every              less room than the records that   link
      landing FIFO head was class 3 and                 can still reach it, so a landing
      class 5 stopped too. A shader that                FIFO never holds a record
      drains class 3 only after class 5                 without room.
      results then deadlocks.
R4    The request is captured at edge 0 and   medium    Latency is defined edge to edge,  bench run test=latency,
      the output register at edge 4, so the             from the request's transfer to    figure refill_latency_cycles
      first beat transfers at edge 5 and not            the first beat's transfer, and
      4. Only one of the two assumed spare              is five cycles. The last beat of
      cycles exists.                                    a full warp follows three cycles
                                                        later.
R5    A bank streams at one pop a cycle with  medium    Bypass only when the SRAM and     bench run test=bypass with
      one task X left in its SRAM. X's read             its read stage are both empty. A  the scoreboard's order
      is issued, the SRAM reads as empty,               read in flight counts against     check, model check of the
      push Y bypasses, and X and Y reach the            the prefetch's free space.        refill pipeline
      prefetch at the same edge, so one is
      lost or the two swap.
R6    With a pin register ahead of the        medium    The landing FIFO is written from  bench run test=hitclass with
      landing FIFO and a sender that                    the pins and has six entries per  distinct classes at one
      registers credits, the credit loop is             port, and the sender's reaction   record a cycle a port, rate
      five cycles, so four credits gave 0.8             time is stated in the interface.  reported
      records a cycle per port.
R7    Port 2's sender held a credit when      medium    The senders' credit counters      bench run test=corereset,
      rst_n fell alone. The FIFO was                    share the core reset, the unit    with a record in the first
      emptied, the credit was spent during              returns the initial credits       cycle after the credits
      reset, and afterwards neither end                 after reset, and a record         return
      freed an entry, so port 2 stayed dead.            without a credit is a protocol
      Returning credits to a sender that                error.
      kept its own would overrun the FIFO.
R8    Two ring writes left the toggle at 0.   medium    A request and acknowledge toggle  bench runs test=corereset,
      A core reset cleared the core's copy              pair in each direction, both      test=ringreset and test=ring
      and its last-seen toggle, so the core             ends cleared by either reset,
      ran on defaults while the ring read               and the ring registers sent to
      back the written values. A                        the core again after either
      core-to-ring toggle without                       reset.
      acknowledge could tear the temperature
      code.
R9    At the cut east of banks 0 and 4,       medium    Spine of 120 um, no M6 power      global route of the top with
      2,380 to 2,415 wires met 2,420 tracks,            straps in the bus band, lane      no overflow, congestion map
      and a free pin order could raise that             index kept at the top, fixed      in the run record
      to 2,916. Over the sensor 2,070 tracks            partition pin order with task
      met 2,100 wires.                                  returns at the west end, sensor
                                                        east of the return pins of banks
                                                        2 and 6.
R10   At a bump pitch of 40 um the second     medium    Quiet bump sites chosen first,    sign-off IR run, the
      quiet bump is at least 18 um past the             the sensor centred between them,  project's quiet-rail script
      sensor's edge, and 18 um of 1.6 um M9             quiet M9 straps at least 4 um
      is 4.5 ohm of the 5.8 ohm per rail                wide, bumps modelled by their
      that 1% at 1.2 mA allows.                         pad footprint.
R11   Head-only picking with four uniformly   medium    Stated as the writeback rule,     bench run test=workload for
      random classes moves 8 x (1 -                     with two spare landing entries    random classes,
      (7/8)^4), about 3.3 records a cycle,              to absorb conflicts.              test=hitclass for distinct
      and not 4.                                                                          ones
R12   One part of the plan put the partition  low       Mid-way along the spine edge.     pin-side check script in CI
      clock pin at the west end of the spine
      edge, another mid-way.
====  ======================================  ========  ================================  ============================

The review also checked the following and found them sound: the die and
spine arithmetic at 1.40 : 1, the refill skid with a one-cycle registered
freeze under any pattern of ready, the prefetch depth against a one-cycle
SRAM read, one pop per bank per beat, pushes T and T+1 in different banks,
the droop block within two cycles, the pin counts against edge lengths and
layers, the grant, return, stall and ``drain_ready`` flights at the slow
corner, SRAM clock-to-output and hold, the sensor's setup and hold, and the
split of the IR limit between the levels.

2. Second review
================

A second review worked through the interface specification and the contract
between the top and the partition in the same way, with resets, request
completion and the sensor's physical views as its main concern. Its findings
are listed below.

====  ======================================  ========  ================================  ============================
ID    Failing case                            Severity  Fix                               Covered by
====  ======================================  ========  ================================  ============================
R13   The unit returned its initial credits   high      A stated sender reset lag of 16   bench run test=corereset
      as soon as the banks left reset. A                cycles, with the initial credits  with the sender released at
      sender whose own reset ended a few                returned in cycles 68 to 73.      the latest cycle allowed
      cycles later counted none of them, and
      its port stayed idle until the next
      reset.
R14   push_ready was registered from a count  high      The count includes the transfers  bench run test=nearfull, RTL
      that lagged the push pipeline. It left            at the edge at which push_ready   assertion on the SRAM count
      room for two tasks, but the input                 is registered, so at most two
      registers, the broadcast register and             tasks can arrive unseen.
      the next edge could hold six unseen
      ones, and a nearly full bank
      overflowed.
R15   A request that found no visible task    high      refill_beat_valid presents every  bench run test=vectors with
      ended with a beat in which no slot was            beat, the empty final beat too,   zero masks and an empty
      valid, and nothing at the ports showed            and a request with a zero mask    queue, scoreboard check of
      a transfer, so the scheduler could not            is answered by one such beat.     one last transfer per
      tell that the request was over. A zero                                              request
      mask had the same fault.
R16   The plan brought the quiet supply to    medium    Quiet pins on the sensor's west   sign-off macro check of the
      M6 pins over the sensor, which its                side on M4 in the project's       sensor views, sign-off IR
      figures do not have, so the IR limit              sensor LEF, quiet straps brought  run, the project's
      would have been checked at pins that              down to M4 just west of the       quiet-rail script
      do not exist.                                     outline, and the 1% checked at
                                                        those pins.
R17   A core reset pulse of two clk cycles    medium    The core reset is stretched 48    bench run test=corereset
      lasts 2.2 ns, less than one ring_clk              cycles after release, beyond      with the shortest pulse and
      period, so the ring domain could miss             four ring periods, and the ring   a ring read-back, sign-off
      it and keep its end of a crossing                 ends of the crossings are         crossing check
      waiting on a toggle that the core end             cleared from the stretched
      had cleared.                                      reset.
====  ======================================  ========  ================================  ============================