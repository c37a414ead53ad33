TOP := gulbene_ctd
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# LEVELS
# The base level has three engines and builds in build/. The derivative is the
# same top with four engines, set by its design file's define, and builds in a
# folder of its own, so that neither level reads the other's files.
BASE_LEVEL := gulbene_ctd
DERIVATIVE := gulbene_ctd4
LEVEL ?= $(BASE_LEVEL)
ifeq ($(LEVEL),$(BASE_LEVEL))
BUILD := build
DESIGN := design.json
else
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
endif
CONFIG := signoff/$(LEVEL).toml

# KIT
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram7_64x28.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
KIT_RC := $(KIT_DIR)/setRC.tcl
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram7_64x28.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# SOURCES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(f"{name}={value}" for name, value in (json.load(open("$(DESIGN)")).get("defines") or {}).items()))')
FUNC_SDC := constraints/$(TOP)_func.sdc

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include checks/checks.mk
-include eco/revb.mk

# LAYOUT FILES
# The physical flow's include sets these; the defaults only name what is
# expected of it.
FLOW_PLACED_DEF ?= $(BUILD)/flow/detail_place.def
FLOW_PLACED_NETLIST ?= $(BUILD)/flow/detail_place.v
FLOW_FINAL_DEF ?= $(BUILD)/flow/final.def
FLOORPLAN_CHECK ?= $(PYTHON) flow/check_floorplan.py --def $(FLOW_PLACED_DEF)

# CHECKS
# Mutants and coverage run on the base alone in CI, since the derivative is
# built from the same modules. Sign-off judges them on both levels.
ifeq ($(LEVEL),$(BASE_LEVEL))
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
else
CI_SIGNOFF_CHECKS := lock,design,bench
endif
LAYOUT_STEPS := xprop-rtl synth eq place eq-placed early floorplan
SIGNOFF_SCRIPTS ?= project-checks floorplan clock-report legality-slack regular-bins

.PHONY: synth eq eq-placed bench early floorplan check check-level signoff signoff-level clean FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so a stage
# reruns on a change of content and never on a date alone.
# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; echo '$3'; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(DESIGN) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SS_LIBS) $(MACRO_LIBS) $(KIT_LEFS) $(KIT_RC) $(RTL_DEFINES))

# A netlist equal to the last one keeps its date, and its stamp takes that
# date too, so that the layout stages after it do not rerun.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@.last
	if [ -f $@ ]; then mv $@ $@.last; fi
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC))
	if [ -f $@.last ] && cmp -s $@ $@.last; then mv $@.last $@; touch -r $@ $<; echo "synthesis: netlist unchanged"; \
	else rm -f $@.last; fi
	cat $(SYNTH_DIR)/cells.rpt

# EQUIVALENCE
EQ_DIR := $(BUILD)/eq
EQ_INPUTS := $(RTL_FILES) $(EQ_TOOL_FILES) tools/tools.mk

eq: $(EQ_DIR)/synth/passed

$(EQ_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(EQ_INPUTS),$(SS_LIBS) $(MACRO_LIBS))

