# ============================================================================
# config.mk: ORFS synthesis settings of the rqs top
# ============================================================================

export PLATFORM            = asap7
export DESIGN_NAME         = rqs
export DESIGN_NICKNAME     = rqs

# ============================================================================
# Sources
# ============================================================================

export VERILOG_FILES       = $(RQS_RTL)
export SDC_FILE            = $(RQS_ROOT)/constraints/rqs_func.sdc
export SYNTH_HDL_FRONTEND  = slang

# The partitions and the sensor stay black boxes, known by their views
export ADDITIONAL_LEFS     = $(RQS_ROOT)/views/tdsensor.lef $(RQS_QBANK_LEF)
export ADDITIONAL_LIBS     = $(RQS_ROOT)/views/tdsensor_ss.lib $(RQS_QBANK_LIB)
export SYNTH_BLACKBOXES    = qbank tdsensor

# ============================================================================
# Synthesis
# ============================================================================

# Map at the slow corner, for the 1111 ps core clock
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# LVT first gives the flops and clock buffers. RVT is loaded for the
# clock gate cell that the RTL instances and the ports' driving cell.
export ASAP7_USE_VT        = LVT RVT SLVT

# The stock adder map and Yosys's early ABC pass leave slow carry chains
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# Each unit keeps its hierarchy, so placement can find it by instance name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export SYNTH_REPEATABLE_BUILD = 1
