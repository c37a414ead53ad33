# REVISION B
# Rev B is a metal-only change of rev A's routed layout. Its RTL, model and
# testbench changes are the patch eco/revb.patch, which is applied to a copy
# of the sources in build/revb/source; rev A's own files never change. A
# derivative makes its rev B from its own rev A, in its own build folder
# (build/gulbene_ctd4/revb), with its own design file and sign-off file.
REVB_DIR := $(BUILD)/revb
REVB_SOURCE := $(REVB_DIR)/source
REVB_DESIGN := $(REVB_DIR)/design.json
REVB_PATCH := eco/revb.patch
REVB_CONFIG := signoff/$(LEVEL)_revb.toml
REVB_SYNTH_DIR := $(REVB_DIR)/synth
REVB_SYNTH_NETLIST := $(REVB_SYNTH_DIR)/$(TOP).v
REVB_RTL_FILES := $(addprefix $(REVB_SOURCE)/,$(RTL_FILES))

.PHONY: revb-source revb-synth

revb-source: $(REVB_DESIGN)
revb-synth: $(REVB_SYNTH_NETLIST)

# PATCHED COPY
# The copy's design description names the copy's files from the project's
# root, and every bench run takes the revision and the copy's cases. The
# copy holds the cases of both engine counts, since the check of the cases
# covers them all, and a bench reads those of its own.
define revb_design
import json
root = "$(REVB_SOURCE)/"
design = json.load(open("$(DESIGN)"))
bench = design["bench"]
design["files"] = [root + name for name in design["files"]]
design["model"] = root + design["model"]
bench["files"] = [root + name for name in bench["files"]]
bench["data"] = [root + name for name in bench["data"]]
bench["plusargs"] = [run + " +revision=b +case_dir=" + root + "tests/cases" for run in bench["plusargs"]]
json.dump(design, open("$(REVB_DESIGN)", "w"), indent=2)
endef
export revb_design

