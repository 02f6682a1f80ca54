# ============================================================================
# top.mk : top-level flow targets through global placement
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_THREADS = 4

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

# The abstract is taken from the latest stage that the partition flow has
# written. It is rebuilt in a work area of its own, so the partition's
# results are only read.
PART_SOURCE = $(TOP_ROOT)/build/rsc_part/results/asap7/rsc_part/base
PART_STAGES = 6_final 5_route 4_cts 3_place 3_3_place_gp 2_floorplan
PART_STAGE ?= $(firstword $(foreach stage,$(PART_STAGES),$(if $(wildcard $(PART_SOURCE)/$(stage).odb),$(stage))))
PART_SDC    = $(firstword $(wildcard $(PART_SOURCE)/$(PART_STAGE).sdc) $(PART_SOURCE)/2_floorplan.sdc)

ABSTRACT_WORK    = $(TOP_ROOT)/build/rsc_top/part_abstract
ABSTRACT_RESULTS = $(ABSTRACT_WORK)/results/asap7/rsc_part/base
PART_ABSTRACT   ?= $(TOP_ROOT)/build/rsc_top/abstract
ABSTRACT_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(TOP_ROOT)/flow/rsc_part/config.mk \
                   WORK_HOME=$(ABSTRACT_WORK) NUM_CORES=$(TOP_THREADS) \
                   ABSTRACT_SOURCE=$(PART_STAGE)

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------

TOP_WORK    = $(TOP_ROOT)/build/rsc_top
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/rsc_top/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/rsc_top/base
TOP_PLACED  = $(TOP_RESULTS)/3_3_place_gp.odb
TOP_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(TOP_ROOT)/flow/rsc_top/config.mk \
              WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
              PART_ABSTRACT=$(PART_ABSTRACT)

.PHONY: top-abstract top-inputs top-synth top-place top-final top-check top-early

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

# Each corner's view is written in a session of its own, because with both
# corners loaded the fast view gets the slow clock-to-output. Sign-off also
# reads a typical view. The views come from the partition's SDC without its
# driving cells and derates, because a driving cell on clk_core would be
# counted into every arc and the top derates the block's arcs itself.
top-abstract: $(PART_ABSTRACT)/rsc_part.lef

# The top's clock balance needs the routed partition's register latency,
# one corner per session; an earlier stage has no parasitics for it.
define part_latency
cp $(PART_SOURCE)/6_final.spef $(ABSTRACT_RESULTS)/
	$(foreach corner,slow fast,$(ABSTRACT_ORFS) CORNERS=$(corner) run \
	    RUN_SCRIPT=$(TOP_ROOT)/flow/part_latency.tcl RUN_LOG_NAME_STEM=latency_$(corner) \
	    LATENCY_STAGE=6_final LATENCY_FILE=$(PART_ABSTRACT)/rsc_part_latency.txt
	)
endef

$(PART_ABSTRACT)/rsc_part.lef: $(wildcard $(PART_SOURCE)/$(PART_STAGE).odb)
	@test -n "$(PART_STAGE)" || { echo "top.mk: no partition database in $(PART_SOURCE)"; exit 1; }
	python3 $(TOP_ROOT)/flow/platform_setup.py --destination $(TOP_ROOT)/build/platform/asap7
	rm -rf $(ABSTRACT_WORK)
	mkdir -p $(ABSTRACT_RESULTS) $(PART_ABSTRACT)
	cp $(PART_SOURCE)/$(PART_STAGE).odb $(ABSTRACT_RESULTS)/
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(PART_SDC) \
	    > $(ABSTRACT_RESULTS)/$(PART_STAGE).sdc
	$(ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	$(ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(ABSTRACT_ORFS) CORNERS=typ TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIB_FILES)' \
	    do-generate_abstract
	rm -f $(PART_ABSTRACT)/rsc_part_latency.txt
	$(if $(filter 6_final,$(PART_STAGE)),$(part_latency))
	cp $(ABSTRACT_RESULTS)/rsc_part.lef $(ABSTRACT_RESULTS)/rsc_part_slow.lib \
	    $(ABSTRACT_RESULTS)/rsc_part_fast.lib $(ABSTRACT_RESULTS)/rsc_part_typ.lib $(PART_ABSTRACT)/
	echo "$(PART_STAGE) $(PART_SOURCE)" > $(PART_ABSTRACT)/source.txt

top-inputs: $(PART_ABSTRACT)/rsc_part.lef
	python3 $(TOP_ROOT)/flow/platform_setup.py --destination $(TOP_ROOT)/build/platform/asap7
	$(TOP_ORFS) vars > /dev/null
	python3 $(TOP_ROOT)/flow/stage_inputs.py --vars $(TOP_OBJECTS)/vars.sh \
	    --variables-yaml $(FLOW_HOME)/scripts/variables.yaml \
	    --config $(TOP_ROOT)/flow/common.mk --config $(TOP_ROOT)/flow/rsc_top/config.mk \
	    --root $(TOP_ROOT) --out $(TOP_WORK)/inputs

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

top-synth: top-inputs
	$(TOP_ORFS) synth

top-place: top-inputs
	$(TOP_ORFS) 3_3_place_gp
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rsc_top/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_9_report_place

# Clock trees, routing, fill and GDS, on the routed partition's views.
# Detailed routing takes most of this and gets 8 threads.
top-final: top-inputs
	$(TOP_ORFS) NUM_CORES=8 finish

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-check: top-place
	openroad -no_init -no_splash -exit -python $(TOP_ROOT)/scripts/check_top_floorplan.py \
	    --odb $(TOP_PLACED) --vars $(TOP_OBJECTS)/vars.sh --stage global

# CI judges the synthesized netlist, which needs no top placement; give
# TOP_EARLY_INPUT=$(TOP_PLACED) to judge the placed database and its taps.
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/1_2_yosys.v

top-early: $(if $(filter %.odb,$(TOP_EARLY_INPUT)),top-place,top-synth)
	cd $(TOP_ROOT) && signoff run signoff/rsc_top.toml --early $(TOP_EARLY_INPUT) \
	    -j $(TOP_THREADS) --out build/signoff-early/rsc_top
