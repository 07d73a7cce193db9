# ============================================================================
# handoff.mk: hand-off views of rqs from its build and sign-off
# ============================================================================

HANDOFF            := build/handoff
HANDOFF_LOGS       := $(HANDOFF)/logs
HANDOFF_CORNERS    := slow typical fast
HANDOFF_MODES      := func shift
HANDOFF_OPENROAD    = openroad -exit -no_init -no_splash -threads 4
HANDOFF_COPY        = mkdir -p $(@D) && cp $< $@

HANDOFF_LIBS       := $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/rqs_%.lib)
HANDOFF_RQS_SPEF   := $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/rqs_%.spef)
HANDOFF_QBANK_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/qbank_%.spef)
HANDOFF_SDC        := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/sdc/rqs_$(mode)_%.sdc))
HANDOFF_SENSOR     := $(HANDOFF)/lef/tdsensor.lef $(HANDOFF)/netlist/tdsensor.v \
                      $(foreach tag,ss tt ff,$(HANDOFF)/lib/tdsensor_$(tag).lib)

HANDOFF_VIEWS      := $(HANDOFF)/gds/rqs.gds $(HANDOFF)/lef/rqs.lef $(HANDOFF_LIBS) \
                      $(HANDOFF)/netlist/rqs.v $(HANDOFF)/netlist/qbank.v \
                      $(HANDOFF_RQS_SPEF) $(HANDOFF_QBANK_SPEF) \
                      $(HANDOFF_SDC) $(HANDOFF)/sdc/qbank_budgets.sdc \
                      $(HANDOFF_SENSOR)

# ============================================================================
# Copies
# ============================================================================

$(HANDOFF)/gds/rqs.gds: $(RQS_BUILD)/6_final.gds
	$(HANDOFF_COPY)

# The netlists are written beside each level's final database
$(HANDOFF)/netlist/rqs.v: $(RQS_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(RQS_BUILD)/6_final.v $@

$(HANDOFF)/netlist/qbank.v: $(QBANK_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(QBANK_BUILD)/6_final.v $@

$(HANDOFF)/lef/tdsensor.lef: views/tdsensor.lef
	$(HANDOFF_COPY)

$(HANDOFF)/lib/tdsensor_%.lib: views/tdsensor_%.lib
	$(HANDOFF_COPY)

$(HANDOFF)/netlist/tdsensor.v: views/tdsensor.v
	$(HANDOFF_COPY)

# Each level's parasitics as its sign-off run extracted them, once that run
# is shown to have judged the current database and GDS
$(HANDOFF_RQS_SPEF) &: $(SIGNOFF_OUT)/rqs/report.json $(RQS_BUILD)/6_final.gds flow/handoff/parasitics.sh
	flow/handoff/parasitics.sh rqs $(SIGNOFF_OUT)/rqs

$(HANDOFF_QBANK_SPEF) &: $(SIGNOFF_OUT)/qbank/report.json $(QBANK_BUILD)/6_final.gds flow/handoff/parasitics.sh
	flow/handoff/parasitics.sh qbank $(SIGNOFF_OUT)/qbank

# ============================================================================
# Abstract, timing models, constraints and partition budgets
# ============================================================================

$(HANDOFF)/lef/rqs.lef: $(RQS_BUILD)/6_final.odb flow/handoff/abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1

# The models time the partitions by their routed views, never by the
# placed-partition abstract that flow.mk falls back to.
$(HANDOFF)/lib/rqs_%.lib: $(RQS_BUILD)/6_final.odb flow/handoff/timing_model.tcl flow/rqs/setup.tcl \
                          constraints/rqs_func.sdc $(RQS_SENSOR) $(RQS_QBANK_VIEWS)
	@test $(RQS_VIEWS) = $(RQS_FINAL_VIEWS) || \
	    { echo "handoff: the models need the routed partition's views, not $(RQS_VIEWS)" >&2; exit 1; }
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/timing_model_$*.log 2>&1

$(HANDOFF)/sdc/qbank_budgets.sdc: $(QBANK_BUILD)/6_final.odb flow/handoff/qbank_budgets.tcl \
                                  flow/common/platform.tcl constraints/qbank_func.sdc
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_OPENROAD) flow/handoff/qbank_budgets.tcl > $(HANDOFF_LOGS)/qbank_budgets.log 2>&1

# One file for each mode and corner, its stem MODE_CORNER. The budgets are
# resolved on the final top with the routed partition's views, as for the
# models, and then counted from the clock port.
$(HANDOFF)/sdc/rqs_%.sdc: $(RQS_BUILD)/6_final.odb flow/handoff/plain_sdc.tcl flow/rqs/setup.tcl \
                          constraints/rqs_func.sdc constraints/rqs_shift.sdc $(RQS_SENSOR) $(RQS_QBANK_VIEWS)
	@test $(RQS_VIEWS) = $(RQS_FINAL_VIEWS) || \
	    { echo "handoff: the constraints need the routed partition's views, not $(RQS_VIEWS)" >&2; exit 1; }
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(HANDOFF_OPENROAD) flow/handoff/plain_sdc.tcl > $(HANDOFF_LOGS)/plain_sdc_$*.log 2>&1

# ============================================================================
# Manifest
# ============================================================================

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.sh
	flow/handoff/manifest.sh $(SIGNOFF_OUT)
