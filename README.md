<!-- ========================================================================
     README.md: Sipingblade-RQS, ray-task queue scheduler
     ======================================================================== -->

# Sipingblade-RQS

Sipingblade-RQS is the ray-task work queue scheduler of one GPU shader core,
implemented in ASAP7 for 900 MHz (1.111 ns at SS, 0.63 V, 100 C). It takes ray
tasks from two spawn ports into one queue striped over eight queue banks and
returns up to eight tasks a cycle to the lanes of a warp whose rays have
retired. Hit records from four traversal return ports are sorted into eight
hit queues, one per shader class. The top level `rqs` holds the shared logic,
a thermal and droop sensor black box (`tdsensor`) and eight copies of the
hardened partition `qbank`, each with six two-port 128 x 64 register files.

![Routed rqs top level](runs/rqs_routed.png)

The picture shows the routed top (run rqs-route-10, commit 83b68e7): the
partitions in two rows, the south row mirrored, and the spine between them
with the refill logic at the west end (blue), the push registers north of
the spine's centre (green), the sensor (red) with the ring controller and
sensor interface west of it (magenta), and the landing FIFOs and crossbar
at the east end (orange). The grey is the top's wiring, densest along the
partitions' pin rows. The routed partition (run qbank-route-4, commit
1252f2f) is in runs/qbank_routed.png.

## Status

The design is **not signed off**. The partition `qbank` is routed, streamed
to GDS and gets SIGNOFF PASS from the sign-off command (run qbank-route-5,
commit 7c4a182: setup +14.7 ps at SS, hold +7.2 ps at FF, IR 0.68%; run
qbank-route-6 repeats it on a replaced machine at commit c85d48b). Its
abstract now gives each M6 supply strap as one piece per V5 via, so that
the top's IR analysis draws the partition's current where the layout puts
it (specification, section 11.1).

The top `rqs` has a clean detailed route, rqs-route-10 (commit 688d4b7),
ended after pass 19 with no router violation, which rqs-route-11 repeats
(commit c85d48b). Its final database, GDS and
sign-off run come from commit 9443b33, which saves the ECO stage's
database before extraction: extraction had rewritten the wires of the
earlier final database, and the routing, DRC and LVS faults of the first
sign-off run came from that (runs/rqs_rebuild.rst, section 10). The
sign-off run of commit 9443b33 (run rqs-final-10) ends SIGNOFF FAIL, only
because the pending row of routing had not yet been removed when it
started; that row is removed in the commit that records the run, and
every miss that remains is on signoff/pending:

- passed: routing (no open, no router rule broken on the read-back),
  DRC (no judged rule broken on 252 windows), LVS (no open, no short, no
  join of VDD, VSS and VSS_SNS, no wire missing from the GDS), IR (VDD
  1.48%, VSS 1.32%, sensor pair 0.95% and 0.69%), power, crossings, the
  bench, mutants and the rest, 25 checks in all;
- open: output setup -30.0 ps at SS on drain_hit (9 endpoints); hold
  -25.7 ps at SS and -30.8 ps at FF on a scan path in the push registers
  (59 endpoints at FF); 774 slew misses at SS on the north output port
  buffers' inputs; port skew 80.2 ps against 55.6 ps; clock slew 76.9 ps
  against 60 ps at TT on two ring clock leaves; the record, which waits
  for a passing run.

Flat timing of both levels fails on the same paths (-36.3 ps setup at SS,
-30.8 ps hold at FF, and -8.7 ps ring_clk hold at FF), while every path
through a partition keeps its slack. The scan flush passes on all 45
chains of the final top, and the sensor's quiet supply holds (0.954% at
the VDD_SNS pin). The sensor interface check, which queries the paths at
the sensor's pins on the sign-off database, passes at SS and FF (worst
hold +15.6 ps at FF on the trim inputs, commit bdd64f2 on rqs-final-10).
The hand-off read-back of the unit's Liberty misses the drain output setup
budget by 8.4 ps at SS, the same miss as above, and passes at FF (worst
hold +25.3 ps on push_task).

