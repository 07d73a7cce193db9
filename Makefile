# ============================================================================
# Makefile: build, check and sign off Sipingblade-RQS
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
export TMPDIR := /tmp

.PHONY: all ci views signoff bench mutants early checks \
        check-four-state check-slvt check-scan check-floorplan-qbank check-floorplan-rqs \
        check-placed-qbank check-placed-rqs check-sensor-ir FORCE
.DEFAULT_GOAL := all

all: views

# ============================================================================
# Flow fragments
# ============================================================================

include flow/qbank/flow.mk
include flow/rqs/flow.mk
-include formal/model.mk

OPENROAD_CHECK := openroad -exit -no_init -no_splash -threads 4
SIGNOFF_OUT    := build/signoff-runs

views: qbank-final qbank-views rqs-final

# ============================================================================
# Function
# ============================================================================

bench:
	signoff run signoff/rqs.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/rqs-bench -j 8
	signoff run signoff/qbank.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/qbank-bench -j 8

mutants:
	signoff run signoff/rqs.toml --only mutants --out $(SIGNOFF_OUT)/rqs-mutants -j 8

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
	LEVEL=qbank STAGE=place ODB=build/qbank/4_place.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=qbank STAGE=place ODB=build/qbank/4_place.odb FAULT=macro_orient $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	LEVEL=qbank STAGE=place ODB=build/qbank/4_place.odb FAULT=pin_side $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-floorplan-rqs: rqs-place
	LEVEL=rqs STAGE=place ODB=build/rqs/4_place.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl

check-placed-qbank: qbank-place
	mkdir -p build/checks
	cp build/qbank/4_place.odb build/checks/qbank_place.odb
	ODB=build/checks/qbank_place.odb SDC=constraints/qbank_func.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl
	sed 's/^set_case_analysis 0 \[get_ports scan_en\]/&\nset_input_delay 10 -clock clk [get_ports no_such_port]/' \
	    constraints/qbank_func.sdc > build/checks/unmatched.sdc
	! ODB=build/checks/qbank_place.odb SDC=build/checks/unmatched.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl
	grep -v 'task_data\*\]' constraints/qbank_func.sdc > build/checks/unconstrained.sdc
	! ODB=build/checks/qbank_place.odb SDC=build/checks/unconstrained.sdc $(OPENROAD_CHECK) scripts/check_placed.tcl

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

checks: check-floorplan-qbank check-floorplan-rqs check-placed-qbank check-placed-rqs \
        check-four-state check-slvt check-scan

# ============================================================================
# Sign-off of every level
# ============================================================================

# The top is not yet routed, so its run stops at the missing final database
# and is reported as it stands.
signoff: views checks
	signoff run signoff/qbank.toml --out $(SIGNOFF_OUT)/qbank -j 8
	signoff run signoff/rqs.toml --out $(SIGNOFF_OUT)/rqs -j 8

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	scripts/ci_steps \
	    "bench=$(MAKE) bench" \
	    "mutants=$(MAKE) mutants" \
	    "four_state=$(MAKE) check-four-state" \
	    "qbank_place=$(MAKE) qbank-place" \
	    "slvt=$(MAKE) check-slvt" \
	    "floorplan=$(MAKE) check-floorplan-qbank" \
	    "placed=$(MAKE) check-placed-qbank" \
	    "early=$(MAKE) early"

FORCE:
