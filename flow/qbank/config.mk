# ============================================================================
# config.mk: ORFS synthesis settings of the qbank partition
# ============================================================================

export PLATFORM            = asap7
export DESIGN_NAME         = qbank
export DESIGN_NICKNAME     = qbank

# ============================================================================
# Sources
# ============================================================================

export VERILOG_FILES       = $(QBANK_RTL)
export SDC_FILE            = $(QBANK_ROOT)/constraints/qbank_func.sdc
export SYNTH_HDL_FRONTEND  = slang

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY     = fake.*

# ============================================================================
# Synthesis
# ============================================================================

# Map at the slow corner, for the 1111 ps core clock
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# LVT first gives the flops and clock buffers. RVT is loaded for the
# clock gate cell that the RTL instances, SLVT for the few deep cones.
export ASAP7_USE_VT        = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and Yosys's own early ABC pass both
# leave slow carry chains, so the final ABC run maps the raw logic instead.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

export SYNTH_REPEATABLE_BUILD = 1
