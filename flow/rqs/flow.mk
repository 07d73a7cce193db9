# ============================================================================
# flow.mk: rqs top from RTL to GDS
# ============================================================================

RQS_BUILD   := build/rqs
RQS_ORFS    := $(RQS_BUILD)/orfs
RQS_RESULTS := $(RQS_ORFS)/results/asap7/rqs/base
RQS_LOGS    := $(RQS_BUILD)/logs

# The partitions enter synthesis by their Liberty view alone
RQS_TOP_RTL ?= $(sort $(wildcard rtl/rqs*.sv))
RQS_RTL     := rtl/rqs_pkg.sv $(filter-out rtl/rqs_pkg.sv,$(RQS_TOP_RTL)) rtl/clock_gate.sv \
               rtl/cdc_sync.sv rtl/cdc_handshake.sv rtl/check_arm.sv views/tdsensor.v
RQS_SENSOR  := views/tdsensor.lef views/tdsensor_ss.lib views/tdsensor_tt.lib views/tdsensor_ff.lib
RQS_COMMON  := flow/rqs/setup.tcl flow/common/scan.tcl flow/common/stages.tcl

# ============================================================================
# Partition views
# ============================================================================

# The routed partition's views once its flow has written all four, and until
# then an abstract of the placed partition under the same file names. With
# neither a view nor a partition database, as in a clean checkout, the
# partition's own flow writes the routed views first. The choice is made when
# make starts, so one build never mixes the two.
RQS_FINAL_VIEWS    := build/qbank/views
RQS_ABSTRACT_VIEWS := $(RQS_BUILD)/qbank
RQS_VIEW_FILES     := qbank.lef qbank_slow.lib qbank_typical.lib qbank_fast.lib
RQS_QBANK_DB       := $(firstword $(wildcard build/qbank/4_place.odb build/qbank/2_floorplan.odb))

ifeq ($(words $(wildcard $(addprefix $(RQS_FINAL_VIEWS)/,$(RQS_VIEW_FILES)))),4)
RQS_VIEWS     := $(RQS_FINAL_VIEWS)
RQS_VIEW_DEPS :=
else ifeq ($(RQS_QBANK_DB),)
RQS_VIEWS     := $(RQS_FINAL_VIEWS)
RQS_VIEW_DEPS  = $(QBANK_VIEWS)
else
RQS_VIEWS     := $(RQS_ABSTRACT_VIEWS)
RQS_VIEW_DEPS  = $(RQS_ABSTRACT_VIEWS)/views.stamp
endif
export RQS_VIEWS

RQS_QBANK_VIEWS := $(addprefix $(RQS_VIEWS)/,$(RQS_VIEW_FILES))

# Every stage that times the top reads these views, so each such stage is
# redone when one of them changes
RQS_TIMING_VIEWS := $(RQS_SENSOR) $(RQS_QBANK_VIEWS)

RQS_THREADS  := 4
RQS_OPENROAD  = openroad -exit -no_init -no_splash -threads $(RQS_THREADS)

.PHONY: qbank-abstract rqs-synth rqs-floorplan rqs-pdn rqs-place rqs-congestion rqs-cts rqs-route \
        rqs-eco rqs-final rqs-groute rqs-usage-map

qbank-abstract: $(RQS_ABSTRACT_VIEWS)/views.stamp
rqs-synth:      $(RQS_BUILD)/1_synth.v
rqs-floorplan:  $(RQS_BUILD)/2_floorplan.odb
rqs-pdn:        $(RQS_BUILD)/3_pdn.odb
rqs-place:      $(RQS_BUILD)/4_place.odb
rqs-cts:        $(RQS_BUILD)/5_cts.odb
rqs-groute:     $(RQS_BUILD)/6_groute.odb
rqs-route:      $(RQS_BUILD)/6_route.odb
rqs-eco:        $(RQS_BUILD)/6_eco.odb
rqs-final:      $(RQS_BUILD)/6_final.gds

# ============================================================================
# Placed-partition abstract
# ============================================================================

# Written from the placed partition, or from its floorplan before that, whose
# pins and outline are already fixed. The stamp changes only with its inputs.
ifneq ($(RQS_QBANK_DB),)
$(RQS_ABSTRACT_VIEWS)/inputs.stamp: FORCE
	scripts/stamp $@ $(RQS_QBANK_DB) constraints/qbank_func.sdc flow/rqs/qbank_views.tcl

