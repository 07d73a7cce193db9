# ============================================================================
# Makefile: build, check and sign off Sipingblade-RQS
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
export TMPDIR := /tmp

.PHONY: all ci views signoff bench mutants faults early checks \
        check-four-state check-slvt check-scan check-floorplan-qbank check-floorplan-rqs \
        check-floorplan-rqs-route \
        check-placed-qbank check-placed-rqs check-sensor-ir check-sensor-interface check-flat-timing \
        check-partition-edges \
        check-scan-rqs signoff-qbank signoff-rqs FORCE
.DEFAULT_GOAL := all

all: views

# ============================================================================
# Flow fragments
# ============================================================================

include flow/qbank/flow.mk
include flow/rqs/flow.mk
include flow/rqs/eco.mk
-include formal/model.mk

OPENROAD_CHECK := openroad -exit -no_init -no_splash -threads 4
SIGNOFF_OUT    := build/signoff-runs

# The top is made in a second make, which finds the routed partition's views
# and so never builds on the placed partition's abstract.
views:
	$(MAKE) qbank-final qbank-views
	$(MAKE) rqs-final

# ============================================================================
# Function
# ============================================================================

bench:
	signoff run signoff/rqs.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/rqs-bench -j 8
	signoff run signoff/qbank.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/qbank-bench -j 8

mutants:
	signoff run signoff/rqs.toml --only mutants --out $(SIGNOFF_OUT)/rqs-mutants -j 8

faults:
	signoff run signoff/rqs.toml --only faults --out $(SIGNOFF_OUT)/rqs-faults -j 8

# ============================================================================
# Early sign-off of constraints and taps
# ============================================================================

early: qbank-place rqs-synth
	signoff run signoff/qbank.toml --early build/qbank/4_place.odb --out $(SIGNOFF_OUT)/qbank-early -j 4
	signoff run signoff/rqs.toml --early build/rqs/1_synth.v --out $(SIGNOFF_OUT)/rqs-early -j 4

# ============================================================================
# Own checks
# ============================================================================

# Each check also runs once on a damaged input, where it must fail.
check-floorplan-qbank: qbank-place
	LEVEL=qbank STAGE=floorplan ODB=build/qbank/2_floorplan.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=qbank STAGE=floorplan ODB=build/qbank/2_floorplan.odb FAULT=cells_removed \
	    $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=qbank STAGE=place ODB=build/qbank/4_place.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=qbank STAGE=place ODB=build/qbank/4_place.odb FAULT=macro_orient $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=qbank STAGE=place ODB=build/qbank/4_place.odb FAULT=pin_side $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-floorplan-rqs: rqs-place
	LEVEL=rqs STAGE=place ODB=build/rqs/4_place.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=rqs STAGE=place ODB=build/rqs/4_place.odb FAULT=channel_wide $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=rqs STAGE=place ODB=build/rqs/4_place.odb FAULT=sensor_strip $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# The routed top adds the check that no top shape lies inside the sensor's
# outline off a pin's track
check-floorplan-rqs-route: rqs-final
	LEVEL=rqs STAGE=route ODB=build/rqs/6_final.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=rqs STAGE=route ODB=build/rqs/6_final.odb FAULT=sensor_shape $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-placed-qbank: qbank-place
	mkdir -p build/checks
	cp build/qbank/4_place.odb build/checks/qbank_place.odb
	ODB=build/checks/qbank_place.odb SDC=constraints/qbank_func.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl
	sed 's/^set_case_analysis 0 \[get_ports scan_en\]/&\nset_input_delay 10 -clock clk [get_ports no_such_port]/' \
	    constraints/qbank_func.sdc > build/checks/unmatched.sdc
	! ODB=build/checks/qbank_place.odb SDC=build/checks/unmatched.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl
	grep -v 'task_data\*\]' constraints/qbank_func.sdc > build/checks/unconstrained.sdc
	! ODB=build/checks/qbank_place.odb SDC=build/checks/unconstrained.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl
	grep -v -- '-cell_check' constraints/qbank_func.sdc > build/checks/delay_derate_only.sdc
	! ODB=build/checks/qbank_place.odb SDC=build/checks/delay_derate_only.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl

