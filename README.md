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
commit 7c4a182: setup +14.7 ps at SS, hold +7.2 ps at FF, IR 0.68%). Its
abstract now gives each M6 supply strap as one piece per V5 via, so that
the top's IR analysis draws the partition's current where the layout puts
it (specification, section 11.1).

The top `rqs` now has a clean detailed route: rqs-route-10 (commit
688d4b7, final at commit 83b68e7) ended after pass 19 with no router
violation (record runs/rqs_rebuild.rst, section 8). Its sign-off run gives
SIGNOFF FAIL. LVS finds no open and no short, and no join of VDD, VSS and
VSS_SNS, but 7 M2 wires of the database are missing from the GDS. DRC
fails on M2 and M3 corner spacing (420 and 3,232), V1 enclosure by M2
(27,243), V1 corner spacing (14) and M4 spacing (4), mostly under the
push channel at the spine's centre. Output setup misses by 30.0 ps at SS
(drain_hit), hold by 25.7 ps at SS and 30.8 ps at FF, with 774 slew
misses at SS, port skew 80.2 ps against 55.6 ps, and the IR check fails.
Flat timing gives -36.3 ps setup at SS and -30.8 ps hold at FF, and the
scan flush passes on all 45 chains. The ECO stage only reports the
extracted timing for now, because its route pass after repair left 6.2
million violations (rqs-eco-1, section 9). signoff/pending has not yet
been brought to these figures.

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
| Core clock, setup at SS | 1.111 ns met | qbank +14.7 ps signed off; rqs -43.4 ps at sign-off, -46.5 ps flat | qbank-route-5, rqs-route-3 |
| Hold at FF | met | qbank +7.2 ps; rqs -12.8 ps at sign-off (-19.9 ps at SS), -13.9 ps flat | qbank-route-5, rqs-route-3 |
| Refill rate while work is queued | 8 tasks a cycle | 8.00 | bench workload |
| Sustained refill with 2 pushes a cycle | at least 1.98 | 2.00 | bench workload |
| Refill latency, uncontended | at most 6 cycles | 5 | bench refill |
| Droop alert to blocked reservation | at most 2 cycles | 2 | bench droop |
| Prefetch depth | 4 to 7 | 7 | synthesis |
| qbank size | about 20,000 cells | 13,244 synthesised | qbank-route-4 |
| rqs own logic | about 18,000 cells | 30,124 synthesised, 61,506 with scan, the clock tree, repair and taps | synthesis, rqs-cts-4 |
| Die | about 1.4 : 1, long side east-west | 416.616 x 298.240 um, 1.397 : 1 | rqs-place-6 |
| Partition utilisation | 52% | 52.0% sized, 57% routed | qbank-route-4 |
| Top utilisation | none set | 57.1% after routing | rqs-route-3 |
| SLVT share | at most 35% of cells | qbank 27.8% synthesised, rqs 21.7% placed | slvt_share (commit 1252f2f), rqs-place-4 |
| Partition IR drop | 1.0% of the 3% per rail | 0.68% (VSS), 0.65% (VDD) | qbank-route-5 |
| Top IR drop, sensor supply | 2.0%, and 1% at the sensor pins | 5.40% (VDD), 5.29% (VSS); sensor 0.954% at sign-off; 2.1% in an analysis of the new grid (no cells) | rqs-route-3, rqs-place-8 |
| Top channels | at most 12 um | 10 um | rqs-place-4 |
| Spine routing | no overflow | 0 at global route at the specification's capacities; detailed route stalled at 10 router violations | rqs-groute-18, rqs-route-8 |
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
| `make qbank-final`, `make qbank-views`, `make rqs-route`, `make rqs-final` | one level up to the named stage |
| `make signoff` | everything above, then `signoff run` on both levels (build/signoff-runs/qbank and rqs) and every own check; fails at the end if any part failed |
| `make bench`, `make mutants` | the testbench with coverage, and the mutant checks, through `signoff` |
| `make checks` | own checks on the databases: floorplan, placed database, four-state simulation, SLVT share, partition scan flush |
| `make check-sensor-ir`, `make check-sensor-interface`, `make check-flat-timing`, `make check-scan-rqs` | own checks on the sign-off results: the sensor's quiet-supply drop, the sensor's interface slack at SS and FF from the top's sign-off timing tables, flat timing of both levels, scan flush of the final top |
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
