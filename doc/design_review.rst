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
covers each one. Bench runs are named by their ``+test`` argument.

====  ======================================  ========  ================================  ============================
ID    Failing case                            Severity  Fix                               Covered by
====  ======================================  ========  ================================  ============================
R1    Request B was taken only after the      high      Two-entry request buffer with a   bench run refill, figure
      last beat of request A. Requests of 32            registered ready. The allocator   refill_tasks_per_cycle in
      lanes got beats at edges 1 to 4, 6 to             loads the next request on the     run workload
      9 and 11 to 14, 6.4 tasks a cycle, and            edge that reserves the last beat
      requests of 8 lanes got 4 tasks a                 of the current one.
      cycle.
R2    Occupancy was counted from the head,    high      push_ready compares the tail      bench run fullqueue, RTL
      which moves at reservation, while up              with a pop pointer that follows   assertion on the SRAM count
      to two reserved beats per bank wait               the head through the grant        of every bank
      frozen before their pop. From a full              stages and freezes with them.
      queue a refill stall of 200 cycles let
      40 more pushes in, and every bank's
      SRAM reached 130 of 128 entries.
R3    drain_ready[3] was held low for 200     high      A stop per class on trav_stop,    bench run hitstop, credit
      cycles while the ports sent classes 3             raised while the hit queue has    link model
      and 5. Within about 140 cycles every              less room than the records that
      landing FIFO head was class 3 and                 can still reach it, so a landing
      class 5 stopped too. A shader that                FIFO never holds a record
      drains class 3 only after class 5                 without room.
      results then deadlocks.
R4    The request is captured at edge 0 and   medium    Latency is defined edge to edge,  bench run refill, figure
      the output register at edge 4, so the             from the request's transfer to    refill_latency_cycles
      first beat transfers at edge 5 and not            the first beat's transfer, and
      4. Only one of the two assumed spare              is five cycles. The last beat of
      cycles exists.                                    a full warp follows three cycles
                                                        later.
R5    A bank streams at one pop a cycle with  medium    Bypass only when the SRAM and     bench run bypass with the
      one task X left in its SRAM. X's read             its read stage are both empty. A  scoreboard's order check,
      is issued, the SRAM reads as empty,               read in flight counts against     bank path model
      push Y bypasses, and X and Y reach the            the prefetch's free space.
      prefetch at the same edge, so one is
      lost or the two swap.
R6    With a pin register ahead of the        medium    The landing FIFO is written from  bench run workload with
      landing FIFO and a sender that                    the pins and has six entries per  distinct classes at one
      registers credits, the credit loop is             port, and the sender's reaction   record a cycle a port, 4.00
      five cycles, so four credits gave 0.8             time is stated in the interface.  records a cycle
      records a cycle per port.
R7    Port 2's sender held a credit when      medium    The senders' credit counters      bench run corereset,
      rst_n fell alone. The FIFO was                    share the core reset, the unit    with a record in the first
      emptied, the credit was spent during              returns the initial credits       cycle after the credits
      reset, and afterwards neither end                 after reset, and a record         return
      freed an entry, so port 2 stayed dead.            without a credit is a protocol
      Returning credits to a sender that                error.
      kept its own would overrun the FIFO.
R8    Two ring writes left the toggle at 0.   medium    A request and acknowledge toggle  bench runs corereset,
      A core reset cleared the core's copy              pair in each direction, both      shortreset and ringreset
      and its last-seen toggle, so the core             ends cleared by either reset,
      ran on defaults while the ring read               and the ring registers sent to
      back the written values. A                        the core again after either
      core-to-ring toggle without                       reset.
      acknowledge could tear the temperature
      code.
R9    At the cut east of banks 0 and 4,       medium    Spine of 120 um, no M6 power      global route of the top with
      2,380 to 2,415 wires met 2,420 tracks,            straps in the bus band, lane      no overflow (not yet run)
      and a free pin order could raise that             index kept at the top, fixed
      to 2,916. Over the sensor 2,070 tracks            partition pin order with task
      met 2,100 wires.                                  returns at the west end, sensor
                                                        east of the return pins of banks
                                                        2 and 6.
