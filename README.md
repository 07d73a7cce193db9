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

The picture shows the routed top (run rqs-final-12, commit 95141fa): the
partitions in two rows, the south row mirrored, and the spine between them
with the refill logic at the west end (blue), the push registers north of
the spine's centre (green), the sensor (red) with the ring controller and
sensor interface west of it (magenta), and the landing FIFOs and crossbar
at the east end (orange). The grey is the top's wiring. The routed
partition in runs/qbank_routed.png is of an earlier run (qbank-route-4,
commit 1252f2f).

## Status

The design is **not signed off**. The partition passes sign-off. The top
misses it on one routing spacing violation, port skew and slew, and flat
timing misses on five paths from the unit's input ports. Both levels were
rebuilt from sources with four repairs (commits 99dec97 to 626af70, record
runs/rqs_repairs.rst):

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

The partition `qbank` gets SIGNOFF PASS from the sign-off command (run
qbank-route-9, commit bff2ac3: setup +8.4 ps at SS, hold +7.2 ps at FF,
port skew 55.1 ps against 55.6 ps, IR 0.65% and 0.68%, 42.8 mW). Its input
files are unchanged since that run.

`make signoff` from a clean checkout of commit 8860b2a builds the partition
and gives SIGNOFF PASS with the same figures (qbank-clean-1, record
runs/clean_build.rst). The top is then built on the routed partition's
views, and each of its stages repeats the earlier run of the same inputs.
A second clean checkout, of commit 8e96c2f, built the partition again and
repeated every stage of the top through its ECO route to the figure
(rqs-clean-2), and the
boundary stage described below then ran on it to its global route
(rqs-bound-2). The top's final stage and sign-off have not yet run from a
clean checkout.

The top `rqs` on that partition was routed clean (rqs-route-15), repaired
and routed again clean by the ECO stage (rqs-eco-13). The boundary stage
of commit 95141fa then put a buffer beside every partition input, so that
the edge there is close to what the partition's driving cell gives, and
routed the top again (rqs-bound-1), and the final stage mends the last setup, hold and slew
misses by threshold voltage swaps, which keep the route (commit 95141fa,
record, section 11). Its sign-off run rqs-final-12 gives SIGNOFF FAIL with
these results:

- setup and hold pass in both modes at SS, TT and FF: setup +4.6 ps at SS,
  hold +5.0 ps at FF;
- DRC, LVS, IR (1.42%), the grid, power (367.1 mW at TT), equivalence,
  the bench, coverage, mutants, crossings, the SDC checks and the clock
  slew pass;
- routing fails on one M4 spacing violation between `net304` and
  `u_bank1`'s obstruction, where that net runs down the channel along the
  partition's east edge;
- port skew is 64.0 ps against 55.6 ps, at 9 push registers whose clock
  leaves came out later when the boundary stage routed every net again;
- slew misses on 65 pins at SS, 24 at TT and 20 at FF, worst 482.4 ps
  against 320 ps; 22 are at the inputs of the new partition input buffers,
  on top nets that came out slower after the reroute, and the rest are in
  the refill output, at output buffers and at wire buffers;
- the record row waits for a passing run.

Of the project's own checks on rqs-final-12, these pass: the floorplan
check of the routed top, scan flush of all 45 chains, the sensor's quiet supply (0.954% and 0.693%
against 1%) and the sensor interface at SS and FF. Each also fails on its
damaged input, as does the edge check. The hand-off views were not built
again from rqs-final-12, so their read-back was last run on rqs-final-11,
where it passed at all three corners. Flat timing fails at SS by 33.2 ps, on five paths from input
ports, and passes at TT and FF. Every path into, out of and inside a
partition meets, the stall paths into `u_bank3` included (+39.1 ps into
the partitions at SS). The worst miss is `scan_in[41]` into `u_bank7`,
through three `BUFx2` that the boundary stage's repair put in series. The
other four, into top registers, meet in the top's sign-off; the likely
cause is that the flat session takes the mean clock arrival, from which
the port budgets count, over the partitions' registers too, which the new
buffers at the partitions' clock pins clock 36 to 38 ps later. That has
not been traced. The edge check finds every edge at a partition input within
33.5 ps at SS, but 171 at SS, 313 at TT and
1,894 at FF slower than the driving cell's bound, by up to 8.8 ps at SS
and 11.2 ps at FF, which follow the input buffers' slow inputs more than
their stubs of up to 15.2 um. The slack of every path through a partition rests on the
register file's typical view derated by 10%, so it is an estimate, as is
the power figure. Every miss stands on signoff/pending with its figure.

