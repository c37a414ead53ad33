# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_MACRO_MODELS := tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x32.sv
CHECK_RTL_MODELS := $(CHECK_MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv
FLOW_FINAL_NETLIST ?= $(basename $(FLOW_FINAL_DEF)).v

# The layout checks read the routed block by default. CHECK_LAYOUT=placed
# points them at the placed one.
CHECK_LAYOUT ?= final
CHECK_DEF = $(if $(filter placed,$(CHECK_LAYOUT)),$(FLOW_PLACED_DEF),$(FLOW_FINAL_DEF))
CHECK_NETLIST = $(if $(filter placed,$(CHECK_LAYOUT)),$(FLOW_PLACED_NETLIST),$(FLOW_FINAL_NETLIST))

# The chains are stitched on the placement and ordered again on the clock
# tree, so each layout has its own chain file.
SCAN_CHAIN_FILE = $(if $(filter placed,$(CHECK_LAYOUT)),$(BUILD)/flow/scan_chains.txt,$(BUILD)/flow/scan_order.txt)
PROJECT_CHECKS := xprop-rtl xprop-synth xprop-layout scan-shift slvt-share spares hold-buffers

.PHONY: project-checks $(PROJECT_CHECKS) regular-bins

# $(call check_simulation,WORK_DIR,TOP,FILES)
define check_simulation
@$(if $(value simulate),true,echo "checks: tools/tools.mk defines no simulate command"; exit 1)
@printf '%s\n' $3 > $1/files.f
$(call simulate,$1,$2,$1/files.f)
endef

# $(call reset_xprop,NAME,DESIGN_FILES)
define reset_xprop
@rm -rf $(CHECKS_DIR)/$1
@mkdir -p $(CHECKS_DIR)/$1
$(call check_simulation,$(CHECKS_DIR)/$1,reset_xprop_tb,$2 checks/reset_xprop_tb.sv)
@grep '^xprop ' $(CHECKS_DIR)/$1/sim.log
@grep -q '^XPROP PASS' $(CHECKS_DIR)/$1/sim.log || { echo "reset_xprop $1: FAIL"; exit 1; }
@echo "reset_xprop $1: PASS"
endef

# $(call cell_models,WORK_DIR,NETLIST)
define cell_models
@mkdir -p $1
@$(PYTHON) checks/cell_models.py --netlist $2 --out $1/cells.v
endef

project-checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "project-checks: $$check failed"; fi; \
	done; \
	echo "project-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FOUR-STATE RESET
xprop-rtl:
	$(call reset_xprop,xprop_rtl,$(RTL_FILES) $(CHECK_RTL_MODELS))

xprop-synth: $(SYNTH_NETLIST)
	$(call cell_models,$(CHECKS_DIR)/models_synth,$(SYNTH_NETLIST))
	$(call reset_xprop,xprop_synth,$(SYNTH_NETLIST) $(CHECKS_DIR)/models_synth/cells.v $(CHECK_MACRO_MODELS))

xprop-layout: $(CHECK_NETLIST)
	$(call cell_models,$(CHECKS_DIR)/models_$(CHECK_LAYOUT),$(CHECK_NETLIST))
	$(call reset_xprop,xprop_$(CHECK_LAYOUT),$(CHECK_NETLIST) $(CHECKS_DIR)/models_$(CHECK_LAYOUT)/cells.v $(CHECK_MACRO_MODELS))

# SCAN SHIFT
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift_$(CHECK_LAYOUT)
SCAN_SHIFT_FILES = $(CHECK_NETLIST) $(SCAN_SHIFT_DIR)/cells.v $(CHECK_MACRO_MODELS) $(SCAN_SHIFT_DIR)/scan_chain_probe.sv \
	checks/scan_shift_tb.sv

scan-shift: $(CHECK_NETLIST) $(SCAN_CHAIN_FILE)
	@rm -rf $(SCAN_SHIFT_DIR)
	$(call cell_models,$(SCAN_SHIFT_DIR),$(CHECK_NETLIST))
	@$(PYTHON) checks/scan_shift.py prepare --chains $(SCAN_CHAIN_FILE) --netlist $(CHECK_NETLIST) \
		--probe $(SCAN_SHIFT_DIR)/scan_chain_probe.sv
	$(call check_simulation,$(SCAN_SHIFT_DIR),scan_shift_tb,$(SCAN_SHIFT_FILES))
	@$(PYTHON) checks/scan_shift.py check --chains $(SCAN_CHAIN_FILE) --log $(SCAN_SHIFT_DIR)/sim.log --self-test

# LAYOUT FIGURES
slvt-share: $(CHECK_DEF)
	@$(PYTHON) checks/slvt_share.py $(CHECK_DEF) --self-test

spares: $(CHECK_DEF) $(SCAN_CHAIN_FILE)
	@$(PYTHON) checks/spares.py $(CHECK_DEF) --chains $(SCAN_CHAIN_FILE) --self-test

# Hold buffers on the scan hops, at most 500 since release 1.1
hold-buffers: $(CHECK_DEF)
	@$(PYTHON) checks/hold_buffers.py $(CHECK_DEF) --limit 500 --self-test

# REGULAR BINS
# The workload run's log comes from the level's sign-off run. The model's bin
# log of the same case gives each engine's bins by kind.
LEVEL_ENGINES := $(or $(patsubst CTD_ENGINES=%,%,$(filter CTD_ENGINES=%,$(RTL_DEFINES))),3)
WORKLOAD_CASE := $(if $(wildcard tests/cases/workload_e$(LEVEL_ENGINES)),workload_e$(LEVEL_ENGINES),workload)
WORKLOAD_LOG ?= build/signoff/$(LEVEL)/bench/run.test=workload.log
REGULAR_BINS_DIR := $(CHECKS_DIR)/regular_bins
REGULAR_BINS_KEY := $(if $(filter $(BASE_LEVEL),$(LEVEL)),,ctd4_)regular_bins

# The script exits with 1 when the rate is missed and 2 when it could not
# measure it. A miss with the level's row in signoff/pending leaves a mark in
# $(CHECKS_DIR)/pending, which the level's sign-off reports as pending. A row
# left there after the rate is met fails, as sign-off's own rows do.
regular-bins:
	@rm -rf $(REGULAR_BINS_DIR) $(CHECKS_DIR)/pending/regular-bins
	@mkdir -p $(REGULAR_BINS_DIR)
	@$(PYTHON) model/make_cases.py --bins $(REGULAR_BINS_DIR)/workload.bins $(WORKLOAD_CASE)
	@$(PYTHON) checks/regular_bins.py --level $(LEVEL) --engines $(LEVEL_ENGINES) --log '$(WORKLOAD_LOG)' \
		--bins $(REGULAR_BINS_DIR)/workload.bins --self-test; status=$$?; \
	if grep -q '^$(REGULAR_BINS_KEY)[[:space:]]' signoff/pending; then listed=1; else listed=0; fi; \
	if [ $$status = 1 ] && [ $$listed = 1 ]; then \
		mkdir -p $(CHECKS_DIR)/pending; touch $(CHECKS_DIR)/pending/regular-bins; \
		echo "regular-bins: the miss is listed in signoff/pending as $(REGULAR_BINS_KEY)"; fi; \
	if [ $$status = 0 ] && [ $$listed = 1 ]; then \
		echo "regular-bins: the rate is met, so the row $(REGULAR_BINS_KEY) in signoff/pending must be removed"; exit 1; fi; \
	exit $$status