$(EQ_DIR)/synth/passed: $(EQ_DIR)/synth/inputs.sha256
	rm -f $@
	$(call check_equivalence,$(EQ_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,)
	touch $@

eq-placed: $(EQ_DIR)/placed/passed

$(EQ_DIR)/placed/inputs.sha256: $(FLOW_PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(FLOW_PLACED_NETLIST) $(EQ_INPUTS),$(SS_LIBS) $(MACRO_LIBS) $(PHYSICAL_CELLS))

$(EQ_DIR)/placed/passed: $(EQ_DIR)/placed/inputs.sha256
	rm -f $@
	$(call check_equivalence,$(EQ_DIR)/placed,$(FLOW_PLACED_NETLIST),$(SYNTH_DIR)/stages,$(PHYSICAL_CELLS))
	touch $@

# SIGN-OFF CHECKS
bench:
	signoff run $(CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out $(BUILD)/signoff-work/bench

early: $(FLOW_PLACED_DEF)
	signoff run $(CONFIG) --early $(FLOW_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff-work/early

floorplan: $(FLOW_PLACED_DEF)
	$(FLOORPLAN_CHECK)

# The two levels run side by side, each in its own build folder, and the
# derivative's log follows the base's.
CHECK_LOG_DIR := build/signoff-work/check

check:
	@mkdir -p $(CHECK_LOG_DIR)
	@( $(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) check-level > $(CHECK_LOG_DIR)/$(DERIVATIVE).log 2>&1; \
		echo $$? > $(CHECK_LOG_DIR)/$(DERIVATIVE).status ) & \
	$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) check-level; base=$$?; \
	wait; echo "check: level $(DERIVATIVE)"; cat $(CHECK_LOG_DIR)/$(DERIVATIVE).log; \
	derivative=$$(cat $(CHECK_LOG_DIR)/$(DERIVATIVE).status); \
	echo "check: $(BASE_LEVEL) $$([ $$base = 0 ] && echo passed || echo failed), $(DERIVATIVE) $$([ $$derivative = 0 ] && echo passed || echo failed)"; \
	test $$base = 0 && test $$derivative = 0

# The bench needs no layout, so it runs beside the layout steps, and its log
# follows theirs. A failed step does not stop the others, but for the steps
# that need the netlist or the placement it failed to make.
check-level:
	@mkdir -p $(BUILD)/signoff-work/check; \
	( $(MAKE) --no-print-directory bench > $(BUILD)/signoff-work/check/bench.log 2>&1; echo $$? > $(BUILD)/signoff-work/check/bench.status ) & \
	passed=0; failed=0; blocked=""; \
	for step in $(LAYOUT_STEPS); do \
		if [ -n "$$blocked" ]; then failed=$$((failed + 1)); echo "check: $$step not run after $$blocked failed"; continue; fi; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "check: $$step failed"; \
			case $$step in synth|place) blocked=$$step;; esac; fi; \
	done; \
	wait; cat $(BUILD)/signoff-work/check/bench.log; \
	if [ "$$(cat $(BUILD)/signoff-work/check/bench.status)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "check: bench failed"; fi; \
	echo "check: $(LEVEL) $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Both levels, one after the other, since one sign-off run takes most of the
# machine's memory. Each level's own scripts all run, and any that failed
# fails the level at the end. A script that failed on a miss listed in
# signoff/pending leaves a mark in $(CHECKS_DIR)/pending and is reported as
# pending instead, much as sign-off reports SIGNOFF OPEN. Both levels' pending
# scripts are repeated at the end.
signoff:
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) signoff-level
	@$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) signoff-level
	@cat build/signoff-work/pending build/$(DERIVATIVE)/signoff-work/pending

signoff-level: $(SYNTH_NETLIST) $(FLOW_FINAL_DEF) $(FLOW_FINAL_GDS)
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	@rm -rf $(CHECKS_DIR)/pending; mkdir -p $(BUILD)/signoff-work; failed=""; pending=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
		if $(MAKE) --no-print-directory $$script; then continue; fi; \
		if [ -f $(CHECKS_DIR)/pending/$$script ]; then pending="$$pending $$script"; else failed="$$failed $$script"; fi; \
	done; \
	echo "signoff: $(LEVEL) scripts pending:$${pending:- none}" | tee $(BUILD)/signoff-work/pending; \
	if [ -n "$$failed" ]; then echo "signoff: $(LEVEL) failed in$$failed"; exit 1; fi
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory signoff-revb

# DERIVATIVE TARGETS
# ctd4-TARGET makes TARGET for the four-engine level, as in ctd4-place.
ctd4-%:
	@$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) $*

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(BUILD)/signoff-work

FORCE:
