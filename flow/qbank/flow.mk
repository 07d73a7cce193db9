# ============================================================================
# flow.mk: qbank partition from RTL to GDS and hand-off views
# ============================================================================

QBANK_BUILD   := build/qbank
QBANK_ORFS    := $(QBANK_BUILD)/orfs
QBANK_RESULTS := $(QBANK_ORFS)/results/asap7/qbank/base
QBANK_LOGS    := $(QBANK_BUILD)/logs

QBANK_RTL     := rtl/rqs_pkg.sv $(sort $(wildcard rtl/qbank*.sv)) rtl/clock_gate.sv \
                 rtl/cdc_sync.sv rtl/cdc_handshake.sv rtl/sram_128x64.sv rtl/check_arm.sv
QBANK_COMMON  := flow/common/platform.tcl flow/common/stages.tcl

# Thread count fixed so that placement repeats exactly
QBANK_THREADS  := 4
QBANK_OPENROAD  = openroad -exit -no_init -no_splash -threads $(QBANK_THREADS)

QBANK_VIEWS   := $(QBANK_BUILD)/views/qbank.lef $(QBANK_BUILD)/views/qbank_slow.lib \
                 $(QBANK_BUILD)/views/qbank_typical.lib $(QBANK_BUILD)/views/qbank_fast.lib

.PHONY: qbank-synth qbank-floorplan qbank-pdn qbank-place qbank-cts qbank-route qbank-final qbank-views

qbank-synth:     $(QBANK_BUILD)/1_synth.v
qbank-floorplan: $(QBANK_BUILD)/2_floorplan.odb
qbank-pdn:       $(QBANK_BUILD)/3_pdn.odb
qbank-place:     $(QBANK_BUILD)/4_place.odb
qbank-cts:       $(QBANK_BUILD)/5_cts.odb
qbank-route:     $(QBANK_BUILD)/6_route.odb
qbank-final:     $(QBANK_BUILD)/6_final.gds
qbank-views:     $(QBANK_VIEWS)

# ============================================================================
# Synthesis
# ============================================================================

# DONT_USE_CELLS goes on the command line because the platform assigns it
# outright. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
QBANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(QBANK_BUILD)/synth.stamp: FORCE
	scripts/stamp $@ $(QBANK_RTL) flow/qbank/config.mk flow/qbank/flow.mk

$(QBANK_BUILD)/1_synth.v: $(QBANK_BUILD)/synth.stamp
	mkdir -p $(QBANK_LOGS)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/qbank/config.mk \
	    WORK_HOME=$(CURDIR)/$(QBANK_ORFS) \
	    QBANK_ROOT=$(CURDIR) \
	    QBANK_RTL="$(addprefix $(CURDIR)/,$(QBANK_RTL))" \
	    DONT_USE_CELLS="$(QBANK_DONT_USE)" \
	    NUM_CORES=$(QBANK_THREADS) \
	    clean_synth synth > $(QBANK_LOGS)/1_synth.log 2>&1
	cp $(QBANK_RESULTS)/1_2_yosys.v $@
	cp $(QBANK_RESULTS)/1_synth.odb $(QBANK_BUILD)/1_synth.odb

# ============================================================================
# Floorplan, grid and placement
# ============================================================================

$(QBANK_BUILD)/floorplan.stamp: $(QBANK_BUILD)/1_synth.v FORCE
	scripts/stamp $@ $< flow/qbank/floorplan.tcl $(QBANK_COMMON) flow/common/scan.tcl

$(QBANK_BUILD)/2_floorplan.odb: $(QBANK_BUILD)/floorplan.stamp
	mkdir -p $(QBANK_LOGS)
	$(QBANK_OPENROAD) flow/qbank/floorplan.tcl > $(QBANK_LOGS)/2_floorplan.log 2>&1

$(QBANK_BUILD)/pdn.stamp: $(QBANK_BUILD)/2_floorplan.odb FORCE
	scripts/stamp $@ $< flow/qbank/pdn.tcl