check-placed-rqs: rqs-place
	mkdir -p build/checks
	cp build/rqs/4_place.odb build/checks/rqs_place.odb
	EXTRA_LIBS="$(RQS_VIEWS)/qbank_slow.lib views/tdsensor_ss.lib" ODB=build/checks/rqs_place.odb \
	    SDC=constraints/rqs_func.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl

check-four-state:
	scripts/four_state
	! scripts/four_state --skip-reset core

check-slvt: qbank-synth
	scripts/slvt_share build/qbank/1_synth.v
	! scripts/slvt_share --limit 1 build/qbank/1_synth.v

check-scan: qbank-final
	scripts/scan_flush --work build/checks/scan_flush --chains build/qbank/scan_chains.txt build/qbank/6_final.v
	! scripts/scan_flush --work build/checks/scan_flush_cut --cut 2 --chains build/qbank/scan_chains.txt build/qbank/6_final.v

# The sensor's quiet rails against 1%, from the top's sign-off voltage files.
# The damaged runs drop one rail's files, then add 7 mV to VDD_SNS.
SENSOR_IR_DAMAGED := build/checks/sensor_ir/damaged

check-sensor-ir:
	scripts/sensor_ir $(SIGNOFF_OUT)/rqs
	rm -rf $(SENSOR_IR_DAMAGED)
	mkdir -p $(SENSOR_IR_DAMAGED)
	cp $(SIGNOFF_OUT)/rqs/ir/VDD_SNS.*.csv $(SENSOR_IR_DAMAGED)/
	! scripts/sensor_ir --ir $(SENSOR_IR_DAMAGED) --layout $(SIGNOFF_OUT)/rqs/layout/final.def
	cp $(SIGNOFF_OUT)/rqs/ir/VSS_SNS.*.csv $(SENSOR_IR_DAMAGED)/
	awk -F, -v OFS=, 'NR > 1 { $$6 = sprintf("%.6f", $$6 - 0.007) } 1' \
	    $(SIGNOFF_OUT)/rqs/ir/VDD_SNS.voltage.csv > $(SENSOR_IR_DAMAGED)/VDD_SNS.voltage.csv
	! scripts/sensor_ir --ir $(SENSOR_IR_DAMAGED) --layout $(SIGNOFF_OUT)/rqs/layout/final.def

# The sensor's interface slack at SS and FF, queried on the top's sign-off
# database and parasitics for the integration notes. The damaged view asks
# 125 ps hold at the sample request instead of 25 ps, at FF.
SENSOR_IF_DAMAGED := build/checks/sensor_interface/damaged

check-sensor-interface:
	scripts/sensor_interface $(SIGNOFF_OUT)/rqs --out build/checks/sensor_interface/report.txt
	rm -rf $(SENSOR_IF_DAMAGED)
	mkdir -p $(SENSOR_IF_DAMAGED)
	awk '/pin \(sample_req\)/ { pin = 1 } pin && /hold_rising/ { hold = 1 } \
	    pin && hold && /values \("25"\)/ { sub(/"25"/, "\"125\""); count++ } count == 2 { pin = 0 } 1' \
	    views/tdsensor_ff.lib > $(SENSOR_IF_DAMAGED)/tdsensor_ff.lib
	! scripts/sensor_interface $(SIGNOFF_OUT)/rqs --views $(SENSOR_IF_DAMAGED) --corners FF \
	    --work $(SENSOR_IF_DAMAGED)/work | tee $(SENSOR_IF_DAMAGED)/report.txt
	grep -q 'FAIL FF u_sensor/sample_req: hold slack' $(SENSOR_IF_DAMAGED)/report.txt

# Flat timing of the top with its eight partitions, from the sign-off runs'
# extracted parasitics. The damaged run drops every hundredth net of the
# partition's fast-corner parasitics, which must be reported, not read as zero.
FLAT_DAMAGED := build/checks/flat_timing/damaged