$(REVB_DIR)/source.sha256: FORCE
	$(call content_stamp,$@,design.json $(wildcard designs/*.json) $(REVB_PATCH) eco/revb.mk $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py),)

$(REVB_DESIGN): $(REVB_DIR)/source.sha256
	@rm -rf $(REVB_SOURCE) $(REVB_DESIGN)
	@mkdir -p $(REVB_SOURCE)/tests
	@cp -r rtl tb model design.json designs $(REVB_SOURCE)/
	@patch -p1 -s -d $(REVB_SOURCE) < $(REVB_PATCH)
	@echo "rev B: cases of the patched model, log in $(REVB_DIR)/cases.log"
	@cd $(REVB_SOURCE) && $(PYTHON) model/make_cases.py --revision b > ../cases.log 2>&1 || { tail -n 20 ../cases.log; exit 1; }
	@cd $(REVB_SOURCE) && $(PYTHON) model/make_cases.py --revision b --engines 4 >> ../cases.log 2>&1 || { tail -n 20 ../cases.log; exit 1; }
	@cd $(REVB_SOURCE) && $(PYTHON) model/make_cases.py --revision b --check >> ../cases.log 2>&1 || { tail -n 20 ../cases.log; exit 1; }
	@$(PYTHON) -c "$$revb_design"

# SYNTHESIS OF THE PATCHED RTL
# Equivalence of the rev B layout is proved against this netlist and the
# patched RTL. The layout itself comes from rev A's, not from this netlist.
$(REVB_SYNTH_NETLIST): RTL_FILES := $(REVB_RTL_FILES)
$(REVB_SYNTH_NETLIST): $(REVB_DESIGN) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@rm -rf $(REVB_SYNTH_DIR)
	@mkdir -p $(REVB_SYNTH_DIR)
	$(call synthesize,$(REVB_SYNTH_DIR),$(FUNC_SDC))

# METAL CHANGE
# The script starts from rev A's routed database and writes rev B's to a
# folder of its own. Rev A's files are only read.
REVB_FLOW_DIR := $(REVB_DIR)/flow
REVB_FINAL_DEF := $(REVB_FLOW_DIR)/final.def
REVB_FINAL_GDS := $(REVB_FLOW_DIR)/final.gds
REVB_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(REVB_FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FUNC_SDC) \
	FLOW_THREADS=$(THREADS) ECO_START=$(FLOW_DIR)/final.odb
ifneq ($(LEVEL),$(BASE_LEVEL))
REVB_ENV += FLOW_LEVEL=$(LEVEL)
endif

.PHONY: revb-layout revb-xor revb-checks revb-views signoff-revb

revb-layout: $(REVB_FINAL_DEF) $(REVB_FINAL_GDS)

$(REVB_FLOW_DIR)/final.odb: eco/revb.tcl $(FLOW_SCRIPTS) $(FLOW_DIR)/final.odb $(BACKEND_CONSTRAINTS)
	@mkdir -p $(REVB_FLOW_DIR)
	@echo "rev B: metal change, log in $(REVB_FLOW_DIR)/eco.log"
	@$(REVB_ENV) $(PNR) $< > $(REVB_FLOW_DIR)/eco.log 2>&1 || { tail -n 20 $(REVB_FLOW_DIR)/eco.log; exit 1; }

$(REVB_FINAL_DEF) $(REVB_FLOW_DIR)/final.v: $(REVB_FLOW_DIR)/final.odb ;

$(REVB_FINAL_GDS): $(REVB_FINAL_DEF) flow/gds.py
	@echo "rev B: GDS merge, log in $(REVB_FLOW_DIR)/gds.log"
	@$(PYTHON) flow/gds.py --def $< --out $@ --platform $(FLOW_HOME)/platforms/asap7 > $(REVB_FLOW_DIR)/gds.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(REVB_FLOW_DIR)/gds.log; exit 1; }

# XOR OF THE BASE LAYERS
revb-xor: $(FLOW_FINAL_GDS) $(REVB_FINAL_GDS)
	$(PYTHON) eco/xor.py $(FLOW_FINAL_GDS) $(REVB_FINAL_GDS) --self-test --jobs $(THREADS)

# PROJECT CHECKS OF REV B
# The checks that a metal change can move run on rev B's routed netlist: the
# four-state reset, the scan shift through rev A's chains, which the change
# keeps, and the split-legality slack of each engine.
REVB_CHECK_VARS := CHECKS_DIR=$(REVB_DIR)/checks FLOW_FINAL_DEF=$(REVB_FINAL_DEF) FLOW_FINAL_NETLIST=$(REVB_FLOW_DIR)/final.v

revb-checks: $(REVB_FINAL_DEF)
	@failed=""; \
	for check in xprop-layout scan-shift; do \
		$(MAKE) --no-print-directory $(REVB_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	$(REVB_ENV) LEGALITY_STAGE=final $(PNR) flow/legality_slack.tcl > $(REVB_FLOW_DIR)/final_legality.log 2>&1 \
		&& cat $(REVB_FLOW_DIR)/final_legality.rpt || { tail -n 20 $(REVB_FLOW_DIR)/final_legality.log; failed="$$failed legality-slack"; }; \
	if [ -n "$$failed" ]; then echo "revb-checks: $(LEVEL) failed in$$failed"; exit 1; fi; \
	echo "revb-checks: $(LEVEL) 3 passed"

# HAND-OFF VIEWS OF REV B
# Rev B changes only metal, so the chip takes its GDS and netlist in place of
# rev A's, under the level's cell name, and keeps rev A's other views.
REVB_VIEWS_DIR := $(REVB_FLOW_DIR)/views

revb-views: $(REVB_VIEWS_DIR)/$(LEVEL).gds $(REVB_VIEWS_DIR)/$(LEVEL).v

$(REVB_VIEWS_DIR)/$(LEVEL).gds: $(REVB_FINAL_GDS) flow/rename_gds.py
	@mkdir -p $(REVB_VIEWS_DIR)
	@if [ $(LEVEL) = $(TOP) ]; then cp $< $@; else $(PYTHON) flow/rename_gds.py $< $@ --cell $(TOP) --name $(LEVEL); fi

$(REVB_VIEWS_DIR)/$(LEVEL).v: $(REVB_FLOW_DIR)/final.v
	@mkdir -p $(REVB_VIEWS_DIR)
	@sed -e 's/^module $(TOP)\b/module $(LEVEL)/' $< > $@
	@test "$$(grep -c '^module $(LEVEL)\b' $@)" = 1 || { echo "revb-views: no module $(LEVEL) in $@"; rm -f $@; exit 1; }

# SIGN-OFF OF REV B
signoff-revb: $(REVB_DESIGN) $(REVB_SYNTH_NETLIST) $(REVB_FINAL_DEF) $(REVB_FINAL_GDS)
	signoff run $(REVB_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	@$(MAKE) --no-print-directory revb-xor
	@$(MAKE) --no-print-directory revb-checks
	@$(MAKE) --no-print-directory revb-views
