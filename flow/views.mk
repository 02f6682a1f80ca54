# ============================================================================
# views.mk : hand-off views of both levels and their checks
# ============================================================================

VIEWS_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_THREADS     ?= 3
VIEWS_STA_THREADS ?= 2
VIEWS_PYTHON      ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The signed-off database of each level, with the flow SDC and GDS beside
# it, and the sign-off run whose extraction the views carry. Point these
# at another run to build that run's views. Without a whole sign-off run
# of the partition, its views take the extraction that the top's abstract
# step has sign-off make of the same database.
VIEWS_STAGE     ?= eco
VIEWS_PART_ODB  ?= $(VIEWS_ROOT)/build/rsc_part/results/asap7/rsc_part/$(VIEWS_STAGE)/6_final.odb
VIEWS_PART_OUT  ?= $(VIEWS_ROOT)/build/signoff/rsc_part
VIEWS_PART_SPEF ?= $(if $(wildcard $(VIEWS_PART_OUT)/parasitics/SS.spef),$(VIEWS_PART_OUT)/parasitics,\
                        $(VIEWS_ROOT)/build/signoff-views/rsc_part/parasitics)
VIEWS_TOP_ODB   ?= $(VIEWS_ROOT)/build/rsc_top/results/asap7/rsc_top/$(VIEWS_STAGE)/6_final.odb
VIEWS_TOP_OUT   ?= $(VIEWS_ROOT)/build/signoff/rsc_top
VIEWS_TOP_SPEF  ?= $(VIEWS_TOP_OUT)/parasitics
VIEWS_SDC_ROOT  ?= $(VIEWS_ROOT)

VIEWS_BUILD     ?= $(VIEWS_ROOT)/build/views
VIEWS_COMMITTED ?= $(VIEWS_ROOT)/views
VIEWS_PLATFORM   = $(VIEWS_ROOT)/build/platform/asap7
VIEWS_WORK       = $(abspath $(VIEWS_BUILD))

.PHONY: views views-part views-top views-top-only views-platform \
        abstract-check abstract-check-part abstract-check-top abstract-selftest \
        timing-model-check timing-model-check-part timing-model-selftest

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views-platform:
	python3 $(VIEWS_ROOT)/flow/platform_setup.py --destination $(VIEWS_PLATFORM)

# $(call views_session,level,task,log,target,variables)
define views_session
env VIEWS_LEVEL=$(1) VIEWS_TASK=$(2) VIEWS_TARGET=$(4) VIEWS_OUT=$(VIEWS_WORK)/$(1) \
	    VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_SDC_ROOT=$(abspath $(VIEWS_SDC_ROOT)) $(5) \
	    openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views/write_views.tcl \
	    > $(VIEWS_WORK)/logs/$(1)_$(3).log 2>&1 || \
	    { grep -h '^\[ERROR\|^Error' $(VIEWS_WORK)/logs/$(1)_$(3).log | tail -5; \
	      echo "views.mk: $(1) $(3) failed, see $(VIEWS_WORK)/logs/$(1)_$(3).log"; exit 1; }
endef

# $(call views_flat_session,level,corner,target,variables)
# The top's timing view of one corner, from its flat netlist in OpenSTA
define views_flat_session
env VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_TARGET=$(3) VIEWS_OUT=$(VIEWS_WORK)/$(1) \
	    VIEWS_PLATFORM=$(VIEWS_PLATFORM) $(4) \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views/flat_model.tcl \
	    > $(VIEWS_WORK)/logs/$(1)_$(2).log 2>&1 || \
	    { grep -h '^Error' $(VIEWS_WORK)/logs/$(1)_$(2).log | tail -5; \
	      echo "views.mk: $(1) $(2) failed, see $(VIEWS_WORK)/logs/$(1)_$(2).log"; exit 1; }
endef