R10   At a bump pitch of 40 um the second     medium    Quiet bump sites chosen first,    sign-off IR run of the top
      quiet bump is at least 18 um past the             the sensor centred between them,  and the sensor IR check (not
      sensor's edge, and 18 um of 1.6 um M9             quiet M9 straps at least 4 um     yet run)
      is 4.5 ohm of the 5.8 ohm per rail                wide, bumps modelled by their
      that 1% at 1.2 mA allows.                         pad footprint.
R11   Head-only picking with four uniformly   medium    Stated as the writeback rule,     bench run workload, 3.25
      random classes moves 8 x (1 -                     with three spare landing entries  records a cycle with random
      (7/8)^4), about 3.3 records a cycle,              to absorb conflicts.              classes and 4.00 with
      and not 4.                                                                          distinct ones
R12   One part of the plan put the partition  low       Mid-way along the spine edge.     the floorplan check's pin
      clock pin at the west end of the spine                                              sides, in CI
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
R13   The unit returned its initial credits   high      A stated sender reset lag of 16   bench run corereset with one
      as soon as the banks left reset. A                cycles, with the initial credits  sender counting credits from
      sender whose own reset ended a few                returned in cycles 68 to 73.      the latest cycle allowed
      cycles later counted none of them, and
      its port stayed idle until the next
      reset.
R14   push_ready was registered from a count  high      The count includes the transfers  bench run fullqueue, RTL
      that lagged the push pipeline. It left            at the edge at which push_ready   assertion on the SRAM count
      room for two tasks, but the input                 is registered, so at most two
      registers, the broadcast register and             tasks can arrive unseen.
      the next edge could hold six unseen
      ones, and a nearly full bank
      overflowed.
R15   A request that found no visible task    high      refill_beat_valid presents every  bench run refill with
      ended with a beat in which no slot was            beat, the empty final beat too,   requests that find few or no
      valid, and nothing at the ports showed            and a request with a zero mask    tasks, scoreboard check of
      a transfer, so the scheduler could not            is answered by one such beat.     one last transfer per
      tell that the request was over. A zero                                              request
      mask had the same fault.
R16   The plan brought the quiet supply to    medium    Quiet pins on the sensor's west   the sensor LEF's M4 pins in
      M6 pins over the sensor, which its                side on M4 in the project's       the sign-off macro check,
      figures do not have, so the IR limit              sensor LEF, quiet straps brought  the sensor IR check (not yet
      would have been checked at pins that              down to M4 just west of the       run)
      do not exist.                                     outline, and the 1% checked at
                                                        those pins.
R17   A core reset pulse of two clk cycles    medium    The core reset is stretched 48    bench run shortreset with
      lasts 2.2 ns, less than one ring_clk              cycles after release, beyond      two-cycle and one-edge
      period, so the ring domain could miss             four ring periods, and the ring   pulses and ring settings
      it and keep its end of a crossing                 ends of the crossings are         seen again, sign-off
      waiting on a toggle that the core end             cleared from the stretched        crossing check
      had cleared.                                      reset.
====  ======================================  ========  ================================  ============================

3. Implementation findings
==========================

The testbench, the credit link model and the physical runs found the cases
listed below after the RTL was written. Each fix is now in the design, and
in the specifications where it touches a rule.

====  ======================================  ========  ================================  ============================
ID    Failing case                            Severity  Fix                               Covered by
====  ======================================  ========  ================================  ============================
R18   A freed landing entry and an initial    medium    The landing FIFO counts the       bench runs corereset and
      credit fell due in one cycle. The                 credits owed and returns one a    shortreset with a record on
      trav_credit register took only one of             cycle.                            one of the first credits,
      them, so a record sent on one of the                                                credit link model with its
      first credits never got its credit                                                  cover of the case
      back. The testbench and the credit
      link model found it independently.
R19   In the credit link model a sender left  medium    The sender holds its credit       credit link model
      its own reset before the unit's reset             count at zero until cycle 3 of
      acted, and kept a credit returned just            the reset, an obligation stated
      before it, so the port held one credit            in the interface specification,
      more than the landing FIFO had room               section 7.1.
      for.
R20   At the top's first placement the        high      The allocator stores each lane's  timing of the allocator alone
      allocator's input path from                       rank within its group of eight,   at SS (+270 ps on the
      refill_req_mask through the 32-lane               computed as the request enters    refill_req_mask path), bench
      prefix count missed setup by 172 ps at            the buffer, so no prefix count    runs, two million cycles in
      SS, with 12 failing endpoints in the              stands in the reservation loop.   lockstep with the previous
      request buffer.                                                                     allocator, top sign-off (not
                                                                                          yet run)