check-flat-timing:
	scripts/flat_timing
	rm -rf $(FLAT_DAMAGED)
	mkdir -p $(FLAT_DAMAGED)
	awk '/^\*D_NET/ { count++; drop = (count % 100 == 0) } !drop; /^\*END/ { drop = 0 }' \
	    $(SIGNOFF_OUT)/qbank/parasitics/FF.spef > $(FLAT_DAMAGED)/FF.spef
	! scripts/flat_timing --corners FF --bank-spef-dir $(FLAT_DAMAGED) \
	    --work build/checks/flat_timing/damaged_run

# Edges at every partition input in all eight placements, from the sign-off
# runs' parasitics, against the budget's driving cell with its own input at
# the slew limit. The damaged run raises the resistance of the net into
# u_bank3/stall a thousandfold at SS.
EDGES_DAMAGED := build/checks/partition_edges/damaged

check-partition-edges:
	scripts/partition_edges
	rm -rf $(EDGES_DAMAGED)
	mkdir -p $(EDGES_DAMAGED)
	scripts/spef_scale $(SIGNOFF_OUT)/rqs/parasitics/SS.spef u_bank3/stall 1000 $(EDGES_DAMAGED)/SS.spef
	! scripts/partition_edges --corners SS --top-spef-dir $(EDGES_DAMAGED) --work $(EDGES_DAMAGED)/work \
	    | tee $(EDGES_DAMAGED)/report.txt
	grep -q ' pin  *u_bank3/stall$$' $(EDGES_DAMAGED)/report.txt

# Scan flush of the final top with the partitions' chains spliced in at
# their scan ports. The damaged runs cut one top chain and one partition chain.
SCAN_RQS_CHAINS := --chains build/rqs/scan_chains.txt \
                   --chains build/qbank/scan_chains.txt@5,10,15,20,25,30,35,40
SCAN_RQS_NETS   := build/rqs/6_final.v build/qbank/6_final.v views/tdsensor.v

check-scan-rqs: views
	scripts/scan_flush --simulator verilator --work build/checks/scan_flush_rqs \
	    $(SCAN_RQS_CHAINS) $(SCAN_RQS_NETS)
	! scripts/scan_flush --simulator verilator --work build/checks/scan_flush_rqs_cut --cut 2 \
	    $(SCAN_RQS_CHAINS) $(SCAN_RQS_NETS)
	! scripts/scan_flush --simulator verilator --work build/checks/scan_flush_rqs_cut_bank --cut 17 \
	    $(SCAN_RQS_CHAINS) $(SCAN_RQS_NETS)

checks: check-floorplan-qbank check-floorplan-rqs check-floorplan-rqs-route check-placed-qbank \
        check-placed-rqs check-four-state check-slvt check-scan

# ============================================================================
# Sign-off of every level
# ============================================================================

signoff-qbank: qbank-final qbank-views
	signoff run signoff/qbank.toml --out $(SIGNOFF_OUT)/qbank -j 8

signoff-rqs: views
	signoff run signoff/rqs.toml --out $(SIGNOFF_OUT)/rqs -j 8

# Each level is built and runs to its verdict in turn, and the checks that read
# their results run after both, so a failing top still leaves the partition's
# figures written. Make fails at the end if any of them failed.
signoff:
	status=0; \
	$(MAKE) signoff-qbank || status=1; \
	$(MAKE) signoff-rqs || status=1; \
	$(MAKE) checks check-sensor-ir check-sensor-interface check-flat-timing check-partition-edges \
	    check-scan-rqs \
	    || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

include flow/handoff/handoff.mk

.PHONY: handoff check-handoff

# One OpenROAD session at a time, under make -j too
.NOTPARALLEL: handoff check-handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/manifest.txt

# The unit's LEF and Liberty under a one-instance wrapper at every corner,
# and each hand-off SDC read by plain OpenSTA with that Liberty alone. Its
# budgets must equal those that the project's session resolves afresh on the
# final top, and the functional ports are timed against them. The damaged
# runs drop the timing arc of one output from the slow Liberty, then one pin
# from the LEF, then deliver the committed SDC files as they stand, and each
# must fail on what was damaged. A miss at one corner is kept until the
# other corners and the damaged runs have been seen.
HANDOFF_DAMAGED  := build/checks/handoff/damaged
HANDOFF_MISSED   := build/checks/handoff/missed
HANDOFF_RESOLVED := build/checks/handoff/resolved

