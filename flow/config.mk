# ============================================================================
# config.mk : ORFS design configuration of the uoq block
# ============================================================================

UOQ_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UOQ_BUILD ?= $(UOQ_ROOT)/build/flow

export PLATFORM        = asap7
export DESIGN_NAME     = uoq
export DESIGN_NICKNAME = uoq

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# Macro timing comes from a run-time copy of the kit's Liberty without its
# power groups
export UOQ_MACRO_LIB   = $(UOQ_BUILD)/lib/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(UOQ_MACRO_LIB)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(UOQ_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(UOQ_MACRO_LIB)

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

# The register file has no layout in the kit
export GDS_ALLOW_EMPTY = fake.*

# The stock metrics reports are skipped to keep the CI run short; the
# project's own report and check targets read the databases instead
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include $(UOQ_ROOT)/flow/synth.mk
include $(UOQ_ROOT)/flow/floorplan.mk
include $(UOQ_ROOT)/flow/place.mk
