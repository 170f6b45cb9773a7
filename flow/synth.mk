# ============================================================================
# synth.mk : synthesis settings of the uoq block
# ============================================================================

export VERILOG_FILES      ?= $(sort $(wildcard $(UOQ_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE           ?= $(UOQ_ROOT)/constraints/uoq.sdc

# The RTL's default head depth holds unless a trial sets HEAD_DEPTH on
# make's command line
ifneq ($(HEAD_DEPTH),)
export VERILOG_TOP_PARAMS = HEAD_DEPTH $(HEAD_DEPTH)
endif

# Map at the slow corner. Without the stock adder cells, adders go through
# ABC's delay mapping with the rest of the logic.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
