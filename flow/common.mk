# ============================================================================
# common.mk : flow settings shared by partition and top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

# Run-time copy without the withdrawn SRAM shape, written by platform_setup.py
export PLATFORM     = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# The first threshold voltage gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns DONT_USE_CELLS after this file is read, so override
# keeps this list. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner; the back end repairs at both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export ADDITIONAL_LIBS += $(MACRO_LIB_FILES)

# Clock wires are estimated on M5 instead of the platform's average layer
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/set_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth_clockgate.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# SLVT is left to timing repair, which swaps only cells on failing paths
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL

# Adders mapped by ABC, not onto the stock full-adder cells
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The stock reports take about a minute of each CI run; check_place.tcl
# prints the slack after global placement.
export SKIP_REPORT_METRICS ?= 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold inside a block reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 10

# Slew and load are estimated below sign-off's extraction, which found 18
# pins over the 320 ps limit in a partition that the flow left clean
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# ----------------------------------------------------------------------------
# Restart
# ----------------------------------------------------------------------------

# stage_inputs.py writes one file per step under WORK_HOME/inputs; each
# step's result depends on its file, so a changed setting or hook reruns
# the flow from that step. Evaluated at the end of each level's config.
define step_inputs
$(foreach input,$(wildcard $(WORK_HOME)/inputs/*.inputs),
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/$(basename $(notdir $(input)))$(if $(filter 1_1_%,$(notdir $(input))),.rtlil,.odb): $(input))
endef