The boundary stage has since been changed for the three causes of those
misses (record runs/rqs_boundary.rst). It keeps the wires of every clock
net whose pins stay in place through its reroute, finds the slow nets on
the global routes and repairs them before the detailed route, every net to
20% inside the slew limit and each net into a data input buffer to 120 ps,
in two rounds without `BUFx2` or `BUFx3`, and buffers a partition output
whose net is slow. On the clean-checkout build it kept 1,515 clock nets
and reached its last global route without overflow (rqs-bound-2), but the
repair did not converge there: 230 nets into input buffers were still over
120 ps (worst 352.4 ps) and 47 nets over 256 ps, since each round's buffers
changed the next global route, and the estimate gave setup -27.8 ps at SS
and hold -1.3 ps at FF. The edge check on that estimate finds 7, 14 and
109 misses at SS, TT and FF, worst 5.7 ps at FF. The setup estimate is
outside the flow's mark for a detailed route, which was therefore not
started. The final stage, the top's sign-off, flat timing, the edge check
on extracted parasitics and the hand-off views have not run on it, so the
sign-off figures above remain those of rqs-final-12.

Weaknesses known at this commit:

- the pin plan puts every bank's scan ports on the west half of the south
  edge, so the chains of the east banks fly about 557 um against the 317 um
  that the specification budgets; on the placement estimate the chain into
  `u_bank3` missed by 33.0 ps, on the global routes it met by 22.5 ps
  (runs/rqs_repairs.rst, section 8), and at sign-off it meets;
- the crossing's rule is held by its assertion in simulation; a mixed
  capture cannot be seen at the ports of a zero-delay simulation, and the
  bench fails on the assertion because the simulator stops the run;
- the hand-off read-back times the ports against the Liberty models without
  derates, since the models carry nominal delays, and the hand-off SDC
  leave out the sensor's derates, which name an instance inside the unit;
- the top times the partitions by Liberty views whose input setups are
  scalars found with ideal edges, so the delay that a slow edge at a
  partition pin costs is seen only by flat timing, while the edge itself is
  now held by the edge check;
- the partitions' outputs are timed in their own sign-off against a 4 fF
  load, and no check compares that with the load that the top puts on
  them; 13 of rqs-final-11's slew misses sat on such nets from `u_bank1`;
- the boundary stage finds slow nets on the global routes but repairs them
  on placement estimates with the wire resistance and capacitance raised
  1.6 and then 2.4 times, because repair on the global routes routes each
  new buffer's nets again at once (about 1.6 s a buffer), so only the next
  global route shows what a round achieved;
- the boundary stage keeps the clock wires but not their neighbours, so
  clock arrivals still move with the coupling to the new signal routes (by
  up to 6.5 ps in the trial on the partition);
- the boundary stage's scripts repeat parts of the ECO stage's (locking and
  legalisation, the global route from new guides, the detailed route),
  which are left unchanged so that the ECO route's database stands;
- the partition's port skew is 55.1 ps against the 55.6 ps limit;
- the bench's class-stop check is not applied from the fall of `rst_n` to
  cycle 60 after its rise, so cycles 52 to 59 after a reset are checked
  only for the two classes that bench run corereset holds, and the
  four-state simulation resets the core once, at start-up;
