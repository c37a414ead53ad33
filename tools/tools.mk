# COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TCLSH ?= tclsh

# PLACE AND ROUTE
# Every layout stage is one script in a fresh session of the tool.
PNR := $(LAYPNR) -no_init -exit

# Repairs that take the tool's own options, sourced by the ECO stage
PNR_HOOKS := tools/hooks/repair.tcl

# Files of the equivalence job, for the stamps of the stages that use it
EQ_TOOL_FILES := tools/eqcheck.yaml tools/hooks/drop_outputs.tcl

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $1)))

# SYNTHESIS
# $(call synthesize,OUTPUT_DIR,SDC)
define synthesize
@echo "synthesis: $(TOP) with $2, log in $1/synth.log"
@SYNTH_TOP=$(TOP) SYNTH_OUT=$1 SYNTH_SDC=$2 SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RC=$(KIT_RC) $(GATESYN) tools/synth.tcl > $1/synth.log 2>&1 || { tail -n 20 $1/synth.log; exit 1; }
@grep -h "FLOW-040\|FLOW-042" $1/synth.log || true
endef

# SIMULATION
# Four-state runs. The simulator exits 1 on $error or a failed assertion.
# $(call simulate,WORK_DIR,TOP,FILE_LIST)
define simulate
@echo "simulation: $2, log in $1/sim.log"
@$(POPPY) sim -f $3 --top $2 --seed 1 -nospecify $(addprefix -D,$(RTL_DEFINES)) --build-threads $(THREADS) --cache $1/cache \
	> $1/sim.log 2>&1 || { tail -n 20 $1/sim.log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. The scan outputs are taken
# off both designs, since the chains exist only in the netlist.
EQ_WALL_S ?= 1200

# $(call check_equivalence,WORK_DIR,NETLIST,STAGES_DIR,IGNORED_CELLS)
define check_equivalence
@echo "equivalence: $2 against the RTL, log in $1/eqcheck.out"
@rm -rf $1/in $1/job.yaml $1/eqcheck.log $1/eqcheck.out $1/report.json
@mkdir -p $1/in
@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(addprefix -D,$(RTL_DEFINES)) --remove-port scan_out \
	--threads $(THREADS) --findings $1/in/findings.txt -o $1/in/ref.v $(RTL_FILES) > $1/ref.log 2>&1 \
	|| { tail -n 20 $1/ref.log; exit 1; }
@$(TCLSH) tools/hooks/drop_outputs.tcl $2 $1/in/net.v scan_out
@cp -r $3 $1/in/stages
@sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call yaml_list,$(SS_LIBS) $(MACRO_LIBS))|" \
	-e "s|@IGNORED@|$(call yaml_list,$4)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL_S@|$(EQ_WALL_S)|" \
	tools/eqcheck.yaml > $1/job.yaml
@cd "$$(realpath $1)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
@grep -h "Verdict" $1/eqcheck.out
endef