The misses come from the clock tree and the wires of the routed top. Their
repair on the routed database is the flow's ECO stage (make rqs-eco): it
moves the far clock leaves, sizes up the slow clock leaves, takes out the
delay buffers that clock the push registers and the registers without a
clock gate late, repairs slew, setup and hold on extracted parasitics,
global routes the whole top again at the global route stage's capacities
and routes it from those guides. Its first detailed route to end is
rqs-eco-8 (commit a7c8b50), which routed with no violation after pass 27,
in 2 hours 54 minutes. On its extracted parasitics setup is -21.7 ps at SS
(against -29.4 ps on the clean route) and hold -10.9 ps at FF (against
-30.8 ps) and +11.6 ps at SS (runs/rqs_rebuild.rst, section 16).

Its hold misses ended at the registers without a clock gate, which the tree
clocked 28.8 ps after the mean at FF. The ECO stage now brings them to the
mean (commit 68147fe). On the rebuilt clean route (rqs-route-11, which
repeats rqs-route-10) that stage, rqs-eco-10, ends its global route without
overflow with an estimate of -12.3 ps setup at SS and -1.0 ps hold at FF,
against -53.4 ps and -3.6 ps for rqs-eco-7 (section 20). Its detailed route
has not yet been run.

The drain output setup misses and most slew misses came from the drain
wires: 621 of the 1,032 drain nets into the north port buffers ran around
the north partitions through the channels and the north margin on M2 to
M5, up to 254 um for a 102 um distance, because the global router's
guides already took that way (runs/rqs_rebuild.rst, section 19). The
cause is the global router's own rule for macros: it closes more than
half of the tracks of the layer just above a macro's highest obstruction,
so over the partitions it left 3 of 9 M7 tracks per routing cell (section
21). The global route now runs on a copy of the partition master without
its M6 obstruction, with M6 closed over the partitions by a region
adjustment, and the detailed router sees the true master. This took the
drain detours from 727 to 52 of 1,032 nets (rqs-groute-25). A first route
from those guides, rqs-route-12 (commit 2edd6b9), kept three push wires
that stepped on M6 into ``u_bank2`` across a routing cell that the region
adjustment had left open (section 22). With the region reaching past the
partitions' side edges (commit 9ada5d5), rqs-route-13 routed with no
violation after pass 16. Extracted before any repair it has setup +4.7 ps
at SS (rqs-route-11: -29.4 ps), hold -33.2 ps at FF on the push scan path
whose capture leaf hangs far from its branch (-30.8 ps), and 385 slew
misses (774), none at a drain port (section 23). The ECO stage on it,
rqs-eco-11, ends its global route without overflow with setup +0.5 ps at
SS and hold -6.2 ps at FF on the estimate (section 24). Its detailed
route (about three hours, make rqs-eco), the final stage and sign-off
have not yet run, so the sign-off figures above are still those of
rqs-final-10.

RTL freeze was declared at commit 1252f2f. The only RTL change since is the
assertion arm described above, which no netlist contains. The outline
fixed at freeze is 416.616 x 298.240 um (1.397 : 1), derived in the
specification, section 8.2, from the partition's 92.654 x 81.120 um at 52%
utilisation, 10 um channels, 8 um margins and the 120 um spine. The
measured utilisation is 52.0% for the partition as sized and 57% after
routing (qbank-route-4), and 57.1% of the top's core after routing
(rqs-route-3).