- the final stage's threshold voltage swaps rely on the library giving each
  cell the same footprint and pin shapes at every threshold voltage, which
  holds in the LEF views that the flow reads, where they differ only in the
  implant layer of their obstructions;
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
| Core clock, setup at SS | 1.111 ns met | qbank +8.4 ps signed off (estimate); rqs +4.6 ps at sign-off (estimate), flat -33.2 ps on five paths from input ports, +39.1 ps into the partitions | qbank-route-9, rqs-final-12 |
| Hold at FF | met | qbank +7.2 ps (estimate); rqs +5.0 ps at sign-off (estimate), flat +5.0 ps | qbank-route-9, rqs-final-12 |
| Top port skew | at most 55.6 ps | 64.0 ps at SS | rqs-final-12 |
| Top slew | 320 ps, clock 60 ps at TT | 65 pins over at SS, 24 at TT, 20 at FF, worst 482.4 ps; clock slew met | rqs-final-12 |
| Partition input edges | no slower than the driving cell gives, at most 320 ps | at most 33.5 ps at SS; 171 inputs and cells over the bound at SS, by up to 8.8 ps | rqs-final-12 |
| Top routing, DRC, LVS | clean | one M4 spacing violation (router kept one marker after pass 40); DRC 0 violations, LVS pass | rqs-bound-1, rqs-final-12 |
| Refill rate while work is queued | 8 tasks a cycle | 8.00 | bench workload |
| Sustained refill with 2 pushes a cycle | at least 1.98 | 2.00 | bench workload |
| Refill latency, uncontended | at most 6 cycles | 5 | bench refill |
| Droop alert to blocked reservation | at most 2 cycles | 2 | bench droop |
| Prefetch depth | 4 to 7 | 7 | synthesis |
| qbank size | about 20,000 cells | 13,174 synthesised | qbank-route-9 |
| rqs own logic | about 18,000 cells | 30,284 synthesised, 58,434 placed with scan, the clock tree, repair, partition input buffers and taps | rqs-final-12 |
| Die | about 1.4 : 1, long side east-west | 416.616 x 298.240 um, 1.397 : 1 | rqs-place-6 |
| Partition utilisation | 52% | 51.9% sized, 58% routed | qbank-route-9 |
| Top utilisation | none set | 57.6% after routing | rqs-final-12 |
| SLVT share | at most 35% of cells | qbank 28.0% synthesised, rqs 26.3% routed | slvt_share (commit 99dec97), rqs-final-12 |
| Partition IR drop | 1.0% of the 3% per rail | 0.65% (VDD), 0.68% (VSS) | qbank-route-9 |
| Top IR drop, sensor supply | 2.0%, and 1% at the sensor pins | 1.42% worst rail; sensor 0.954% (VDD_SNS), 0.693% (VSS_SNS) | rqs-final-12 |
| Top channels | at most 12 um | 10 um | rqs-place-4 |
| Spine routing | no overflow | 0 at global route at the specification's capacities; detailed route clean after pass 13, ECO route after pass 9; boundary stage's global route 0, its detailed route one marker | rqs-groute-29, rqs-route-15, rqs-eco-13, rqs-bound-1 |
| Unit power, sustained workload | estimate | 367.1 mW at TT (342.7 mW in the partitions) | rqs-final-12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | bench |
| Coverage | 90% of lines and branches | 100%, 100% | bench |

## Building and testing

The project needs the installed `signoff` command, which is the sign-off of
this design, with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and rumur. The test command, which CI runs
through `.ci/run`, is

    make ci

It runs the testbench, the mutants and the planted faults through `signoff`, the partition flow
through placement, the project's own checks and early sign-off of both
levels, and ends with a line giving the passed and failed steps.

| Command | Result |
|---|---|
| `make` (`make views`) | both levels to GDS: partition databases, GDS and views in build/qbank, then the top on those views, with its databases, GDS and layout picture in build/rqs |
| `make qbank-final`, `make qbank-views`, `make rqs-route`, `make rqs-eco`, `make rqs-final` | one level up to the named stage; `rqs-eco` repairs the routed top on its extracted parasitics and routes it again, then puts a buffer beside every partition input, repairs slew on the global routes and routes the signal nets once more with the clock nets' wires kept, and `rqs-final` swaps threshold voltages for its last setup, hold and slew misses before fill |
| `make signoff` | the partition to GDS and `signoff run` on it (build/signoff-runs/qbank), then the top likewise (build/signoff-runs/rqs), then every own check; fails at the end if any part failed, and a failing top still leaves the partition's sign-off written |
| `make bench`, `make mutants`, `make faults` | the testbench with coverage, the mutant checks, and the faults planted in a copy of the project (tests/cases), each of which a named test must catch, through `signoff` |
| `make checks` | own checks on the databases: floorplan, placed database, four-state simulation, SLVT share, partition scan flush |
| `make check-sensor-ir`, `make check-sensor-interface`, `make check-flat-timing`, `make check-partition-edges`, `make check-scan-rqs` | own checks on the sign-off results: the sensor's quiet-supply drop, the sensor's interface slack at SS and FF on the top's sign-off database, flat timing of both levels, the edge at every partition input in all eight placements against the partition's driving cell and the slew limit, scan flush of the final top |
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
