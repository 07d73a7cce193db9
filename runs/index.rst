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

=================  ========  ===============  =========  =========  ========  ========  =======  ===========  ================
Run                Commit    Stage reached    WNS (ps)   TNS (ps)   Hold      Overflow  DRC      Area (um2)   Record
=================  ========  ===============  =========  =========  ========  ========  =======  ===========  ================
qbank-place-1      cb07bec   placement        +7.6       0          --        --        --       3,676        qbank_place.rst
qbank-route-1      70f2b11   sign-off         +5.4       0          +5.5      0         0        4,250        qbank_route.rst
rqs-place-1        449806e   global place     -172.0     -1,520     --        --        --       --           rqs_place.rst
rqs-place-2        9fa5bb6   global route     +8.9       0          --        0         --       --           rqs_place.rst
rqs-place-3        86883dd   placement        -86.9      -158.5     --        --        --       69,344       rqs_place.rst
rqs-cts-1          86883dd   clock tree       -800.1     -66,926    -236.7    --        --       --           rqs_place.rst
qbank-route-2      f8d5891   sign-off         -0.9       -0.9       +4.9      0         0        4,241        qbank_route.rst
qbank-route-3      b860b85   sign-off         met        0          met       0         0        --           qbank_route.rst
qbank-route-4      1252f2f   sign-off         +14.7      0          +7.2      0         0        4,241        qbank_route.rst
rqs-place-4        04dffcc   placement        +8.4       0          --        --        --       69,340       rqs_place.rst
rqs-cts-2          04dffcc   clock tree       +2.3       0          +8.0      --        --       70,139       rqs_route.rst
rqs-groute-1       04dffcc   global route     -369.9     -5,972     -7.7      0         --       70,359       rqs_route.rst
rqs-place-5        68da121   placement        -63.8      -63.8      --        --        --       69,289       rqs_route.rst
rqs-cts-3          68da121   clock tree       -18.3      -18.3      -7.8      --        --       70,007       rqs_route.rst
rqs-groute-2       68da121   global route     -252.5     -3,387     -11.3     0         --       --           rqs_route.rst
rqs-groute-3       b07b040   global route     -18.3      -63.7      -11.8     0         --       --           rqs_route.rst
rqs-place-6        609aef8   placement        +11.1      0          --        --        --       69,283       rqs_route.rst
rqs-cts-4          0c5ebcf   clock tree       -19.3      -19.3      -7.2      --        --       70,002       rqs_route.rst
rqs-groute-4       145154a   global route     -11.6      -41.9      -11.2     0         --       --           rqs_route.rst
rqs-groute-5       8e69453   global route     -25.5      -88.2      -12.6     0         --       --           rqs_route.rst
rqs-route-1        bc5ccae   detailed route   --         --         --        --        101,852  --           rqs_route.rst
rqs-route-2        62f9b32   detailed route   --         --         --        --        101,852  --           rqs_route.rst
rqs-route-3        9504712   sign-off         -43.4      -135.2     -12.8     0         101,852  69,678       rqs_signoff.rst
rqs-groute-6       9504712   global route     --         --         --        10,452    --       --           rqs_signoff.rst
rqs-groute-7       9504712   global route     --         --         --        10,586    --       --           rqs_signoff.rst
rqs-place-7        b1d3cbd   placement        +10.2      0          --        --        --       69,291       rqs_signoff.rst
rqs-cts-5          b1d3cbd   clock tree       -30.0      -48.2      -26.4     --        --       70,003       rqs_signoff.rst
rqs-groute-8       a7b64a6   global route     -26.3      -152.3     -5.4      0         --       70,060       rqs_signoff.rst
rqs-route-4        2d33678   final            -61.3      -262.5     -12.5     0         102,488  --           rqs_signoff.rst
rqs-place-8        434c640   placement        +10.5      0          --        --        --       --           rqs_closure.rst
rqs-cts-7          6c62fca   clock tree       -0.9       -0.9       -14.5     --        --       --           rqs_closure.rst
rqs-groute-9       6c62fca   global route     --         --         --        196,715   --       --           rqs_closure.rst
rqs-place-9        f507028   placement        +11.9      0          --        --        --       --           rqs_closure.rst
rqs-cts-8          f507028   clock tree       +1.4       0          +8.2      --        --       --           rqs_closure.rst
rqs-groute-10      f507028   global route     --         --         --        185,347   --       --           rqs_closure.rst
rqs-groute-11      f507028   global route     --         --         --        57,679    --       --           rqs_closure.rst
rqs-groute-12      f507028   global route     --         --         --        0         --       --           rqs_closure.rst
rqs-place-10       5e82c81   placement        +11.8      0          --        --        --       --           rqs_closure.rst
rqs-cts-9          5e82c81   clock tree       +5.6       0          +6.6      --        --       --           rqs_closure.rst
rqs-groute-13      5e82c81   global route     --         --         --        349       --       --           rqs_closure.rst
rqs-groute-14      f396fc0   global route     -14.1      -22.4      -18.9     0         --       69,912       rqs_clean_route.rst
rqs-route-5        f396fc0   detailed route   --         --         --        --        154      --           rqs_clean_route.rst
qbank-route-5      7c4a182   sign-off         +14.7      0          +7.2      0         0        4,241        rqs_rebuild.rst
rqs-place-11       7c4a182   placement        +11.8      0          --        --        --       --           rqs_rebuild.rst
rqs-cts-10         7c4a182   clock tree       +5.6       0          +6.6      --        --       --           rqs_rebuild.rst
rqs-groute-15      7c4a182   global route     -14.1      -22.4      -18.9     0         --       69,912       rqs_rebuild.rst
rqs-route-6        7c4a182   detailed route   --         --         --        --        127      --           rqs_rebuild.rst
rqs-place-12       803e807   placement        +11.3      0          --        --        --       --           rqs_rebuild.rst
rqs-cts-11         803e807   clock tree       +1.4       0          +4.3      --        --       --           rqs_rebuild.rst
rqs-groute-16      803e807   global route     -21.2      -72.1      -17.8     0         --       --           rqs_rebuild.rst
rqs-route-7        803e807   detailed route   --         --         --        --        7,575    --           rqs_rebuild.rst
rqs-route-8        547aeb3   detailed route   --         --         --        --        10       --           rqs_rebuild.rst
rqs-groute-17      547aeb3   global route     -10.2      -33.1      -17.8     0         --       --           rqs_rebuild.rst
rqs-groute-18      dd9511a   global route     -11.5      -30.7      -19.0     0         --       --           rqs_rebuild.rst
rqs-route-9        dd9511a   detailed route   --         --         --        --        7,372    --           rqs_rebuild.rst
rqs-groute-19      688d4b7   global route     -11.5      -30.7      -19.0     0         --       --           rqs_rebuild.rst
rqs-route-10       688d4b7   detailed route   -29.4      -104.9     -30.8     0         0        --           rqs_rebuild.rst
rqs-eco-1          dcd273a   ECO route        --         --         --        --        6.2 M    --           rqs_rebuild.rst
rqs-final-10       9443b33   sign-off         -30.0      -110.6     -30.8     0         0        69,767       rqs_rebuild.rst
rqs-eco-2          3f7768b   ECO route        --         --         --        --        4,835    --           rqs_rebuild.rst
rqs-eco-3          3f7768b   ECO route        --         --         --        --        1,081    --           rqs_rebuild.rst
rqs-eco-4          d1fc554   ECO route        --         --         --        --        5,339    --           rqs_rebuild.rst
rqs-eco-5          1a6c0f4   ECO route        --         --         --        --        9,749    --           rqs_rebuild.rst
rqs-eco-6          dfe6cd6   ECO route        --         --         --        --        301      --           rqs_rebuild.rst
rqs-eco-7          a7c8b50   ECO route        -53.4      -291.1     -3.6      0         89       --           rqs_rebuild.rst
rqs-eco-8          a7c8b50   ECO route        -21.7      -72.8      -10.9     0         0        --           rqs_rebuild.rst
rqs-eco-9          68147fe   ECO repair       +5.4       0          +8.0      --        --       --           rqs_rebuild.rst
qbank-route-6      c85d48b   sign-off         +14.7      0          +7.2      0         0        4,241        rqs_rebuild.rst
rqs-place-13       c85d48b   placement        +11.3      0          --        --        --       --           rqs_rebuild.rst
rqs-cts-12         c85d48b   clock tree       +1.4       0          +4.3      --        --       --           rqs_rebuild.rst
rqs-groute-20      c85d48b   global route     -11.5      -30.7      -19.0     0         --       --           rqs_rebuild.rst
rqs-route-11       c85d48b   detailed route   -29.4      -104.9     -30.8     0         0        --           rqs_rebuild.rst
rqs-eco-10         68147fe   ECO groute       -12.3      -23.9      -1.0      0         --       --           rqs_rebuild.rst
rqs-groute-21      b71853a   global route     -22.7      -88.1      -19.4     0         --       --           rqs_rebuild.rst
rqs-groute-22      b71853a   global route     -533.4     -7,304     -47.6     24,150    --       --           rqs_rebuild.rst
rqs-groute-23      b71853a   global route     -11.5      -30.7      -19.0     0         --       --           rqs_rebuild.rst
rqs-groute-24      64ef839   global route     -11.5      -30.7      -19.0     0         --       --           rqs_rebuild.rst
rqs-groute-25      0097aac   global route     -10.1      -30.4      -19.1     0         --       --           rqs_rebuild.rst
rqs-groute-26      2edd6b9   global route     -10.1      -30.4      -19.1     0         --       --           rqs_rebuild.rst
rqs-route-12       2edd6b9   detailed route   +7.2       0          -12.4     0         6        --           rqs_rebuild.rst
rqs-groute-27      9ada5d5   global route     -13.3      -35.5      -22.5     0         --       --           rqs_rebuild.rst
rqs-route-13       9ada5d5   detailed route   +4.7       0          -33.2     0         0        --           rqs_rebuild.rst
rqs-eco-11         9ada5d5   ECO groute       +0.5       0          -6.2      0         --       --           rqs_rebuild.rst
rqs-access-1       99dec97   detailed route   --         --         --        --        0        --           rqs_repairs.rst
qbank-route-7      99dec97   sign-off         +16.9      0          +7.3      0         0        4,289        rqs_repairs.rst
rqs-place-14       99dec97   placement        +9.5       0          --        --        --       --           rqs_repairs.rst
rqs-cts-13         99dec97   clock tree       +0.8       0          -13.5     --        --       --           rqs_repairs.rst
rqs-groute-28      99dec97   global route     +2.1       0          -19.5     0         --       --           rqs_repairs.rst
rqs-route-14       99dec97   detailed route   --         --         --        --        --       --           rqs_repairs.rst
qbank-route-8      97ee8f7   sign-off         -2.0       -2.0       +7.7      0         0        --           rqs_repairs.rst
qbank-route-9      bff2ac3   sign-off         +8.4       0          +7.2      0         0        4,297        rqs_repairs.rst
rqs-place-15       97ee8f7   placement        +10.8      0          --        --        --       --           rqs_repairs.rst
rqs-cts-14         97ee8f7   clock tree       -14.0      -14.0      -10.4     --        --       --           rqs_repairs.rst
rqs-place-16       bff2ac3   placement        +12.1      0          --        --        --       --           rqs_repairs.rst
rqs-cts-16         bff2ac3   clock tree       -10.4      -10.4      -11.9     --        --       --           rqs_repairs.rst
rqs-groute-29      bff2ac3   global route     +22.5      0          -14.9     0         --       --           rqs_repairs.rst
rqs-route-15       bff2ac3   detailed route   +36.2      0          -21.9     0         0        --           rqs_repairs.rst
rqs-eco-12         bff2ac3   ECO groute       -8.1       -21.7      +0.1      0         --       --           rqs_repairs.rst
rqs-eco-13         626af70   ECO route        +0.1       0          -10.7     0         0        --           rqs_repairs.rst
rqs-final-11       74c0a7b   sign-off         +0.5       0          +5.2      0         0        69,788       rqs_repairs.rst
rqs-bound-1        95141fa   boundary route   -18.4      -18.4      -10.9     0         1        --           rqs_repairs.rst
rqs-final-12       95141fa   sign-off         +4.6       0          +5.0      0         0        70,472       rqs_repairs.rst
qbank-clean-1      8860b2a   sign-off         +8.4       0          +7.2      0         0        4,297        clean_build.rst
rqs-clean-1        8860b2a   boundary groute  -4.8       -13.1      +0.1      0         --       --           clean_build.rst
rqs-clean-2        8e96c2f   ECO route        +0.1       0          -10.7     0         0        --           rqs_boundary.rst
rqs-bound-2        95b4f35   boundary groute  -27.8      -62.1      -1.3      0         --       --           rqs_boundary.rst
=================  ========  ===============  =========  =========  ========  ========  =======  ===========  ================