The table gives the specification's targets against the measured figures,
each with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns met | qbank +14.7 ps signed off; rqs -30.0 ps at sign-off (output setup), -36.3 ps flat | qbank-route-5, rqs-final-10 |
| Hold at FF | met | qbank +7.2 ps; rqs -30.8 ps at sign-off (-25.7 ps at SS), -30.8 ps flat | qbank-route-5, rqs-final-10 |
| Top port skew | at most 55.6 ps | 80.2 ps at SS | rqs-final-10 |
| Top slew | 320 ps, clock 60 ps at TT | 774 pins over at SS; clock 76.9 ps at TT | rqs-final-10 |
| Top routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | rqs-route-10, rqs-final-10 |
| Refill rate while work is queued | 8 tasks a cycle | 8.00 | bench workload |
| Sustained refill with 2 pushes a cycle | at least 1.98 | 2.00 | bench workload |
| Refill latency, uncontended | at most 6 cycles | 5 | bench refill |
| Droop alert to blocked reservation | at most 2 cycles | 2 | bench droop |
| Prefetch depth | 4 to 7 | 7 | synthesis |
| qbank size | about 20,000 cells | 13,244 synthesised | qbank-route-4 |
| rqs own logic | about 18,000 cells | 30,124 synthesised, 61,506 with scan, the clock tree, repair and taps | synthesis, rqs-cts-4 |
| Die | about 1.4 : 1, long side east-west | 416.616 x 298.240 um, 1.397 : 1 | rqs-place-6 |
| Partition utilisation | 52% | 52.0% sized, 57% routed | qbank-route-4 |
| Top utilisation | none set | 57.0% after routing | rqs-final-10 |
| SLVT share | at most 35% of cells | qbank 27.8% synthesised, rqs 21.7% placed | slvt_share (commit 1252f2f), rqs-place-4 |
| Partition IR drop | 1.0% of the 3% per rail | 0.68% (VSS), 0.65% (VDD) | qbank-route-5 |
| Top IR drop, sensor supply | 2.0%, and 1% at the sensor pins | 1.48% (VDD), 1.32% (VSS); sensor 0.95% (VDD_SNS), 0.69% (VSS_SNS) | rqs-final-10 |
| Top channels | at most 12 um | 10 um | rqs-place-4 |
| Spine routing | no overflow | 0 at global route at the specification's capacities; detailed route clean after pass 19 | rqs-groute-19, rqs-route-10 |
| Unit power, sustained workload | estimate | 364.5 mW at TT (343.3 mW in the partitions) | rqs-final-10 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | bench |
| Coverage | 90% of lines and branches | 100%, 100% | bench |

## Building and testing

The project needs the installed `signoff` command, which is the sign-off of
this design, with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and rumur. The test command, which CI runs
through `.ci/run`, is

    make ci

It runs the testbench and the mutants through `signoff`, the partition flow
through placement, the project's own checks and early sign-off of both
levels, and ends with a line giving the passed and failed steps.

| Command | Result |
|---|---|
| `make` (`make views`) | both levels to GDS: partition databases, GDS and views in build/qbank, top databases, GDS and layout picture in build/rqs |
| `make qbank-final`, `make qbank-views`, `make rqs-route`, `make rqs-eco`, `make rqs-final` | one level up to the named stage; `rqs-eco` repairs the routed top on its extracted parasitics and routes it again |
| `make signoff` | everything above, then `signoff run` on both levels (build/signoff-runs/qbank and rqs) and every own check; fails at the end if any part failed |
| `make bench`, `make mutants` | the testbench with coverage, and the mutant checks, through `signoff` |
| `make checks` | own checks on the databases: floorplan, placed database, four-state simulation, SLVT share, partition scan flush |
| `make check-sensor-ir`, `make check-sensor-interface`, `make check-flat-timing`, `make check-scan-rqs` | own checks on the sign-off results: the sensor's quiet-supply drop, the sensor's interface slack at SS and FF on the top's sign-off database, flat timing of both levels, scan flush of the final top |
| `make handoff`, `make check-handoff` | the hand-off views in build/handoff (GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, sensor views, partition budgets), and the read-back of the unit's LEF and Liberty against the port budgets, which must also fail on a damaged view |
| `make model` | the Murphi models (outside CI) |

Each own check also runs on a damaged input, where it must fail, and make
stops if it passes there.

Each stage saves a database and is redone only when the content of its
inputs changes.

## Documents

- doc/specification.rst: the specification, floorplan and clocking
- doc/interface.rst: ports, registers and cycle rules
- doc/integration.rst: integration notes and partition budgets
- doc/design_review.rst: review findings and the tests that cover them
- runs/index.rst: implementation runs and their records