R21   In the partition, drain_ready enables   medium    The shift buffer works out each   partition sign-off, bench
      the drain stage's clock gates, which              gate's enable for both values of  assertion gate_enable_exact
      are clocked about 110 ps ahead of                 pop from registered state, and    (the new enables equal the
      their flops. The enable paths missed              pop selects between them last.    old ones every cycle), flat
      setup by 136 ps after the clock tree.             Three buffers still delay each    timing
      Three buffers delaying each drain                 drain gate's clock. A fourth had
      gate's clock closed it at first                   put the drain's output registers
      (+5.4 ps); a later rebuild missed by              70 ps from the mean arrival,
      0.9 ps on the same path.                          over the 55.6 ps port skew
                                                        limit.
R22   At the top's first clock tree the       high      Each entry's clock gate opens on  bench runs (every landing
      landing FIFOs' entry clock gates took             the free entry that the next      record checked at the hit
      trav_valid in their enables. The port             record will take, from the write  ports), top sign-off
      budget leaves 389 ps, the gates are               pointer and the full flag alone,
      clocked about 180 ps ahead of the                 and the entry takes trav_class
      registers' mean and need 60 ps of                 and trav_hit whenever it is
      setup, so 22 gates missed by up to                open. trav_valid now reaches
      129 ps at SS. Delaying the gates'                 only the pointer and count
      clocks mended setup but put port                  registers.
      registers 74 ps behind the mean
      arrival.
R23   The top's first detailed route stopped  high      The abstract obstructs M1 to M5   floorplan check of the
      in pin access: no access point for                over the outline, except on M4    abstract and its pin
      u_sensor/trim[5]. The sensor abstract             over each pin and 72 nm above     windows, and of the top
      left 60 nm of M4 between each pin and             and below it (specification,      shapes inside the outline on
      the obstructions round it, less than              section 8.5).                     the routed top
      the 72 nm that M4 asks next to wide
      metal, so no access to any pin met the
      rule, and trim[5] was the first pin
      checked.
R24   At the top's global route, setup fell   high      Partly mended. Global routing     the top's global route
      from +2.3 ps to -314.9 ps at SS on                assigns layers by resistance:     (-25.5 ps at SS, hold
      long wires between the spine and the              -61.2 ps before repair in a       -12.6 ps at FF,
      north push pins and the west                      trial, -18.3 ps on the rebuild.   rqs-groute-5), top sign-off
      partitions, which lie on M2 to M4                 Hold buffers whose loads lie
      while M7 is 3.8% used. Hold buffers               within 20 um of each other are
      (BUFx2) drive 64 to 67 fF of such                 moved onto them before global
      wire, and after repair setup was                  routing (675 moved).
      -369.9 ps.                                        Open: repair on the global
                                                        routes is too slow to run, and
                                                        port registers behind clock
                                                        gates (push, refill) miss both
                                                        setup and hold by up to 25 ps.
                                                        With the clock balanced at those
                                                        registers the move was dropped:
                                                        setup +5.1 ps without it against
                                                        -1.7 ps with it (rqs-groute-14).
R29   The first global route of the           high      No placement rows beside the      the top's global route
      changed floorplan, two passes, had                partition rows: cells stand only
      196,715 overflow, 80% of it in                    in the spine and the north and
      routing cells inside partitions, on               south margins (specification,
      the nets of repair buffers and tie                section 8.4).
      cells legalised into the channels'
      mouths, whose wires ran sideways
      through the partitions.
R30   With the channels empty, two passes     high      M8 is a global routing layer      the top's global route and
      still left 185,347 overflow, 116,581              without capacity, the detailed    the layers of its detailed
      on M3, and M7 was 7.8% used. The                  router stops at M7, the north     route (no signal on M8)
      global router blocks the layer above              pins spread over most of each
      a macro's highest obstruction, so it              partition and the push pins over
      counted no M7 over the partitions                 a channel, and the M7 reduction
      while M7 was its top layer, and put               applied to the spine alone
      the north buses on M3 over them. A                (specification, section 8.4).
      one-macro test reproduced it; with                Two passes then left 57,679.
      M8 above, 4 of 9 M7 tracks remain.                With lighter reductions and M7
                                                        reduced everywhere, none
                                                        (rqs-groute-14).
