.. ============================================================================
.. models.rst: protocol model runs and what they decided
.. ============================================================================

=====================
Protocol model runs
=====================

The three Murphi models run with ``make model`` (rumur, two threads, each
limited to five minutes). The last run passed all three.

==================  ===========  ===========  ==================================
Model               States       Time (s)     Result
==================  ===========  ===========  ==================================
credit_link         6,959,380    179 to 218   no error
bank_path           37k to 44k   5            no error at depth 7, spacing 4
refill_pipeline     1,272,064    87           no error, both covers hit
==================  ===========  ===========  ==================================

1. Credit link
==============

The first runs found two faults. An initial credit and the credit of a
freed landing entry fell due in one cycle and one was lost (shortest trace
177 states); the RTL now counts the credits owed and returns one a cycle.
A sender that leaves reset before the unit's reset acts kept a credit
returned just before it, and then held four credits against three entries;
the interface specification now makes the sender hold its count at zero
until cycle 3 of the reset.

2. Bank path
============

At two banks with a push to each bank every other cycle, the model failed in
5 s with ``grant finds an empty prefetch head``: a task written to an empty
SRAM behind a read in flight lands two edges after a bypassed one, and at that
push rate the prefetch drains by one every two cycles. The design pushes to
one bank at most every four cycles, and with that spacing the failure is
unreachable at depths 4 to 7.

======================  =======  =======  =======  =======  =======
Push spacing a bank     D = 3    D = 4    D = 5    D = 6    D = 7
======================  =======  =======  =======  =======  =======
2 cycles                fails    fails    fails    fails    fails
3 cycles                fails    passes   passes   passes   passes
4 cycles (design)       fails    passes   passes   passes   passes
======================  =======  =======  =======  =======  =======

The committed model uses depth 7 and spacing 4 and holds the bound that the
prefetch keeps at least depth-2 tasks when such a push arrives.

3. Refill pipeline
==================

The first model of the whole refill path (request buffer to prefetch) did not
finish in five minutes at any size, with 15 million states explored and 6
million queued. It was split into the bank path above and a refill pipeline
that reduces the task supply to a visible count. The pipeline model's bounded
wait shows that the oldest request ends within six edges with ready held
high, and no wait of five passes, which matches the five-cycle latency and a
second beat one cycle later. The models leave out the droop block, the ring,
core reset in the refill pipeline and all task contents; each file's header
lists what it leaves out.
