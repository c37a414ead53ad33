# BACK END
# Stages after detailed placement, each from the checkpoint of the one before
# it. The pattern rule of the placement flow runs them, and the final stage,
# whose script has another name, has a rule of its own.
FLOW_FINAL_DEF := $(FLOW_DIR)/final.def
FLOW_FINAL_GDS := $(FLOW_DIR)/final.gds
FLOW_FINAL_NETLIST := $(FLOW_DIR)/final.v
BACKEND_CONSTRAINTS := $(FUNC_SDC) constraints/$(TOP)_crossings.tcl

.PHONY: cts route layout clock-report legality-slack ir-sources final-picture

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/detail_route.odb
layout: $(FLOW_FINAL_DEF) $(FLOW_FINAL_GDS)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/detail_place.odb $(BACKEND_CONSTRAINTS)
$(FLOW_DIR)/scan_order.odb: $(FLOW_DIR)/cts.odb $(BACKEND_CONSTRAINTS)
$(FLOW_DIR)/repair_timing.odb: $(FLOW_DIR)/scan_order.odb $(BACKEND_CONSTRAINTS)
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/repair_timing.odb $(BACKEND_CONSTRAINTS) $(PNR_HOOKS)
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/global_route.odb $(BACKEND_CONSTRAINTS)
$(FLOW_DIR)/clock_nets.odb: $(FLOW_DIR)/detail_route.odb $(BACKEND_CONSTRAINTS)
$(FLOW_DIR)/clock_vt.odb: $(FLOW_DIR)/clock_nets.odb $(BACKEND_CONSTRAINTS)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/clock_vt.odb $(BACKEND_CONSTRAINTS) $(PNR_HOOKS)
$(FLOW_DIR)/vt_swap.odb: $(FLOW_DIR)/eco.odb $(BACKEND_CONSTRAINTS)

$(FLOW_DIR)/final.odb: flow/finish.tcl $(FLOW_SCRIPTS) $(FLOW_DIR)/vt_swap.odb $(BACKEND_CONSTRAINTS)
	@echo "flow: final, log in $(FLOW_DIR)/final.log"
	@$(FLOW_ENV) $(PNR) $< > $(FLOW_DIR)/final.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final.log; exit 1; }

$(FLOW_FINAL_DEF) $(FLOW_FINAL_NETLIST) $(FLOW_DIR)/final_summary.rpt: $(FLOW_DIR)/final.odb ;
$(FLOW_DIR)/scan_order.txt $(FLOW_DIR)/scan_order_hops.rpt: $(FLOW_DIR)/scan_order.odb ;

# GDS MERGE
$(FLOW_FINAL_GDS): $(FLOW_FINAL_DEF) flow/gds.py
	@echo "flow: GDS merge, log in $(FLOW_DIR)/gds.log"
	@$(PYTHON) flow/gds.py --def $< --out $@ --platform $(FLOW_HOME)/platforms/asap7 > $(FLOW_DIR)/gds.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }

# CLOCK TARGETS
# Skew and insertion at SS on the final layout, against the plan's targets.
clock-report: $(FLOW_DIR)/final.odb
	@$(FLOW_ENV) CLOCK_STAGE=final $(PNR) flow/clock_report.tcl > $(FLOW_DIR)/final_clock.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/final_clock.log; exit 1; }
	@cat $(FLOW_DIR)/final_clock.rpt

# SPLIT-LEGALITY SLACK
# The plan's reserve for rev B on the split legality, at SS on the final
# layout.
legality-slack: $(FLOW_DIR)/final.odb
	@$(FLOW_ENV) LEGALITY_STAGE=final $(PNR) flow/legality_slack.tcl > $(FLOW_DIR)/final_legality.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/final_legality.log; exit 1; }
	@cat $(FLOW_DIR)/final_legality.rpt

# IR FEED POINTS
# The crossings of the chip's M8 straps with the final layout's M7 straps go
# into the sign-off configuration's [power.sources] table.
ir-sources: $(FLOW_FINAL_DEF)
	$(PYTHON) flow/ir_sources.py --def $(FLOW_FINAL_DEF) --toml $(CONFIG) --update

# The small picture of the final layout for the documents
final-picture: $(FLOW_FINAL_DEF)
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
		> $(FLOW_DIR)/final_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final_picture.log; exit 1; }
	$(PYTHON) flow/shrink_picture.py $(FLOW_DIR)/final.png doc/$(DOC_PICTURE_PREFIX)layout.png

# HAND-OFF VIEWS
# A timing view for each corner, each from a session of its own, and the
# LEF, SPEF, SDC of each mode, netlist and GDS of the final layout.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow fast typical
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib) $(VIEWS_DIR)/$(LEVEL).lef \
	$(VIEWS_DIR)/$(LEVEL)_shift.sdc $(VIEWS_DIR)/$(LEVEL).gds

.PHONY: views

views: $(VIEW_FILES)
	@$(PYTHON) checks/abstract_view.py --lef $(VIEWS_DIR)/$(LEVEL).lef --def $(FLOW_FINAL_DEF) --top $(LEVEL) \
		--liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib) --self-test

$(VIEWS_DIR)/$(LEVEL)_%.lib: flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_DIR)/final.odb $(BACKEND_CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $* timing view, log in $(VIEWS_DIR)/$*.log"
	@VIEW=$* $(FLOW_ENV) $(PNR) $< > $(VIEWS_DIR)/$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(LEVEL).lef: flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_DIR)/final.odb $(BACKEND_CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: LEF, SPEF, SDC and netlist, log in $(VIEWS_DIR)/physical.log"
	@VIEW=physical $(FLOW_ENV) $(PNR) $< > $(VIEWS_DIR)/physical.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/physical.log; exit 1; }

$(VIEWS_DIR)/$(LEVEL).spef $(VIEWS_DIR)/$(LEVEL)_func.sdc $(VIEWS_DIR)/$(LEVEL).v: $(VIEWS_DIR)/$(LEVEL).lef ;

$(VIEWS_DIR)/$(LEVEL)_shift.sdc: flow/views.tcl $(FLOW_SCRIPTS) $(FLOW_DIR)/final.odb constraints/$(TOP)_shift.sdc
	@mkdir -p $(VIEWS_DIR)
	@echo "views: scan shift SDC, log in $(VIEWS_DIR)/shift.log"
	@VIEW=shift $(FLOW_ENV) $(PNR) $< > $(VIEWS_DIR)/shift.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/shift.log; exit 1; }

$(VIEWS_DIR)/$(LEVEL).gds: $(FLOW_FINAL_GDS) flow/rename_gds.py
	@mkdir -p $(VIEWS_DIR)
	@if [ $(LEVEL) = $(TOP) ]; then cp $< $@; else $(PYTHON) flow/rename_gds.py $< $@ --cell $(TOP) --name $(LEVEL); fi
