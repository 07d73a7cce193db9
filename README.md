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

The design is **not signed off**. Four faults were mended in the design
after it had been laid out, and both levels are being rebuilt from the
mended sources (commits 99dec97 to eb76845, record runs/rqs_repairs.rst):

- a core reset cleared the held data of a clock-domain crossing while the
  other domain could still be capturing it; the clear now leaves the held
  data, an assertion in the crossing holds it still while a request is
  open, and bench run corereset resets the core across the temperature and
  counter copies (the assertion fires on the earlier crossing);
- the register file's 10% derate scaled its delays only; its setup and
  hold checks now take it too, in the partition's constraints and in flat
  timing, and the placed check holds the check margins to 1.10 times the
  library's;
- the sensor abstract left M4 open over a 1.1 um strip; it now obstructs
  M1 to M5 over the outline except each pin's own M4 track, after a trial
  showed that the earlier 60 nm windows broke the 72 nm M4 spacing next to
  wide metal (the cause of the pin access failure on ``trim[5]``);
- the hand-off SDC files were copies that needed the sign-off command's
  helper; they are now written per mode and corner from the final top with
  every budget stated against the clock port, and the read-back loads them
  in a plain OpenSTA session.

The partition `qbank`, rebuilt from those sources on the outline fixed at
freeze, is routed, streamed to GDS and gets SIGNOFF PASS from the sign-off
command (run qbank-route-9, commit bff2ac3: setup +8.4 ps at SS, hold
+7.2 ps at FF, port skew 55.1 ps against 55.6 ps, IR 0.65% and 0.68%,
42.8 mW). Its slack rests on the register file's typical view derated by
10%, so it is an estimate. Its setup repair on the global routes now aims
20 ps inside the limit, after qbank-route-8 missed by 2.0 ps on the drain
gate enables (runs/rqs_repairs.rst, section 7).

The top `rqs` is being rebuilt from the same sources on the partition of
qbank-route-9. Its global route has no overflow (rqs-groute-29, commit
bff2ac3), pin access found every sensor pin with the new abstract, and the
detailed route rqs-route-15 ended with no violation after pass 13. Its
extraction, before any ECO repair, gives setup +36.2 ps at SS, hold
-12.6 ps at SS and -21.9 ps at FF, and 335 slew misses (runs/rqs_repairs.rst,
section 9). On that route the floorplan check finds no top shape inside
the sensor's outline off a pin's own track. The ECO stage's repair on its
parasitics reaches setup +5.1 ps at SS and hold +8.0 ps at FF before its
route, and -8.1 ps at SS and +0.1 ps at FF on its global route without
overflow (rqs-eco-12). Its detailed route stopped at its start on a clock
branch buffer that the clock correction had left without a load, which the
ECO stage now takes out (commit 626af70). The ECO stage started again
on that commit (rqs-eco-13) took the buffer out and ends its global route
without overflow at -6.9 ps setup at SS and -0.6 ps hold at FF on the
estimate. Its route, the final stage, the hand-off and
the sign-off of the top have not run to their end on the current sources,
and the top's figures in the table below that come from rqs-final-10 are of
the layout before the repairs.

The last sign-off run of the top, rqs-final-10 (commit 9443b33), judged
a layout built before these repairs, from sources that no longer stand.
It passed routing, DRC, LVS, IR (VDD 1.48%, VSS 1.32%, sensor pair 0.95%
and 0.69%) and power, and missed output setup by 30.0 ps at SS on
drain_hit, hold by 30.8 ps at FF on a push scan path, slew on 774 pins,
port skew (80.2 ps against 55.6 ps) and clock slew at TT (76.9 ps against
60 ps). Flat timing of that layout missed by 36.3 ps setup and 30.8 ps
hold, and its hand-off read-back missed the drain output budget by 8.4 ps
at SS. Every miss stands on signoff/pending, with the run that gave it.

Weaknesses known at this commit, none of them judged by a sign-off run of
the current top:

- the pin plan puts every bank's scan ports on the west half of the south
  edge, so the chains of the east banks fly about 557 um against the 317 um
  that the specification budgets; on the placement estimate the chain into
  `u_bank3` missed by 33.0 ps, and on the global routes it meets by
  22.5 ps (runs/rqs_repairs.rst, section 8);