$(RQS_ABSTRACT_VIEWS)/views.stamp: $(RQS_ABSTRACT_VIEWS)/inputs.stamp
	mkdir -p $(RQS_ABSTRACT_VIEWS) $(RQS_LOGS)
	for corner in slow typical fast; do \
	    QBANK_DB=$(RQS_QBANK_DB) CORNER=$$corner \
	        $(RQS_OPENROAD) flow/rqs/qbank_views.tcl > $(RQS_LOGS)/qbank_views_$$corner.log 2>&1; \
	done
	touch $@
else
$(RQS_ABSTRACT_VIEWS)/views.stamp:
	@echo "qbank-abstract: build/qbank holds no floorplan or placed database yet" >&2
	@exit 1
endif

# ============================================================================
# Synthesis
# ============================================================================

# DONT_USE_CELLS goes on the command line because the platform assigns it
# outright. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
RQS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Views that exist when make starts are hashed, never made from here, so the
# partition's own flow is not restarted by the top.
$(RQS_BUILD)/synth.stamp: $(RQS_VIEW_DEPS) FORCE
	@echo "rqs: partition views from $(RQS_VIEWS)"
	scripts/stamp $@ $(RQS_RTL) $(RQS_SENSOR) $(RQS_QBANK_VIEWS) constraints/rqs_func.sdc \
	    flow/rqs/config.mk flow/rqs/flow.mk

$(RQS_BUILD)/1_synth.v: $(RQS_BUILD)/synth.stamp
	mkdir -p $(RQS_LOGS)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/rqs/config.mk \
	    WORK_HOME=$(CURDIR)/$(RQS_ORFS) \
	    RQS_ROOT=$(CURDIR) \
	    RQS_RTL="$(addprefix $(CURDIR)/,$(RQS_RTL))" \
	    RQS_QBANK_LEF=$(CURDIR)/$(RQS_VIEWS)/qbank.lef \
	    RQS_QBANK_LIB=$(CURDIR)/$(RQS_VIEWS)/qbank_slow.lib \
	    DONT_USE_CELLS="$(RQS_DONT_USE)" \
	    NUM_CORES=$(RQS_THREADS) \
	    clean_synth synth > $(RQS_LOGS)/1_synth.log 2>&1
	cp $(RQS_RESULTS)/1_2_yosys.v $@

# ============================================================================
# Floorplan, grid and placement
# ============================================================================

$(RQS_BUILD)/floorplan.stamp: $(RQS_BUILD)/1_synth.v FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/floorplan.tcl $(RQS_SENSOR) $(RQS_QBANK_VIEWS) \
	    constraints/rqs_func.sdc

$(RQS_BUILD)/2_floorplan.odb: $(RQS_BUILD)/floorplan.stamp
	mkdir -p $(RQS_LOGS)
	$(RQS_OPENROAD) flow/rqs/floorplan.tcl > $(RQS_LOGS)/2_floorplan.log 2>&1

$(RQS_BUILD)/pdn.stamp: $(RQS_BUILD)/2_floorplan.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/pdn.tcl

$(RQS_BUILD)/3_pdn.odb: $(RQS_BUILD)/pdn.stamp
	$(RQS_OPENROAD) flow/rqs/pdn.tcl > $(RQS_LOGS)/3_pdn.log 2>&1

$(RQS_BUILD)/place.stamp: $(RQS_BUILD)/3_pdn.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/place.tcl flow/rqs/scan_loops.tcl constraints/rqs_func.sdc \
	    $(RQS_TIMING_VIEWS)