# $(call views_flat_corners,level,target,variables)
# The three corners' flat sessions side by side, each a session of its own;
# any that fails fails the step
define views_flat_corners
status=0; pids=""; \
	for corner in slow typ fast; do \
	    ( $(call views_flat_session,$(1),$$corner,$(2),$(3)) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

# $(call views_early,level,corner)
# The late view's timing groups in a fixed order, then the early view of
# the corner, from the late view and the arrivals at the outputs that the
# view's session wrote
define views_early
$(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/views/order_timing.py $(VIEWS_WORK)/$(1)/$(1)_$(2).lib
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/views/early_view.py --late $(VIEWS_WORK)/$(1)/$(1)_$(2).lib \
	    --arrivals $(VIEWS_WORK)/logs/$(1)_$(2)_arrivals.txt --library $(1)_early \
	    --out $(VIEWS_WORK)/$(1)/$(1)_$(2)_early.lib
endef

# $(call views_derate,level,corner,parasitics)
# The block's on-chip variation into the corner's late and early views.
# write_timing_model sets the derates aside, so the port arcs are timed
# flat from sign-off's netlists and extraction with and without the
# level's derates, and each view arc moves by the difference.
VIEWS_ASYNCHRONOUS_rsc_top  = rst_core_n rst_cfg_n rst_ref_n
VIEWS_ASYNCHRONOUS_rsc_part =

define views_derate
env PORT_LEVEL=$(1) PORT_SIDE=flat PORT_CORNER=$(2) PORT_WORK=$(VIEWS_WORK)/derates/$(1) \
	    PORT_RESULT=$(VIEWS_WORK)/derates/$(1)/$(2)_derated.tsv \
	    PORT_RESULT_UNDERATED=$(VIEWS_WORK)/derates/$(1)/$(2)_underated.tsv \
	    PORT_PLATFORM=$(VIEWS_PLATFORM) PORT_OUT=$(patsubst %/,%,$(dir $(3))) \
	    PORT_PART_OUT=$(patsubst %/,%,$(dir $(abspath $(VIEWS_PART_SPEF)))) \
	    PORT_ASYNCHRONOUS="$(VIEWS_ASYNCHRONOUS_$(1))" PORT_DERATES=$(VIEWS_ROOT)/constraints/$(1).sdc \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/port_timing.tcl \
	    > $(VIEWS_WORK)/logs/$(1)_$(2)_derates.log 2>&1 && \
	grep -q "port_timing: flat $(2) done" $(VIEWS_WORK)/logs/$(1)_$(2)_derates.log || \
	    { grep -h '^Error' $(VIEWS_WORK)/logs/$(1)_$(2)_derates.log | tail -5; \
	      echo "views.mk: $(1) $(2) derates failed, see $(VIEWS_WORK)/logs/$(1)_$(2)_derates.log"; exit 1; }; \
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/flow/views/derate_view.py \
	    --late $(VIEWS_WORK)/$(1)/$(1)_$(2).lib --early $(VIEWS_WORK)/$(1)/$(1)_$(2)_early.lib \
	    --derated $(VIEWS_WORK)/derates/$(1)/$(2)_derated.tsv \
	    --underated $(VIEWS_WORK)/derates/$(1)/$(2)_underated.tsv \
	    --out-late $(VIEWS_WORK)/derates/$(1)/$(1)_$(2).lib \
	    --out-early $(VIEWS_WORK)/derates/$(1)/$(1)_$(2)_early.lib && \
	mv $(VIEWS_WORK)/derates/$(1)/$(1)_$(2).lib $(VIEWS_WORK)/derates/$(1)/$(1)_$(2)_early.lib $(VIEWS_WORK)/$(1)/
endef

# $(call views_derate_corners,level,parasitics)
# The three corners side by side; any that fails fails the step
define views_derate_corners
rm -rf $(VIEWS_WORK)/derates/$(1)
	mkdir -p $(VIEWS_WORK)/derates/$(1)
	status=0; pids=""; \
	for corner in slow typ fast; do \
	    ( $(call views_derate,$(1),$${corner},$(2)) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

# $(call views_level,level,database,parasitics,top signal layer,target,variables,flat variables)
# The parasitics must be sign-off's extraction of this database, so they
# must be newer than it. Each corner's timing view is written in a session
# of its own, because with several corners loaded every view gets the slow
# clock-to-output. Given flat variables, the timing views come from the
# flat netlist (views_flat_session), else from the level's database.
define views_level
@test -f $(2) || { echo "views.mk: no database $(2)"; exit 1; }
	@for corner in SS TT FF; do \
	    test -f $(3)/$$corner.spef || { echo "views.mk: no parasitics $(3)/$$corner.spef"; exit 1; }; \
	    test $(3)/$$corner.spef -nt $(2) || \
	        { echo "views.mk: $(3)/$$corner.spef is older than $(2)"; exit 1; }; \
	done
	rm -rf $(VIEWS_WORK)/$(1)
	mkdir -p $(VIEWS_WORK)/$(1) $(VIEWS_WORK)/logs $(VIEWS_COMMITTED)/$(1)
	$(call views_session,$(1),layout,layout,$(5),VIEWS_ODB=$(2) VIEWS_TOP_LAYER=$(4))
	$(if $(7),$(call views_flat_corners,$(1),$(5),VIEWS_SDC=$(dir $(2))6_final.sdc VIEWS_SPEF_DIR=$(3) $(7)),\
	$(foreach corner,slow typ fast,
	$(call views_session,$(1),model,$(corner),$(5),VIEWS_ODB=$(2) \
	    VIEWS_SDC=$(dir $(2))6_final.sdc VIEWS_SPEF_DIR=$(3) VIEWS_CORNER=$(corner) $(6))))
	$(foreach corner,slow typ fast,
	$(call views_early,$(1),$(corner)))
	$(call views_derate_corners,$(1),$(3))
	$(foreach mode,func shift,
	$(call views_session,$(1),sdc,$(mode),$(5),VIEWS_ODB=$(2) VIEWS_SPEF_DIR=$(3) VIEWS_MODE=$(mode) $(6)))
	cp $(dir $(2))6_final.gds $(VIEWS_WORK)/$(1)/$(1).gds
	cp $(3)/SS.spef $(VIEWS_WORK)/$(1)/$(1)_slow.spef
	cp $(3)/TT.spef $(VIEWS_WORK)/$(1)/$(1)_typ.spef
	cp $(3)/FF.spef $(VIEWS_WORK)/$(1)/$(1)_fast.spef
	{ echo "database   $(2)"; echo "parasitics $(3)"; \
	  cd $(VIEWS_WORK)/$(1) && md5sum $(2) $(dir $(2))6_final.sdc $(3)/SS.spef $(3)/TT.spef $(3)/FF.spef \
	      $(1).lef $(1).v $(1).gds $(1)_pins.txt $(1)_*.lib $(1)_*.spef $(1)_*.sdc; } > $(VIEWS_WORK)/$(1)/source.txt
	cp $(VIEWS_WORK)/$(1)/$(1).lef $(VIEWS_WORK)/$(1)/$(1)_pins.txt \
	    $(foreach corner,slow typ fast,$(VIEWS_WORK)/$(1)/$(1)_$(corner).lib $(VIEWS_WORK)/$(1)/$(1)_$(corner)_early.lib) \
	    $(VIEWS_COMMITTED)/$(1)/
	@echo "views: $(1) built in $(VIEWS_WORK)/$(1), LEF, Liberty and pin order copied to $(VIEWS_COMMITTED)/$(1)"
endef

views-part: views-platform
	$(call views_level,rsc_part,$(abspath $(VIEWS_PART_ODB)),$(abspath $(VIEWS_PART_SPEF)),M6,views-part)

# The top's constraints read the partition's views and its timing views the
# partition's netlist, so the partition goes first
views-top: views-part
	$(MAKE) --no-print-directory views-top-only

# The top's views alone, on the partition's views that are there
views-top-only: views-platform
	@test -f $(VIEWS_WORK)/rsc_part/rsc_part.v || { echo "views.mk: no partition views in $(VIEWS_WORK)/rsc_part"; exit 1; }
	$(call views_level,rsc_top,$(abspath $(VIEWS_TOP_ODB)),$(abspath $(VIEWS_TOP_SPEF)),M7,views-top,\
	    VIEWS_PART_LIBS=$(VIEWS_WORK)/rsc_part,\
	    VIEWS_NETLIST=$(VIEWS_WORK)/rsc_top/rsc_top.v VIEWS_PART_NETLIST=$(VIEWS_WORK)/rsc_part/rsc_part.v \
	    VIEWS_PART_SPEF_DIR=$(abspath $(VIEWS_PART_SPEF)))

views: views-top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

VIEWS_ABSTRACT = $(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/check_abstract.py \
                 --layer-map $(VIEWS_PLATFORM)/KLayout/asap7.lyt

# The committed abstract and pin order against the built GDS
abstract-check-part: views-platform
	$(VIEWS_ABSTRACT) --lef $(VIEWS_COMMITTED)/rsc_part/rsc_part.lef \
	    --pins $(VIEWS_COMMITTED)/rsc_part/rsc_part_pins.txt --supply-layer M6 \
	    --gds $(VIEWS_WORK)/rsc_part/rsc_part.gds

abstract-check-top: views-platform
	$(VIEWS_ABSTRACT) --lef $(VIEWS_COMMITTED)/rsc_top/rsc_top.lef \
	    --pins $(VIEWS_COMMITTED)/rsc_top/rsc_top_pins.txt --supply-layer M9 \
	    --gds $(VIEWS_WORK)/rsc_top/rsc_top.gds --merged rsc_part=$(VIEWS_WORK)/rsc_part/rsc_part.gds

abstract-check:
	@status=0; \
	$(MAKE) --no-print-directory abstract-check-part || status=1; \
	$(MAKE) --no-print-directory abstract-check-top || status=1; \
	exit $$status

# The committed timing views against flat timing of sign-off's netlists
# and parasitics, one corner a session
VIEWS_MODEL = python3 $(VIEWS_ROOT)/scripts/check_timing_model.py --platform $(VIEWS_PLATFORM) \
              --threads $(VIEWS_STA_THREADS)

timing-model-check: views-platform
	$(VIEWS_MODEL) --level rsc_top --models $(VIEWS_COMMITTED)/rsc_top \
	    --top-out $(VIEWS_TOP_OUT) --part-out $(VIEWS_PART_OUT) --work $(VIEWS_WORK)/timing_model/rsc_top

timing-model-check-part: views-platform
	$(VIEWS_MODEL) --level rsc_part --models $(VIEWS_COMMITTED)/rsc_part \
	    --part-out $(VIEWS_PART_OUT) --work $(VIEWS_WORK)/timing_model/rsc_part

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

VIEWS_SELFTEST = $(VIEWS_WORK)/selftest
VIEWS_CASES    = $(VIEWS_ROOT)/tests/cases

# $(call views_expect,name,expected text,command,fail or pass)
define views_expect
	@$(3) > $(VIEWS_SELFTEST)/$(1).log 2>&1; result=$$?; \
	if [ "$(4)" = fail ] && [ $$result -eq 0 ]; then \
	    echo "views-selftest: $(1) passed, expected a failure"; exit 1; fi; \
	if [ "$(4)" = pass ] && [ $$result -ne 0 ]; then \
	    echo "views-selftest: $(1) failed, expected a pass"; exit 1; fi; \
	grep -q -- "$(2)" $(VIEWS_SELFTEST)/$(1).log || \
	    { echo "views-selftest: $(1) without '$(2)'"; exit 1; }; \
	echo "views-selftest: $(1) $(if $(filter pass,$(4)),passes,fails) with '$(2)'"

endef

# $(call views_text,name,expected text) on a log written before
define views_text
	@grep -q -- "$(2)" $(VIEWS_SELFTEST)/$(1).log || \
	    { echo "views-selftest: $(1) without '$(2)'"; exit 1; }
	@echo "views-selftest: $(1) also with '$(2)'"

endef

VIEWS_SMALL_GDS = $(VIEWS_PYTHON) $(VIEWS_CASES)/abstract/small_gds.py \
                  --layer-map $(VIEWS_PLATFORM)/KLayout/asap7.lyt
VIEWS_SMALL     = $(VIEWS_ABSTRACT) --supply-layer M9
VIEWS_PART_GDS  = --merged rsc_part=$(VIEWS_SELFTEST)/abstract/part.gds

# The small case must pass. A damaged abstract, a damaged pin order view, an
# empty partition and a partition other than its own GDS must each fail.
abstract-selftest: views-platform
	@rm -rf $(VIEWS_SELFTEST)/abstract
	@mkdir -p $(VIEWS_SELFTEST)/abstract
	$(VIEWS_SMALL_GDS) --out $(VIEWS_SELFTEST)/abstract/small.gds --part-out $(VIEWS_SELFTEST)/abstract/part.gds
	$(VIEWS_SMALL_GDS) --out $(VIEWS_SELFTEST)/abstract/small_empty.gds --empty-part
	$(VIEWS_SMALL_GDS) --out $(VIEWS_SELFTEST)/abstract/other.gds --part-shapes 2 \
	    --part-out $(VIEWS_SELFTEST)/abstract/part_other.gds
	$(call views_expect,abstract_good,check_abstract: PASS,\
	    $(VIEWS_SMALL) $(VIEWS_PART_GDS) --lef $(VIEWS_CASES)/abstract/small.lef --pins $(VIEWS_CASES)/abstract/small_pins.txt \
	        --gds $(VIEWS_SELFTEST)/abstract/small.gds,pass)
	$(call views_expect,abstract_damaged,FAIL  rsc_top size,\
	    $(VIEWS_SMALL) $(VIEWS_PART_GDS) --lef $(VIEWS_CASES)/abstract/damaged.lef --pins $(VIEWS_CASES)/abstract/small_pins.txt \
	        --gds $(VIEWS_SELFTEST)/abstract/small.gds,fail)
	$(call views_text,abstract_damaged,not in the GDS: .*bank_rd_data\[0\] M3)
	$(call views_text,abstract_damaged,not in the LEF: .*label cfg_wdata\[0\])
	$(call views_text,abstract_damaged,FAIL  rsc_top supply layer)
	$(call views_expect,abstract_pins,FAIL  rsc_top pin order,\
	    $(VIEWS_SMALL) $(VIEWS_PART_GDS) --lef $(VIEWS_CASES)/abstract/small.lef --pins $(VIEWS_CASES)/abstract/damaged_pins.txt \
	        --gds $(VIEWS_SELFTEST)/abstract/small.gds,fail)
	$(call views_text,abstract_pins,bank_cmd_valid\[0\] listed on M3 at 2.900 um of edge N)
	$(call views_text,abstract_pins,not listed: cfg_wdata\[0\])
	$(call views_expect,abstract_unmerged,rsc_part is empty or absent,\
	    $(VIEWS_SMALL) --merged rsc_part --lef $(VIEWS_CASES)/abstract/small.lef \
	        --pins $(VIEWS_CASES)/abstract/small_pins.txt --gds $(VIEWS_SELFTEST)/abstract/small_empty.gds,fail)
	$(call views_expect,abstract_stale,rsc_part differs from .*part_other.gds: .*19/0 1 against 2,\
	    $(VIEWS_SMALL) --merged rsc_part=$(VIEWS_SELFTEST)/abstract/part_other.gds --lef $(VIEWS_CASES)/abstract/small.lef \
	        --pins $(VIEWS_CASES)/abstract/small_pins.txt --gds $(VIEWS_SELFTEST)/abstract/small.gds,fail)
	$(call views_expect,abstract_no_gds,cannot check: no file,\
	    $(VIEWS_SMALL) $(VIEWS_PART_GDS) --lef $(VIEWS_CASES)/abstract/small.lef --pins $(VIEWS_CASES)/abstract/small_pins.txt \
	        --gds $(VIEWS_SELFTEST)/abstract/missing.gds,fail)
	@echo "abstract-selftest: PASS"

# A view written from the small flat case's own netlist, with its early
# view and the case's on-chip variation, must pass. Copies with a shifted
# setup, an early output and a lost hold arc, an early view with a late
# output, a view written with the driving cell left in, a view without the
# on-chip variation and a view without its early view must fail, and so
# must a check whose SDC has no On-chip variation section. The case's
# derates are large, so that leaving them out shows beyond the tolerance.
VIEWS_FLAT  = $(VIEWS_CASES)/own_flat
VIEWS_MODEL_DERATES = $(VIEWS_CASES)/timing_model/derates.sdc
VIEWS_MODEL_SMALL = $(VIEWS_MODEL) --level rsc_top --corner slow \
                    --top-out $(VIEWS_FLAT)/rsc_top --part-out $(VIEWS_FLAT)/rsc_part \
                    --constraints $(VIEWS_MODEL_DERATES)
VIEWS_MODEL_DIR = $(VIEWS_SELFTEST)/model

timing-model-selftest: views-platform
	@rm -rf $(VIEWS_MODEL_DIR)
	@mkdir -p $(VIEWS_MODEL_DIR)/good $(VIEWS_MODEL_DIR)/damaged $(VIEWS_MODEL_DIR)/driven \
	    $(VIEWS_MODEL_DIR)/late_only $(VIEWS_MODEL_DIR)/underated $(VIEWS_MODEL_DIR)/derates
	env MODEL_PLATFORM=$(VIEWS_PLATFORM) MODEL_CASE=$(VIEWS_FLAT) MODEL_OUT=$(VIEWS_MODEL_DIR) \
	    MODEL_VIEWS=$(VIEWS_ROOT)/flow/views \
	    sta -no_splash -exit $(VIEWS_CASES)/timing_model/small_model.tcl > $(VIEWS_SELFTEST)/small_model.log 2>&1
	env PORT_LEVEL=rsc_top PORT_SIDE=flat PORT_CORNER=slow PORT_WORK=$(VIEWS_MODEL_DIR)/derates \
	    PORT_RESULT=$(VIEWS_MODEL_DIR)/derates/derated.tsv PORT_RESULT_UNDERATED=$(VIEWS_MODEL_DIR)/derates/underated.tsv \
	    PORT_PLATFORM=$(VIEWS_PLATFORM) PORT_OUT=$(VIEWS_FLAT)/rsc_top PORT_PART_OUT=$(VIEWS_FLAT)/rsc_part \
	    PORT_ASYNCHRONOUS="$(VIEWS_ASYNCHRONOUS_rsc_top)" PORT_DERATES=$(VIEWS_MODEL_DERATES) \
	    sta -no_splash -exit $(VIEWS_ROOT)/scripts/port_timing.tcl > $(VIEWS_SELFTEST)/small_derates.log 2>&1
	for case in good driven; do \
	    python3 $(VIEWS_ROOT)/flow/views/early_view.py --late $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow.lib \
	        --arrivals $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow_arrivals.txt --library rsc_top_early \
	        --out $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow_early.lib || exit 1; \
	done
	cp $(VIEWS_MODEL_DIR)/good/rsc_top_slow.lib $(VIEWS_MODEL_DIR)/good/rsc_top_slow_early.lib $(VIEWS_MODEL_DIR)/underated/
	for case in good driven; do \
	    python3 $(VIEWS_ROOT)/flow/views/derate_view.py \
	        --late $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow.lib --early $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow_early.lib \
	        --derated $(VIEWS_MODEL_DIR)/derates/derated.tsv --underated $(VIEWS_MODEL_DIR)/derates/underated.tsv \
	        --out-late $(VIEWS_MODEL_DIR)/derates/late.lib --out-early $(VIEWS_MODEL_DIR)/derates/early.lib || exit 1; \
	    mv $(VIEWS_MODEL_DIR)/derates/late.lib $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow.lib; \
	    mv $(VIEWS_MODEL_DIR)/derates/early.lib $(VIEWS_MODEL_DIR)/$$case/rsc_top_slow_early.lib; \
	done
	python3 $(VIEWS_CASES)/timing_model/damage_model.py $(VIEWS_MODEL_DIR)/good/rsc_top_slow.lib \
	    $(VIEWS_MODEL_DIR)/damaged/rsc_top_slow.lib \
	    $(VIEWS_MODEL_DIR)/good/rsc_top_slow_early.lib $(VIEWS_MODEL_DIR)/damaged/rsc_top_slow_early.lib
	cp $(VIEWS_MODEL_DIR)/good/rsc_top_slow.lib $(VIEWS_MODEL_DIR)/late_only/
	$(call views_expect,model_good,PASS  timing_model rsc_top slow,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/good --work $(VIEWS_MODEL_DIR)/good,pass)
	$(call views_expect,model_damaged,input setup bank_rd_data\[3\] rise on clk_core +40.0 ps,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/damaged --work $(VIEWS_MODEL_DIR)/damaged,fail)
	$(call views_text,model_damaged,clock to output late llc_rsp_valid\[5\] rise on clk_core -40)
	$(call views_text,model_damaged,clock to output early llc_rsp_valid\[4\] rise on clk_core +39.9 ps)
	$(call views_text,model_damaged,missing from the model: input hold cfg_wdata)
	$(call views_expect,model_driven,arcs differ by more than 10 ps,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/driven --work $(VIEWS_MODEL_DIR)/driven,fail)
	$(call views_expect,model_underated,clock to output late .* on clk_core -,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/underated --work $(VIEWS_MODEL_DIR)/underated,fail)
	$(call views_text,model_underated,arcs differ by more than 10 ps)
	$(call views_expect,model_no_derates,cannot check: .*has no On-chip variation section,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/good --work $(VIEWS_MODEL_DIR)/no_derates \
	        --constraints $(VIEWS_CASES)/own_flat/good.sdc,fail)
	$(call views_expect,model_late_only,cannot check: .*no file .*rsc_top_slow_early.lib,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/late_only --work $(VIEWS_MODEL_DIR)/late_only,fail)
	$(call views_expect,model_missing,cannot check,\
	    $(VIEWS_MODEL_SMALL) --models $(VIEWS_MODEL_DIR)/missing --work $(VIEWS_MODEL_DIR)/missing,fail)
	@echo "timing-model-selftest: PASS"