$(QBANK_BUILD)/3_pdn.odb: $(QBANK_BUILD)/pdn.stamp
	$(QBANK_OPENROAD) flow/qbank/pdn.tcl > $(QBANK_LOGS)/3_pdn.log 2>&1

$(QBANK_BUILD)/place.stamp: $(QBANK_BUILD)/3_pdn.odb FORCE
	scripts/stamp $@ $< flow/qbank/place.tcl $(QBANK_COMMON) flow/common/scan.tcl constraints/qbank_func.sdc

$(QBANK_BUILD)/4_place.odb: $(QBANK_BUILD)/place.stamp
	QT_QPA_PLATFORM=offscreen $(QBANK_OPENROAD) flow/qbank/place.tcl > $(QBANK_LOGS)/4_place.log 2>&1

# ============================================================================
# Clock tree, routing and fill
# ============================================================================

$(QBANK_BUILD)/cts.stamp: $(QBANK_BUILD)/4_place.odb FORCE
	scripts/stamp $@ $< flow/qbank/cts.tcl $(QBANK_COMMON) constraints/qbank_func.sdc

$(QBANK_BUILD)/5_cts.odb: $(QBANK_BUILD)/cts.stamp
	$(QBANK_OPENROAD) flow/qbank/cts.tcl > $(QBANK_LOGS)/5_cts.log 2>&1

$(QBANK_BUILD)/route.stamp: $(QBANK_BUILD)/5_cts.odb FORCE
	scripts/stamp $@ $< flow/qbank/route.tcl $(QBANK_COMMON) constraints/qbank_func.sdc

$(QBANK_BUILD)/6_route.odb: $(QBANK_BUILD)/route.stamp
	$(QBANK_OPENROAD) flow/qbank/route.tcl > $(QBANK_LOGS)/6_route.log 2>&1

$(QBANK_BUILD)/final.stamp: $(QBANK_BUILD)/6_route.odb FORCE
	scripts/stamp $@ $< flow/qbank/final.tcl $(QBANK_COMMON) constraints/qbank_func.sdc

$(QBANK_BUILD)/6_final.odb: $(QBANK_BUILD)/final.stamp
	QT_QPA_PLATFORM=offscreen $(QBANK_OPENROAD) flow/qbank/final.tcl > $(QBANK_LOGS)/6_final.log 2>&1

# ============================================================================
# Stream out
# ============================================================================

# The layer file finds its LEFs from the DEF's folder. The register file
# has no layout of its own, so its empty cell is allowed.
QBANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
QBANK_CELL_GDS := $(foreach tag,L R SL,$(QBANK_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
QBANK_LEFS     := $(QBANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,L R SL,$(QBANK_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(QBANK_PLATFORM)/lef/fakeregfile_128x64.lef

$(QBANK_BUILD)/6_final.gds: $(QBANK_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(QBANK_PLATFORM)/KLayout/asap7.lyt \
	    --output $(QBANK_BUILD)/qbank.lyt \
	    --lef-files $(QBANK_LEFS) \
	    --reference-dir $(QBANK_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=qbank \
	    -rd in_def=$(QBANK_BUILD)/6_final.def \
	    -rd in_files="$(QBANK_CELL_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(QBANK_BUILD)/qbank.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(QBANK_LOGS)/6_gds.log 2>&1

# ============================================================================
# Hand-off views
# ============================================================================

# One session a corner; the typical session writes the abstract too.
$(QBANK_BUILD)/views.stamp: $(QBANK_BUILD)/6_final.odb FORCE
	scripts/stamp $@ $< flow/qbank/views.tcl $(QBANK_COMMON) constraints/qbank_func.sdc

$(QBANK_BUILD)/views/qbank_%.lib: $(QBANK_BUILD)/views.stamp
	QBANK_VIEW_CORNER=$* $(QBANK_OPENROAD) flow/qbank/views.tcl > $(QBANK_LOGS)/7_views_$*.log 2>&1

$(QBANK_BUILD)/views/qbank.lef: $(QBANK_BUILD)/views/qbank_typical.lib
