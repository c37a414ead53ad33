# PLACEMENT FLOW
# Stages run in order, each from the checkpoint of the one before it, and
# each writes its database, a DEF and a log to the flow's build folder.
FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SETTINGS := flow/settings.tcl $(if $(filter $(BASE_LEVEL),$(LEVEL)),,flow/levels/$(LEVEL).tcl)
FLOW_SCRIPTS := $(FLOW_SETTINGS) flow/common.tcl
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(LEVEL) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_THREADS=$(THREADS)
OPENROAD ?= openroad

FLOW_PLACED_DEF := $(FLOW_DIR)/detail_place.def
FLOW_PLACED_NETLIST := $(FLOW_DIR)/detail_place.v
FLOORPLAN_CHECK := FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_floorplan.py --def $(FLOW_PLACED_DEF) --swapped $(FLOW_DIR)/scan_swap.def \
	--chains $(FLOW_DIR)/scan_chains.txt --settings $(FLOW_SETTINGS) --self-test

.PHONY: place layout-picture

place: $(FLOW_PLACED_DEF)

$(FLOW_DIR)/floorplan.odb: $(FLOW_NETLIST)
$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/taps.odb
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan_swap.odb $(FUNC_SDC) constraints/$(TOP)_crossings.tcl
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/spares.odb
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/scan_stitch.odb $(FUNC_SDC) constraints/$(TOP)_crossings.tcl

$(FLOW_DIR)/%.odb: flow/%.tcl $(FLOW_SCRIPTS)
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $*, log in $(FLOW_DIR)/$*.log"
	@$(FLOW_ENV) $(PNR) $< > $(FLOW_DIR)/$*.log 2>&1 || { tail -n 20 $(FLOW_DIR)/$*.log; exit 1; }

# Files that a stage writes beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;
$(FLOW_PLACED_NETLIST) $(FLOW_DIR)/detail_place_timing.rpt: $(FLOW_DIR)/detail_place.odb ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_stitch.odb ;

# The picture for the documents is drawn by the open tool from the DEF. A
# derivative's pictures carry its level's name.
DOC_PICTURE_PREFIX := $(if $(filter $(BASE_LEVEL),$(LEVEL)),,$(LEVEL)_)

layout-picture: $(FLOW_PLACED_DEF)
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE=$(FLOW_DIR)/placed_layout.png $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	$(PYTHON) flow/shrink_picture.py $(FLOW_DIR)/placed_layout.png doc/$(DOC_PICTURE_PREFIX)placed_layout.png
