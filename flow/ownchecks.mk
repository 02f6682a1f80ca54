# ============================================================================
# ownchecks.mk : project checks beside sign-off, and their self-test
# ============================================================================

OWN_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_TOP_OUT  ?= $(OWN_ROOT)/build/signoff/rsc_top
OWN_PART_OUT ?= $(OWN_ROOT)/build/signoff/rsc_part
OWN_WORK     ?= $(OWN_ROOT)/build/own_checks
OWN_PART_PLACED ?= $(OWN_ROOT)/build/rsc_part/results/asap7/rsc_part/base/3_3_place_gp.odb
OWN_TIMEOUT  ?= 1800
OWN_STA       = timeout $(OWN_TIMEOUT) sta -threads 2 -no_splash -exit

.PHONY: own-checks own-checks-selftest flat-timing clock-tree slvt-share outline-check

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call own_session,log,script,verdict,variables)
# A session passes only with exit 0 and its PASS line, so a crash, a time-out
# or a script that stops early is a failure.
define own_session
log=$(OWN_WORK)/$(1).log; \
env $(4) FLAT_WORK=$(OWN_WORK) $(OWN_STA) $(OWN_ROOT)/scripts/$(2) > $$log 2>&1; result=$$?; \
grep -v '^Warning' $$log; \
if [ $$result -ne 0 ] || ! grep -q "^PASS  $(3)\$$" $$log; then \
    status=1; grep -q '^FAIL' $$log || echo "FAIL  $(3): session ended with exit $$result, see $$log"; fi
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Flat timing in every mode at both corners, one corner per session
flat-timing:
	@mkdir -p $(OWN_WORK)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    $(call own_session,flat_$${mode}_$${corner},flat_timing.tcl,flat_timing $$mode $$corner,\
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(OWN_TOP_OUT) FLAT_PART_OUT=$(OWN_PART_OUT)); \
	done; done; \
	echo; grep -h '^flat_timing ' $(OWN_WORK)/flat_*_*.log; \
	if [ $$status -eq 0 ]; then echo "PASS  flat-timing"; else echo "FAIL  flat-timing"; fi; \
	exit $$status

clock-tree:
	@mkdir -p $(OWN_WORK)
	@status=0; \
	for corner in slow fast; do \
	    $(call own_session,clock_tree_$${corner},clock_tree.tcl,clock_tree $$corner,\
	        FLAT_CORNER=$$corner FLAT_TOP_OUT=$(OWN_TOP_OUT) FLAT_PART_OUT=$(OWN_PART_OUT)); \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS  clock-tree"; else echo "FAIL  clock-tree"; fi; \
	exit $$status

slvt-share:
	@status=0; \
	python3 $(OWN_ROOT)/scripts/slvt_share.py --level rsc_part --netlist $(OWN_PART_OUT)/layout/final.v || status=1; \
	python3 $(OWN_ROOT)/scripts/slvt_share.py --level rsc_top --netlist $(OWN_TOP_OUT)/layout/final.v || status=1; \
	exit $$status

outline-check:
	python3 $(OWN_ROOT)/scripts/check_outline.py --level rsc_part $(OWN_PART_OUT)/layout/final.odb \
	    --placed rsc_part $(OWN_PART_PLACED) \
	    --level rsc_top $(OWN_TOP_OUT)/layout/final.odb

# Every check runs, and any failure fails the whole. The views' checks
# (views.mk) hold the hand-off views to the layout.
own-checks:
	@status=0; \
	for check in slvt-share outline-check flat-timing clock-tree \
	             abstract-check timing-model-check-part timing-model-check; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

OWN_SELFTEST = $(OWN_WORK)/selftest
OWN_CASES    = $(OWN_ROOT)/tests/cases
OWN_FLAT     = $(OWN_CASES)/own_flat
OWN_LEF      = $(OWN_ROOT)/build/platform/asap7/lef
OWN_SMALL    = FLAT_WORK=$(OWN_SELFTEST) FLAT_CORNER=slow FLAT_SDC=$(OWN_FLAT)/good.sdc \
               FLAT_TOP_OUT=$(OWN_FLAT)/rsc_top FLAT_PART_OUT=$(OWN_FLAT)/rsc_part