RQS_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
RQS_IMAGE_LEFS   := $(RQS_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(RQS_PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    views/tdsensor.lef $(RQS_VIEWS)/qbank.lef

$(RQS_BUILD)/4_place.odb: $(RQS_BUILD)/place.stamp
	$(RQS_OPENROAD) flow/rqs/place.tcl > $(RQS_LOGS)/4_place.log 2>&1
	klayout -zz -r flow/rqs/image.py -rd layout=$(RQS_BUILD)/4_place.def \
	    -rd out=$(RQS_BUILD)/4_place.png -rd lefs="$(RQS_IMAGE_LEFS)" > $(RQS_LOGS)/4_place_image.log 2>&1

# ============================================================================
# Clock tree and routing
# ============================================================================

$(RQS_BUILD)/cts.stamp: $(RQS_BUILD)/4_place.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/cts.tcl constraints/rqs_func.sdc \
	    $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/5_cts.odb: $(RQS_BUILD)/cts.stamp
	$(RQS_OPENROAD) flow/rqs/cts.tcl > $(RQS_LOGS)/5_cts.log 2>&1

$(RQS_BUILD)/groute.stamp: $(RQS_BUILD)/5_cts.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/groute.tcl \
	    flow/rqs/groute_layers.tcl constraints/rqs_func.sdc $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_groute.odb: $(RQS_BUILD)/groute.stamp
	$(RQS_OPENROAD) flow/rqs/groute.tcl > $(RQS_LOGS)/6_groute.log 2>&1

$(RQS_BUILD)/route.stamp: $(RQS_BUILD)/6_groute.odb FORCE
	scripts/stamp $@ $< $(RQS_BUILD)/reports/6_groute_slack.txt $(RQS_COMMON) flow/rqs/stage.tcl \
	    flow/rqs/route.tcl $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_route.odb: $(RQS_BUILD)/route.stamp
	$(RQS_OPENROAD) flow/rqs/route.tcl > $(RQS_LOGS)/6_route.log 2>&1

# The ECO stage's rules are in eco.mk

$(RQS_BUILD)/final.stamp: $(RQS_BUILD)/6_eco.odb FORCE
	scripts/stamp $@ $< $(RQS_COMMON) flow/rqs/stage.tcl flow/rqs/final.tcl constraints/rqs_func.sdc \
	    $(RQS_TIMING_VIEWS)

$(RQS_BUILD)/6_final.odb: $(RQS_BUILD)/final.stamp
	$(RQS_OPENROAD) flow/rqs/final.tcl > $(RQS_LOGS)/6_final.log 2>&1
	klayout -zz -r flow/rqs/image.py -rd layout=$(RQS_BUILD)/6_final.def \
	    -rd out=$(RQS_BUILD)/6_final.png -rd lefs="$(RQS_IMAGE_LEFS)" > $(RQS_LOGS)/6_final_image.log 2>&1

# ============================================================================
# Stream out
# ============================================================================

# The partition's layout is merged from its own GDS. The layer file finds
# its LEFs from the DEF's folder. The sensor is delivered as a black box and
# the register files have no layout, so their empty cells are allowed.
RQS_CELL_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(RQS_BUILD)/6_final.gds: $(RQS_BUILD)/6_final.odb build/qbank/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(RQS_BUILD)/rqs.lyt \
	    --lef-files $(abspath $(RQS_IMAGE_LEFS)) \
	    --reference-dir $(RQS_BUILD)
	GDS_ALLOW_EMPTY='fake.*|tdsensor' klayout -zz \
	    -rd design_name=rqs \
	    -rd in_def=$(RQS_BUILD)/6_final.def \
	    -rd in_files="$(RQS_CELL_GDS) build/qbank/6_final.gds" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(RQS_BUILD)/rqs.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(RQS_LOGS)/6_gds.log 2>&1

# ============================================================================
# Reports
# ============================================================================

# Global route of the placed top, for congestion and the spine's wire count,
# and the overflowing routing cells drawn over the placement
rqs-congestion: $(RQS_BUILD)/4_place.odb
	$(RQS_OPENROAD) flow/rqs/congestion.tcl > $(RQS_LOGS)/5_congestion.log 2>&1
	klayout -zz -r flow/rqs/image.py -rd layout=$(RQS_BUILD)/4_place.def \
	    -rd congestion=$(RQS_BUILD)/reports/5_congestion.rpt -rd out=$(RQS_BUILD)/5_congestion.png \
	    -rd lefs="$(RQS_IMAGE_LEFS)" > $(RQS_LOGS)/5_congestion_image.log 2>&1

# Track usage of the global routes in 10 um tiles, drawn over the placement
rqs-usage-map: $(RQS_BUILD)/6_usage.png

$(RQS_BUILD)/6_usage.png: $(RQS_BUILD)/6_groute.odb flow/rqs/usage_map.tcl flow/rqs/image.py
	$(RQS_OPENROAD) flow/rqs/usage_map.tcl > $(RQS_LOGS)/6_usage_map.log 2>&1
	klayout -zz -r flow/rqs/image.py -rd layout=$(RQS_BUILD)/4_place.def \
	    -rd usage=$(RQS_BUILD)/reports/6_usage.csv -rd out=$@ \
	    -rd lefs="$(RQS_IMAGE_LEFS)" > $(RQS_LOGS)/6_usage_image.log 2>&1
