.. ============================================================================
.. bench.rst: testbench, mutant and coverage runs
.. ============================================================================

=================================
Testbench, mutants and coverage
=================================

1. First full bench run
=======================

The first run of the twelve bench runs on the complete RTL (commit 4e0b842)
passed nine and failed three.

==============  =============================================================
Run             Finding
==============  =============================================================
fullqueue       ``push_ready`` held high until 1,080 tasks, above the bench's
                capacity of 1,072. The bench still held the capacity of a
                prefetch depth of 6; the depth is 7, and the bench was
                corrected.
corereset       ``drain_valid`` high in cycles 3 and 4 of a reset, and a
                record sent with one of the first initial credits never got
                its credit back.
shortreset      the same two faults after a two-cycle pulse
==============  =============================================================

The lost credit was a design fault. An initial credit and the credit of a
freed landing entry fell due in the same cycle, and the register that drives
``trav_credit`` took only one of them. The landing FIFO now counts the
credits owed and returns them one a cycle. ``drain_valid`` comes from the
banks, which register their reset twice, so the specification now gives
cycle 5 for it. After both fixes (commit b0ad0f2) all twelve runs pass.

=================================  =======  ======
Figure                             Goal     Bench
=================================  =======  ======
refill_tasks_per_cycle             >= 8     8.00
sustained_tasks_per_cycle          >= 1.98  2.00
refill_latency_cycles              <= 6     5
droop_block_cycles                 <= 2     2
hit records a cycle, random        --       3.25
hit records a cycle, distinct      --       4.00
=================================  =======  ======

2. Mutants
==========

The first mutant run caught 24 of 30 drawn over all modules, short of the 26
needed, and 18 of 20 in control logic. Three survivors sat in logic that only
a sender ignoring the stop, merged ring writes or a one-edge reset pulse
reaches. The specification now states the outcome of each case and the bench
tests it. The second run (commit 90d9ce8) caught 27 of 30 and 19 of 20. The
run after the allocator change (commit c67bf1e) passed with the same four
survivors listed below.

==========================================  =================================================
Survivor                                    Why no legal test at the ports shows it
==========================================  =================================================
hit SRAM write enable stuck at 1            extra writes rewrite the last word with the data
                                            it already holds
hit write clock-gate enable stuck at 1      the write data register loads values that are
                                            never written
read_landing without its reset (bank 0)     differs only in the first cycle of a bank reset,
                                            which lasts at least 50 cycles
status acknowledge cleared to 1 (bank 1)    delays the first counter copy after a ring reset
                                            by two ring cycles, within the 8 allowed
==========================================  =================================================

The partition's own mutant run, drawn from its RTL alone and tested
through the top's bench, had left four survivors at commit 1252f2f (28 of
30 and 18 of 20 caught). Two of them showed that the bench was too
narrow. A push register bit stuck at 0 survived because every task carried
its serial number in bits 0 to 31, so bit 28 was never set; the serial now
takes bits 0 to 23 and the rest stay random. A ring read of address 0
stuck on survived because addresses 5 to 15 were read only before any
traffic, when the pushed count was still zero; the ringregs run now reads
them again after its traffic. Both are caught now (30 of 30 and 18 of
20). The two left cannot change a port under legal inputs:

==========================================  =================================================
Survivor                                    Why no legal test at the ports shows it
==========================================  =================================================
hit input valid without its reset           the top clears the hit valid two edges before the
                                            bank's reset, and no sender holds a credit before
                                            cycle 68, so the register copies a low input for
                                            the whole reset
no early issue behind a landing read        the task is issued one cycle later and lands
                                            behind at least five older prefetch entries, which
                                            covers the grant at one push per bank every four
                                            cycles
==========================================  =================================================

3. Coverage
===========

All runs together reach 100% of lines (548 of 548) and of branches (205 of
205), with no exclusion.

4. Planted faults
=================

The top's sign-off plants the fault below in a copy of the project and
requires each listed test to fail on it (``make faults``). With the core
reset of ``trav_stop`` removed from the hit crossbar, the stop keeps its
value through a core reset. The bench runs on Verilator, which starts every
register at 0, so the fault shows only when the core is reset while a class
stop is high, or in the four-state simulation, which starts every register
unknown.

The table lists the tests that fail on it.

=======================  ==========================================================
Test                     Failure
=======================  ==========================================================
bench run corereset      ``outputs active in reset cycle 3: ... stop 84``, in the
                         reset taken while classes 7 and 2 are held
four-state simulation    ``reset cycle 3: trav_stop is ...xxxxxxxx``, unknown in
                         69 samples from reset cycle 3 to cycle 51 after the rise
=======================  ==========================================================

Without the fault, all twelve bench runs pass (``corereset`` takes 38,901
cycles, and the two held classes' stops rise again 274 cycles after the
reset), and the four-state simulation passes with 69 samples in the reset
and 401 after it. The general class-stop check of every run is not applied
from the fall of ``rst_n`` to cycle 60 after its rise, so cycles 52 to 59
after a reset are checked only for the held classes of this case. The
four-state simulation resets the core once, at start-up.