# $(call own_expect,name,expected text,command,fail or pass)
define own_expect
	@$(3) > $(OWN_SELFTEST)/$(1).log 2>&1; result=$$?; \
	if [ "$(4)" = fail ] && [ $$result -eq 0 ]; then \
	    echo "own-checks-selftest: $(1) passed, expected a failure"; exit 1; fi; \
	if [ "$(4)" = pass ] && [ $$result -ne 0 ]; then \
	    echo "own-checks-selftest: $(1) failed, expected a pass"; exit 1; fi; \
	grep -q -- "$(2)" $(OWN_SELFTEST)/$(1).log || \
	    { echo "own-checks-selftest: $(1) without '$(2)'"; exit 1; }; \
	echo "own-checks-selftest: $(1) $(if $(filter pass,$(4)),passes,fails) with '$(2)'"

endef

# $(call own_text,name,expected text) on a log written before
define own_text
	@grep -q -- "$(2)" $(OWN_SELFTEST)/$(1).log || \
	    { echo "own-checks-selftest: $(1) without '$(2)'"; exit 1; }
	@echo "own-checks-selftest: $(1) also with '$(2)'"

endef

own-checks-selftest:
	@mkdir -p $(OWN_SELFTEST)
	$(call own_expect,slvt_heavy,FAIL  slvt_share  rsc_part: 42.9% SLVT,\
	    python3 $(OWN_ROOT)/scripts/slvt_share.py --level rsc_part --netlist $(OWN_CASES)/own_slvt_heavy.v,fail)
	$(call own_expect,slvt_missing,FAIL  slvt_share  rsc_part: no netlist,\
	    python3 $(OWN_ROOT)/scripts/slvt_share.py --level rsc_part --netlist $(OWN_SELFTEST)/missing.v,fail)
	$(call own_expect,outline_grown,FAIL  rsc_part die_width,\
	    python3 $(OWN_ROOT)/scripts/check_outline.py --level rsc_part $(OWN_CASES)/own_outline_grown.def \
	        --lef $(OWN_LEF)/asap7_tech_1x_201209.lef --lef $(OWN_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	        --lef $(OWN_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,fail)
	$(call own_text,outline_grown,FAIL  rsc_part die_height)
	$(call own_text,outline_grown,FAIL  rsc_part utilization)
	$(call own_expect,outline_placed,utilization     0.03% placed,\
	    python3 $(OWN_ROOT)/scripts/check_outline.py --level rsc_part $(OWN_CASES)/own_outline_grown.def \
	        --placed rsc_part $(OWN_CASES)/own_outline_grown.def \
	        --lef $(OWN_LEF)/asap7_tech_1x_201209.lef --lef $(OWN_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	        --lef $(OWN_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,fail)
	$(call own_expect,outline_missing,cannot check: no database,\
	    python3 $(OWN_ROOT)/scripts/check_outline.py --level rsc_part $(OWN_SELFTEST)/missing.odb,fail)
	$(call own_expect,flat_good,PASS  flat_timing func slow,\
	    env $(OWN_SMALL) FLAT_MODE=func $(OWN_STA) $(OWN_ROOT)/scripts/flat_timing.tcl,pass)
	$(call own_expect,flat_setup,FAIL  flat_timing func slow: setup WNS,\
	    env $(OWN_SMALL) FLAT_MODE=func FLAT_SDC=$(OWN_FLAT)/tight.sdc $(OWN_STA) $(OWN_ROOT)/scripts/flat_timing.tcl,fail)
	$(call own_expect,flat_unconstrained,8 unconstrained endpoints,\
	    env $(OWN_SMALL) FLAT_MODE=func FLAT_SDC=$(OWN_FLAT)/loose.sdc $(OWN_STA) $(OWN_ROOT)/scripts/flat_timing.tcl,fail)
	$(call own_expect,flat_no_spef,timed without parasitics,\
	    env $(OWN_SMALL) FLAT_MODE=func FLAT_NO_SPEF=1 $(OWN_STA) $(OWN_ROOT)/scripts/flat_timing.tcl,fail)
	$(call own_expect,flat_no_corner,no file .*FF.spef,\
	    env $(OWN_SMALL) FLAT_MODE=func FLAT_CORNER=fast $(OWN_STA) $(OWN_ROOT)/scripts/flat_timing.tcl,fail)
	$(call own_expect,flat_black_box,not linked to the rsc_part netlist,\
	    env $(OWN_SMALL) FLAT_MODE=func FLAT_PART_OUT=$(OWN_FLAT)/rsc_top_skewed \
	        $(OWN_STA) $(OWN_ROOT)/scripts/flat_timing.tcl,fail)
	$(call own_expect,clock_balanced,PASS  clock_tree slow,\
	    env $(OWN_SMALL) $(OWN_STA) $(OWN_ROOT)/scripts/clock_tree.tcl,pass)
	$(call own_expect,clock_skewed,ps from the partitions,\
	    env $(OWN_SMALL) FLAT_TOP_OUT=$(OWN_FLAT)/rsc_top_skewed $(OWN_STA) $(OWN_ROOT)/scripts/clock_tree.tcl,fail)
	@echo "own-checks-selftest: PASS"

# ----------------------------------------------------------------------------
# Hold and setup margins from flat timing
# ----------------------------------------------------------------------------

# hold_margin.py compares the top's own timing with flat timing pin by pin
# (files of scripts/hold_compare.tcl). Its self-test runs it on small
# written files: the good pair must give the worst llc_ difference, and a
# flat file that lacks a pin or has an unparsed line must fail.
MARGIN_CASES = $(OWN_ROOT)/tests/cases/hold_margin
MARGIN_SELFTEST = $(OWN_WORK)/selftest

.PHONY: hold-margin-selftest
hold-margin-selftest:
	@mkdir -p $(MARGIN_SELFTEST)
	$(call own_expect,margin_good,^llc_ *1 *-6.0,\
	    python3 $(OWN_ROOT)/scripts/hold_margin.py --top $(MARGIN_CASES)/top.txt --flat $(MARGIN_CASES)/flat.txt,pass)
	$(call own_expect,margin_missing,FAIL  hold-margin: 1 pins are in one file only,\
	    python3 $(OWN_ROOT)/scripts/hold_margin.py --top $(MARGIN_CASES)/top.txt --flat $(MARGIN_CASES)/flat_missing.txt,fail)
	$(call own_expect,margin_unparsed,FAIL  hold-margin: .*unparsed line,\
	    python3 $(OWN_ROOT)/scripts/hold_margin.py --top $(MARGIN_CASES)/top.txt --flat $(MARGIN_CASES)/flat_unparsed.txt,fail)
	$(call own_expect,margin_no_side,FAIL  hold-margin: give one of --part and --top,\
	    python3 $(OWN_ROOT)/scripts/hold_margin.py --flat $(MARGIN_CASES)/flat.txt,fail)
	@echo "hold-margin-selftest: PASS"

# ----------------------------------------------------------------------------
# Instance count
# ----------------------------------------------------------------------------

INSTANCE_WORK     ?= $(OWN_ROOT)/build/instance_count
INSTANCE_PART_ODB ?= $(OWN_ROOT)/build/rsc_part/results/asap7/rsc_part/eco/6_final.odb
INSTANCE_TOP_ODB  ?= $(OWN_ROOT)/build/rsc_top/results/asap7/rsc_top/eco/6_final.odb
INSTANCE_COUNT     = timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -python \
                     $(OWN_ROOT)/scripts/count_instances.py
INSTANCE_CASES     = $(OWN_ROOT)/tests/cases/count_instances
INSTANCE_SELFTEST  = $(INSTANCE_WORK)/selftest
INSTANCE_EXPECTED  = sequential:4 clock:6 hold:2 repeater:6 logic:5 macro:1 tap:2 fill:3

.PHONY: instance-count instance-count-selftest

# $(call instance_session,level,database)
# OpenROAD aborts on a damaged database before the script can report it,
# so a session without its PASS line is a failure.
define instance_session
log=$(INSTANCE_WORK)/$(1).log; \
$(INSTANCE_COUNT) --odb $(2) --level $(1) --out $(INSTANCE_WORK)/$(1).json > $$log 2>&1; result=$$?; \
cat $$log; \
if [ $$result -ne 0 ] || ! grep -q "^PASS  instance-count $(1)\$$" $$log; then \
    status=1; grep -q '^FAIL' $$log || echo "FAIL  instance-count $(1): session ended with exit $$result, see $$log"; fi
endef

instance-count:
	@mkdir -p $(INSTANCE_WORK)
	@status=0; \
	$(call instance_session,rsc_part,$(INSTANCE_PART_ODB)); \
	$(call instance_session,rsc_top,$(INSTANCE_TOP_ODB)); \
	exit $$status

# $(call instance_expect,name,expected text,database,fail or pass)
define instance_expect
	@$(INSTANCE_COUNT) --odb $(3) --level $(1) --out $(INSTANCE_SELFTEST)/$(1).json \
	    > $(INSTANCE_SELFTEST)/$(1).log 2>&1; result=$$?; \
	if [ "$(4)" = fail ] && [ $$result -eq 0 ]; then \
	    echo "instance-count-selftest: $(1) passed, expected a failure"; exit 1; fi; \
	if [ "$(4)" = pass ] && [ $$result -ne 0 ]; then \
	    echo "instance-count-selftest: $(1) failed, expected a pass"; exit 1; fi; \
	grep -q -- "$(2)" $(INSTANCE_SELFTEST)/$(1).log || \
	    { echo "instance-count-selftest: $(1) without '$(2)'"; exit 1; }; \
	echo "instance-count-selftest: $(1) $(if $(filter pass,$(4)),passes,fails) with '$(2)'"

endef

# Test databases are written from the DEF cases on the installed platform
# LEFs, so the self-test needs no flow run.
instance-count-selftest:
	@mkdir -p $(INSTANCE_SELFTEST)
	@for name in good bad empty; do \
	    env FLOW_HOME=$(FLOW_HOME) CASE_DEF=$(INSTANCE_CASES)/$$name.def CASE_ODB=$(INSTANCE_SELFTEST)/$$name.odb \
	        openroad -no_init -no_splash -exit $(INSTANCE_CASES)/write_case.tcl \
	        > $(INSTANCE_SELFTEST)/write_$$name.log 2>&1 || \
	        { echo "instance-count-selftest: no $$name database, see $(INSTANCE_SELFTEST)/write_$$name.log"; exit 1; }; \
	done
	$(call instance_expect,good,PASS  instance-count good,$(INSTANCE_SELFTEST)/good.odb,pass)
	@for expected in $(INSTANCE_EXPECTED) total:24; do \
	    grep -Eq "^$${expected%:*} +$${expected#*:} " $(INSTANCE_SELFTEST)/good.log || \
	        { echo "instance-count-selftest: good without $${expected%:*} $${expected#*:}"; exit 1; }; \
	done
	@python3 -c 'import json, sys; kinds = json.load(open(sys.argv[1]))["kinds"]; \
	    sys.exit(any(kinds[pair.split(":")[0]]["instances"] != int(pair.split(":")[1]) for pair in sys.argv[2:]))' \
	    $(INSTANCE_SELFTEST)/good.json $(INSTANCE_EXPECTED) || \
	    { echo "instance-count-selftest: good.json differs from $(INSTANCE_EXPECTED)"; exit 1; }
	@echo "instance-count-selftest: good counts $(INSTANCE_EXPECTED) total:24 in its table and JSON"
	$(call instance_expect,unknown,FAIL  instance-count unknown: master MYSTERYx1_ASAP7_75t_R matches no rule,$(INSTANCE_SELFTEST)/bad.odb,fail)
	$(call instance_expect,empty,FAIL  instance-count empty: no instances in,$(INSTANCE_SELFTEST)/empty.odb,fail)
	$(call instance_expect,missing,FAIL  instance-count missing: no database,$(INSTANCE_SELFTEST)/missing.odb,fail)
	$(call instance_expect,unreadable,FAIL  instance-count unreadable: cannot read .*not an OpenDB database,$(INSTANCE_CASES)/good.def,fail)
	@echo "PASS  instance-count-selftest"