Area counts standard cells and macros. qbank-route-3 failed on slew and
port skew; its slack check passed, and its figures were not kept. The top's
runs rqs-cts-2 and rqs-groute-1 read the partition views of qbank-route-2;
the detailed route that followed rqs-groute-1 stopped in pin access
(record of the top's route runs, section 4). rqs-groute-2 and rqs-groute-3 give their slack
before repair on the same clock-tree database (rqs-cts-3), without and with
layer assignment by resistance; neither repair had finished, nor had that
of rqs-groute-4, whose slack is also before repair. rqs-groute-5 has no
repair stage. rqs-route-1 and rqs-route-2 were stopped after the router's
first pass, whose violation count the DRC column gives; rqs-route-3 is
the same route taken on to fill, GDS and sign-off, whose slack figures are
sign-off's. rqs-groute-6 and rqs-groute-7 are global routes with layer
adjustments, the second with repair after the hold buffer move, which both
ended with overflow. rqs-place-7, rqs-cts-5 and rqs-groute-8
rebuild the top from the synthesis that the assertion arm's change
remapped. rqs-groute-9 to rqs-groute-12 are trials of two or twenty
passes with congestion allowed, without repair, whose figure is the
overflow; rqs-place-9 and rqs-cts-8 ran from the scripts of commit
f507028 with the placement rows beside the partitions removed, which
commit 5e82c81 holds. rqs-route-5 was stopped in its fourteenth pass; its DRC column gives the
router's count after the thirteenth. qbank-route-5, rqs-place-11 and
rqs-cts-10 rebuild both levels on a new machine with the cut partition
abstract, and repeat the figures of qbank-route-4, rqs-place-10 and
rqs-cts-9. rqs-route-6 was stopped in its nineteenth pass after the count
had stayed at 127 to 131 for four passes; its DRC column gives the
router's count after pass 16. rqs-route-7 was stopped in its fourth pass
at the end of the working time; its DRC column gives the count after
pass 2. rqs-route-8 repeats rqs-route-7 from the same placement and was
stopped in pass 53, which made no progress for 65 minutes; its DRC column
gives the count after passes 35 to 52, and no database was saved.
rqs-groute-17 is a trial with M6 obstructions beside the partitions' side
edges, not taken into the flow. rqs-route-9 was stopped in its fourth
pass at the end of the working time; its DRC column gives the count after
pass 2. rqs-groute-19 repeats rqs-groute-18 on a new machine, and
rqs-route-10 is its detailed route taken to its end, whose slack is that
of the extracted route. rqs-eco-1 was stopped after the first pass of its
route, whose count its DRC column gives. rqs-final-10 is the final stage
and sign-off of rqs-route-10 from the database saved before extraction;
its slack is sign-off's output setup at SS, whose TNS sums the 9 missing
endpoints, and its area is the cell and partition area that sign-off
reports. rqs-eco-2 ran the repair trial's scripts before they took their
committed form in commit 3f7768b, and stopped on DRT-1231 in its third
pass; its DRC column gives the count after its second. rqs-eco-3 routes
every net from its guides and was stopped in its eighth pass at the end
of the working time; its DRC column gives the count after pass 6. rqs-eco-4
is the ECO stage in the flow, routed from the kept wires; it stopped on
DRT-1231 in its third pass in both attempts, and its DRC column gives the
count after pass 1 of the second. rqs-eco-5 routes every net from its
guides after the padded repair and was stopped by the end of the working
time in its third pass; its DRC column gives the count after pass 1.
rqs-eco-6 is the detailed route of rqs-eco-5's saved global route, stopped
in pass 15 after the count had fallen by 7% a pass for three passes; its
DRC column gives the count after pass 14. rqs-eco-7 runs the ECO stage
with the push clock correction and a global route of the whole top; its
slack is the estimate on that global route, and its DRC column gives the
router's count after pass 13, the last before this record. rqs-eco-8
routes rqs-eco-7's saved global route again to its end; its slack is that
of the extracted ECO route. rqs-eco-9 ran the ECO stage with the clock
correction of the ungated registers up to its repair, on rqs-route-10's
extracted parasitics, before that correction took its committed form in
commit 68147fe; its slack is the repair's own on those parasitics.
qbank-route-6 to rqs-route-11 rebuild both levels on a replaced machine
and repeat the figures of qbank-route-5, rqs-place-12, rqs-cts-11,
rqs-groute-19 and rqs-route-10. rqs-eco-10 is the ECO stage of commit
68147fe on rqs-route-11 up to its global route, whose estimate its slack
gives; its detailed route was stopped at its start. rqs-groute-21 to
rqs-groute-24 are global route trials on rqs-cts-12 with scripts kept
outside the flow (a region adjustment of M7 over the north partitions,
the tool's second global router, the partition without its M6
obstruction, and also without its M6 supply shapes, neither of which
removal took effect, as section 21 of the record shows); the overflow of
rqs-groute-22 counts nets, as that router reports it. rqs-groute-25
routes rqs-groute-20's repaired database again on a copy of the partition
master without its M6 obstruction (script outside the flow, global route
only). The slack of rqs-route-12 is that of its extraction before any ECO
repair, run outside the flow with the ECO stage's extraction script, and
its DRC column gives the router's count at the end of the stage. The slack of rqs-route-13 is that of
the ECO stage's extraction of it, and rqs-eco-11 is the ECO stage on it up
to its global route, whose estimate its slack gives. rqs-access-1 is a trial of the sensor abstract alone, routed in a block of
40 x 32 um with a script kept outside the repository, and its DRC column
gives the router's count with the mended abstract. qbank-route-7 to
rqs-route-14 rebuild both levels from the repaired sources, with a partition
outline derived again from the smaller netlist, and rqs-route-14 was stopped
in its first pass once that was found (record, section 6). rqs-place-15
and rqs-cts-14 ran on the partition of qbank-route-8 and were stopped when
it missed sign-off. rqs-place-16 to rqs-route-15 run on qbank-route-9, and the slack of
rqs-route-15 is that of the ECO stage's extraction of it. rqs-eco-12 is
the ECO stage on rqs-route-15 up to its global route, whose estimate its
slack gives; its detailed route stopped at its start on a clock buffer left
without a load (record, section 9). rqs-eco-13 is the ECO stage of commit
626af70 on the same route, whose global route estimated -6.9 ps at SS and
-0.6 ps at FF, and its slack is that of its detailed route's extraction.
rqs-final-11 is the final stage of commit 74c0a7b on it, with threshold
voltage swaps, and its sign-off. rqs-bound-1 is the boundary stage of
commit 95141fa on rqs-eco-13, which buffers every partition input and
routes the top again; its slack is that of its detailed route's extraction
and its DRC column gives the router's count at the end of the stage.
rqs-final-12 is the final stage on it, with threshold voltage swaps for
setup as well, and its sign-off. qbank-clean-1 and rqs-clean-1 are
``make signoff`` from a clean checkout, and rqs-clean-1's row gives the
last stage that it had finished when its figures were recorded.
rqs-clean-2 is a second clean checkout built through the ECO route, whose
slack is that of its extraction, and rqs-bound-2 is the changed boundary
stage on it up to its last global route, whose estimate its slack gives. From
qbank-route-7 on, the register file's setup and hold checks are derated as
its delays are. Every slack of the partition, and of the top through a
partition, rests on the register file's typical view and is an estimate.
The runs of the testbench, the mutants and the protocol models have records
of their own.
