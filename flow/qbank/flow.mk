# ============================================================================
# flow.mk: qbank partition from RTL through placement
# ============================================================================

QBANK_BUILD   := build/qbank
QBANK_ORFS    := $(QBANK_BUILD)/orfs
QBANK_RESULTS := $(QBANK_ORFS)/results/asap7/qbank/base
QBANK_LOGS    := $(QBANK_BUILD)/logs

QBANK_RTL     := rtl/rqs_pkg.sv $(sort $(wildcard rtl/qbank*.sv)) rtl/clock_gate.sv \
                 rtl/cdc_sync.sv rtl/cdc_handshake.sv rtl/sram_128x64.sv
QBANK_COMMON  := flow/common/platform.tcl

# Thread count fixed so that placement repeats exactly
QBANK_THREADS  := 4
QBANK_OPENROAD  = openroad -exit -no_init -no_splash -threads $(QBANK_THREADS)

.PHONY: qbank-synth qbank-floorplan qbank-pdn qbank-place

qbank-synth:     $(QBANK_BUILD)/1_synth.v
qbank-floorplan: $(QBANK_BUILD)/2_floorplan.odb
qbank-pdn:       $(QBANK_BUILD)/3_pdn.odb
qbank-place:     $(QBANK_BUILD)/4_place.odb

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
	scripts/stamp $@ $< flow/qbank/floorplan.tcl $(QBANK_COMMON)

$(QBANK_BUILD)/2_floorplan.odb: $(QBANK_BUILD)/floorplan.stamp
	mkdir -p $(QBANK_LOGS)
	$(QBANK_OPENROAD) flow/qbank/floorplan.tcl > $(QBANK_LOGS)/2_floorplan.log 2>&1

$(QBANK_BUILD)/pdn.stamp: $(QBANK_BUILD)/2_floorplan.odb FORCE
	scripts/stamp $@ $< flow/qbank/pdn.tcl

$(QBANK_BUILD)/3_pdn.odb: $(QBANK_BUILD)/pdn.stamp
	$(QBANK_OPENROAD) flow/qbank/pdn.tcl > $(QBANK_LOGS)/3_pdn.log 2>&1

$(QBANK_BUILD)/place.stamp: $(QBANK_BUILD)/3_pdn.odb FORCE
	scripts/stamp $@ $< flow/qbank/place.tcl $(QBANK_COMMON) constraints/qbank_func.sdc

$(QBANK_BUILD)/4_place.odb: $(QBANK_BUILD)/place.stamp
	QT_QPA_PLATFORM=offscreen $(QBANK_OPENROAD) flow/qbank/place.tcl > $(QBANK_LOGS)/4_place.log 2>&1