R31   A core reset loaded the temperature     high      The source clear resets only the  assertion held_data_steady
      crossing's held data with 0 at once,              request toggle and keeps the      in the crossing, bench run
      while the ring end, cleared two to                held data (interface              corereset
      three ring cycles later, could still              specification, section 5.4).
      be capturing it. TEMP could then load
      a mixture of the old code and 0 and
      keep it until the next sample. The
      bank status copy had the same fault.
R32   The unit's hand-off SDC was a copy of   high      The hand-off SDC of each mode     hand-off read-back of the
      the sign-off constraints, which source            and corner is written from the    delivered SDC files
      the sign-off command's helper and                 final database, with each budget
      count every port budget from the                  as a plain figure against the
      registers' mean clock arrival of the              clock port (integration notes,
      loaded design. Read with the unit's               section 9).
      Liberty model, the budgets counted
      from the ideal clock edge, or were
      lost where the helper is absent.
R33   The register file's 10% derate scaled   medium    Its setup and hold checks take    placed check of the
      its delays only. Its setup and hold               10% as well, in the partition's   partition (check margins at
      checks (50 ps at wen_in) stayed at                constraints and in flat timing.   1.10 times the library's)
      their typical values at SS and FF.
====  ======================================  ========  ================================  ============================

4. Review of the changed pin and power plan
===========================================

The pin, floorplan and grid plan of the top was changed after the first
routes of the top (specification, sections 8.3, 8.4 and 11.1), and the change
was reviewed once before its trial, against the requirements and the changed
sections alone. The reviewer recomputed the track counts at each cut, the pin
pitch per layer, the wire delay of the moved pins and the mesh drop with a
grid model of its own, which reproduced the first mesh's sign-off drop
(37.4 mV against 37.8 mV). The findings are listed below.

====  ======================================  ========  ================================  ============================
ID    Failing case                            Severity  Fix                               Covered by
====  ======================================  ========  ================================  ============================
R25   A 16 um bump footprint over straps      medium    Under every digital bump and      the top's LVS at sign-off
      that alternate every 3 um covers five             1 um round it, M9 carries only    (no short between VDD, VSS
      or six of them, two or three of the               the bump's own rail; all digital  and the quiet pair), IR at
      other rail, and each quiet pad lay                M8 and M9 is cleared 1 um round   sign-off
      over digital straps, so a pad landing             each quiet pad. The reviewer's
      on M9 would join VDD to VSS and the               model puts the cost at 0.2 mV.
      quiet pair to the digital grid.
R26   The drain wires of u_bank6 were taken   low       Not a fault as placed: the        the top's global route
      to cross the sensor on M7 beside its              sensor stands at x 244.9 um and
      quiet stacks, with 121 free tracks for            the drain pins of u_bank6 at
      130 wires.                                        235.1 to 245.8 um, so all but
                                                        0.9 um of them pass west of it,
                                                        and their wires turn east to
                                                        their window (249.4 to 271.4 um)
                                                        on M7, which the sensor leaves
                                                        free.
R27   The push wires over u_bank2 were        low       Figures corrected in the          the top's global route
      counted as 64, not 109, and the 91                specification (316, 91 and 109);
      over the channel between banks 1 and              the channel between banks 1 and
      2 were not counted.                               2 carries push wires.
R28   The mesh's share of the drop was        low       The specification quotes about    IR at sign-off
      quoted as 4.5 mV; the partitions draw             6 mV for the mesh and counts the
      8.0 uA per um2 over 48% of the die,               cuts between M7 and M8 and
      and the via arrays and M7 do not                  between M6 and M7; an analysis
      scale with the mesh, which gives 5.6              of the grid with the partitions'
      to 6.0 mV. In the push window half                power alone read 14.4 mV
      the M7 pairs stop, so a single V7 cut             (2.06%), most of it where the
      there would carry 517 uA (4.2 mV).                partitions join the grid.
====  ======================================  ========  ================================  ============================

The reviewer also found sound, with its own figures: the west pins (50% of
4,229 tracks), the east pins (13%), the spine cut east of banks 0 and 4
(2,420 wires against 3,344 tracks at the router's capacities), the north
row's cuts on M7 (260 to 576 wires against about 1,050 free tracks over
each partition), the push window (68% of its free M7 tracks), the channel
mouths, the pin-access strips (1,601 um2), the delay of the moved pins (at
most about 82 ps against the north edge's 578 ps) and the mesh's inputs
(520 mA, 13.3 mA per bump, 1.2 ohm per square per rail).
