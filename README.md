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

![Placed rqs top level](runs/rqs_placed.png)

The picture shows the placed top (run rqs-place-2, commit 9fa5bb6): the
partitions in two rows, the south row mirrored, and the spine between them
with the refill logic at the west end (blue), the push registers near the
centre (green), the sensor (red) with the ring controller and sensor
interface west of it (magenta), and the landing FIFOs and crossbar at the east
end (orange). The routed partition is in runs/qbank_routed.png.

## Status

The design is **not signed off**. The partition `qbank` is routed, streamed
to GDS and gets SIGNOFF PASS from the sign-off command (flow of commit 70f2b11, its
figures recorded in runs/signoff.csv at commit c13a6cb). The top `rqs` is synthesised and placed
with zero global-route overflow (+8.9 ps at SS before its own scan chains,
commit 9fa5bb6). With the top's chains stitched (commit 86883dd) the placement
misses by 86.9 ps on two chain ends far from their `scan_out` pins. Its
clock tree, routing, GDS and sign-off, the flat timing across both levels and
the sensor's quiet-supply IR check have not been run. Every open item stands in
signoff/pending with its reason. RTL freeze has not been declared.

The table gives the specification's targets against the measured figures,
each with the run that gave it (runs/index.rst lists the runs and commits).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns met | qbank +5.4 ps signed off; rqs +8.9 ps placed without its chains, -86.9 ps with them | qbank-route-1, rqs-place-2, rqs-place-3 |
| Hold at FF | met | qbank +5.5 ps; rqs not run | qbank-route-1 |
| Refill rate while work is queued | 8 tasks a cycle | 8.00 | bench workload |
| Sustained refill with 2 pushes a cycle | at least 1.98 | 2.00 | bench workload |
| Refill latency, uncontended | at most 6 cycles | 5 | bench refill |
| Droop alert to blocked reservation | at most 2 cycles | 2 | bench droop |
| Prefetch depth | 4 to 7 | 7 | synthesis |
| qbank size | about 20,000 cells | 13,227 synthesised, 16,801 routed | qbank-route-1 |
| rqs own logic | about 18,000 cells | 30,260 synthesised, 43,478 placed | rqs-place-2 |
| Die | about 1.4 : 1, long side east-west | 416.83 x 298.24 um, 1.40 : 1 | rqs-place-2 |
| Partition utilisation | 52% | 52% sized, 57.5% routed | qbank-route-1 |
| SLVT share | at most 35% of cells | qbank 19.7% synthesised, rqs 22.0% placed | slvt_share, rqs-place-2 |
| Partition IR drop | 1.0% of the 3% per rail | 0.68% | qbank-route-1 |
| Top IR drop, sensor supply | 2.0%, and 1% at the sensor pins | not run | |
| Top channels | at most 12 um | 10 um | rqs-place-2 |
| Spine routing | no overflow | 0 at global route | rqs-place-2 |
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
| `make check-sensor-ir`, `make check-flat-timing`, `make check-scan-rqs` | own checks on the sign-off results: the sensor's quiet-supply drop, flat timing of both levels, scan flush of the final top |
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
