.. ============================================================================
.. index.rst: table of implementation runs
.. ============================================================================

====================
Sipingblade-RQS runs
====================

Every run that decided something is listed below with its commit and has a
short record beside this table. Slack is at the slow corner (SS, 0.63 V,
100 C) for setup and at the fast corner for hold, with 5% derates and the
specification's uncertainties. A dash marks a figure that the run did not
reach.

=================  ========  ==============  =========  =========  ========  ========  =====  ===========  ================
Run                Commit    Stage reached   WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Area (um2)   Record
=================  ========  ==============  =========  =========  ========  ========  =====  ===========  ================
qbank-place-1      cb07bec   placement       +7.6       0          --        --        --     3,676        qbank_place.rst
qbank-route-1      70f2b11   sign-off        +5.4       0          +5.5      0         0      4,250        qbank_route.rst
rqs-place-1        449806e   global place    -172.0     -1,520     --        --        --     --           rqs_place.rst
rqs-place-2        9fa5bb6   global route    +8.9       0          --        0         --     --           rqs_place.rst
rqs-place-3        86883dd   placement       -86.9      -158.5     --        --        --     69,344       rqs_place.rst
rqs-cts-1          86883dd   clock tree      -800.1     -66,926    -236.7    --        --     --           rqs_place.rst
=================  ========  ==============  =========  =========  ========  ========  =====  ===========  ================

Area counts standard cells and macros. The runs of the testbench, the
mutants and the protocol models are recorded in bench.rst and models.rst.