- the crossing's rule is held by its assertion in simulation; a mixed
  capture cannot be seen at the ports of a zero-delay simulation, and the
  bench fails on the assertion because the simulator stops the run;
- the hand-off read-back times the ports against the Liberty models without
  derates, since the models carry nominal delays, and the hand-off SDC
  leave out the sensor's derates, which name an instance inside the unit;
- the partition's port skew is 55.1 ps against its 55.6 ps limit;
- the top's global route stage still gives the old M7 reason for the zero
  capacity of M8, which the copy of the partition master has made
  redundant.

RTL freeze was declared at commit 1252f2f. Since then the RTL has changed
twice: the assertion arm of commit b1d3cbd, which no netlist contains, and
the crossing's clear of commit 99dec97 above, which both levels were
rebuilt from. The outline fixed at freeze is 416.616 x 298.240 um
(1.397 : 1), derived in the specification, section 8.2, from the
partition's 92.654 x 81.120 um at 52% utilisation, 10 um channels, 8 um
margins and the 120 um spine. The partition's floorplan holds that outline
as fixed, so the smaller netlist of the rebuild fills 51.9% of its core
(qbank-route-9), and 58% after routing.

The table gives the specification's targets against the measured figures,
each with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.111 ns met | qbank +8.4 ps signed off (estimate); rqs -30.0 ps at sign-off (output setup), -36.3 ps flat, before the repairs | qbank-route-9, rqs-final-10 |
| Hold at FF | met | qbank +7.2 ps (estimate); rqs -30.8 ps at sign-off (-25.7 ps at SS), -30.8 ps flat, before the repairs | qbank-route-9, rqs-final-10 |
| Top port skew | at most 55.6 ps | 80.2 ps at SS, before the repairs | rqs-final-10 |
| Top slew | 320 ps, clock 60 ps at TT | 774 pins over at SS, clock 76.9 ps at TT, before the repairs; 335 over on the rebuilt route before the ECO stage | rqs-final-10, rqs-route-15 |
| Top routing, DRC, LVS | clean | 0 router violations after pass 13 on the rebuilt top; DRC and LVS pass before the repairs | rqs-route-15, rqs-final-10 |
| Refill rate while work is queued | 8 tasks a cycle | 8.00 | bench workload |
| Sustained refill with 2 pushes a cycle | at least 1.98 | 2.00 | bench workload |
| Refill latency, uncontended | at most 6 cycles | 5 | bench refill |
| Droop alert to blocked reservation | at most 2 cycles | 2 | bench droop |
| Prefetch depth | 4 to 7 | 7 | synthesis |
| qbank size | about 20,000 cells | 13,174 synthesised | qbank-route-9 |
| rqs own logic | about 18,000 cells | 30,124 synthesised, 61,506 with scan, the clock tree, repair and taps | synthesis, rqs-cts-4 |
| Die | about 1.4 : 1, long side east-west | 416.616 x 298.240 um, 1.397 : 1 | rqs-place-6 |
| Partition utilisation | 52% | 51.9% sized, 58% routed | qbank-route-9 |
| Top utilisation | none set | 57.0% after routing | rqs-route-15 |
| SLVT share | at most 35% of cells | qbank 28.0% synthesised, rqs 21.7% placed | slvt_share (commit 99dec97), rqs-place-4 |
| Partition IR drop | 1.0% of the 3% per rail | 0.65% (VDD), 0.68% (VSS) | qbank-route-9 |
| Top IR drop, sensor supply | 2.0%, and 1% at the sensor pins | 1.48% (VDD), 1.32% (VSS); sensor 0.95% (VDD_SNS), 0.69% (VSS_SNS), before the repairs | rqs-final-10 |
| Top channels | at most 12 um | 10 um | rqs-place-4 |
| Spine routing | no overflow | 0 at global route at the specification's capacities; detailed route clean after pass 13 | rqs-groute-29, rqs-route-15 |
| Unit power, sustained workload | estimate | 364.5 mW at TT (343.3 mW in the partitions), before the repairs | rqs-final-10 |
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
| `make handoff`, `make check-handoff` | the hand-off views in build/handoff (GDS, LEF, Liberty at each corner, netlists, SPEF, SDC, sensor views, partition budgets), and the read-back of the unit's LEF, Liberty and plain SDC of each mode and corner against the port budgets resolved on the final top, which must also fail on a damaged view and on copies of the committed constraints |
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