check-handoff: $(HANDOFF)/lef/rqs.lef $(HANDOFF_LIBS) $(HANDOFF)/netlist/rqs.v $(HANDOFF_SDC)
	@test $(RQS_VIEWS) = $(RQS_FINAL_VIEWS) || \
	    { echo "check-handoff: the budgets need the routed partition's views, not $(RQS_VIEWS)" >&2; exit 1; }
	mkdir -p $(dir $(HANDOFF_MISSED))
	rm -rf $(HANDOFF_MISSED) $(HANDOFF_RESOLVED)
	mkdir -p $(HANDOFF_RESOLVED)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_OUT=$(HANDOFF_RESOLVED) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(OPENROAD_CHECK) flow/handoff/plain_sdc.tcl > $(HANDOFF_RESOLVED)/$${mode}_$$corner.log 2>&1; \
	done; done
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner $(OPENROAD_CHECK) scripts/check_handoff.tcl || echo $$corner >> $(HANDOFF_MISSED); \
	done
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	awk '/pin\("refill_beat_valid"\)/ { port = 1 } port && /timing\(\) \{/ { drop = 1 } \
	     drop { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) drop = port = 0; next } 1' \
	    $(HANDOFF)/lib/rqs_slow.lib > $(HANDOFF_DAMAGED)/rqs_slow.lib
	! CORNER=slow LIBERTY=$(HANDOFF_DAMAGED)/rqs_slow.lib $(OPENROAD_CHECK) scripts/check_handoff.tcl \
	    | tee $(HANDOFF_DAMAGED)/liberty.log
	grep -q 'FAIL  slow/func/refill/setup .*no arc at 1: refill_beat_valid$$' $(HANDOFF_DAMAGED)/liberty.log
	sed '/^  PIN trav_credit\[3\]$$/,/^  END trav_credit\[3\]$$/d' $(HANDOFF)/lef/rqs.lef > $(HANDOFF_DAMAGED)/rqs.lef
	! CORNER=slow LEF=$(HANDOFF_DAMAGED)/rqs.lef $(OPENROAD_CHECK) scripts/check_handoff.tcl \
	    | tee $(HANDOFF_DAMAGED)/lef.log
	grep -q 'FAIL  slow/lef/pins .*missing trav_credit\[3\];' $(HANDOFF_DAMAGED)/lef.log
	mkdir -p $(HANDOFF_DAMAGED)/sdc
	cp constraints/rqs_func.sdc $(HANDOFF_DAMAGED)/sdc/rqs_func_slow.sdc
	cp constraints/rqs_shift.sdc $(HANDOFF_DAMAGED)/sdc/rqs_shift_slow.sdc
	! CORNER=slow SDC_DIR=$(HANDOFF_DAMAGED)/sdc $(OPENROAD_CHECK) scripts/check_handoff.tcl \
	    | tee $(HANDOFF_DAMAGED)/sdc.log
	grep -q 'FAIL  slow/func/plain .*source /opt/signoff/sdc.tcl' $(HANDOFF_DAMAGED)/sdc.log
	grep -q 'FAIL  slow/shift/budgets .*differing [^n]' $(HANDOFF_DAMAGED)/sdc.log
	! test -e $(HANDOFF_MISSED) || { echo "hand-off check missed at: $$(cat $(HANDOFF_MISSED))"; exit 1; }

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	scripts/ci_steps \
	    "bench=$(MAKE) bench" \
	    "mutants=$(MAKE) mutants" \
	    "faults=$(MAKE) faults" \
	    "four_state=$(MAKE) check-four-state" \
	    "qbank_place=$(MAKE) qbank-place" \
	    "slvt=$(MAKE) check-slvt" \
	    "floorplan=$(MAKE) check-floorplan-qbank" \
	    "placed=$(MAKE) check-placed-qbank" \
	    "early=$(MAKE) early"

FORCE:
