# Tool commands and options

# Thread counts
SYNTH_THREADS := 8
PNR_THREADS   := 8

# Synthesis: $(call synthesize,LEVEL,OUT,FILES,PARAMETERS)
SYNTH := gatesyn
synthesize = FLOW_LEVEL=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMS="$(4)" \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# Place and route: $(call place_route,LEVEL,BUILD,SCRIPT)
PNR := laypnr
place_route = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) $(PNR) -no_init -threads $(PNR_THREADS) -exit $(3)

# Hand-off views and their read-back, on four threads: $(call handoff_session,LEVEL,BUILD,SCRIPT)
HANDOFF_THREADS := 4
handoff_session = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) $(PNR) -no_init -threads $(HANDOFF_THREADS) -exit $(3)

# Simulator: $(call simulate,FILE_LIST,TOP,SEED)
SIM := poppy
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Netlist simulation, four-state from X with the cells' specify blocks off:
# $(call simulate_netlist,FILE_LIST,TOP,SEED,INCLUDE_DIRS,DEFINES)
SIM_THREADS := 4
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) $(addprefix +incdir+,$(4)) $(addprefix +define+,$(5))

# Equivalence checker
EQUIV         := eqcheck
EQUIV_THREADS := 8
EQUIV_BUDGET  := 600

# Reference of the RTL without some outputs: $(call reference,TOP,OUT,FILES,PARAMETERS,REMOVED OUTPUTS,LIBERTY)
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix -G ,$(4)) \
	$(addprefix --remove-port ,$(5)) --findings $(2).findings -o $(2) $(3)

# Job file: $(call equiv_job,TOP,GOLDEN,NETLIST,HINTS,LIBERTY,CLOCKS,CONSTANTS,NAME,CONTROL_RULE), paths from the
# run folder. CONTROL_RULE is on, or off for a design of several clocks, whose crossings the checker
# cannot judge; glitches and crossings are then left to sign-off.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]
yaml_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}
equiv_job = sed -e "s|@TOP@|$(1)|g" -e "s|@GOLDEN@|$(2)|g" -e "s|@NETLIST@|$(3)|g" -e "s|@HINTS@|$(4)|g" \
	-e "s|@LIBRARIES@|$(call yaml_list,$(5))|" -e "s|@CLOCKS@|$(call yaml_list,$(6))|" \
	-e "s|@CONSTANTS@|$(call yaml_map,$(7))|" -e "s|@NAME@|$(8)|g" \
	-e "s|@CONTROL_RULE@|$(or $(9),on)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	tools/eqcheck.yaml

# $(call prove,FOLDER,JOB): the checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
prove = (cd $(realpath $(1)) && $(EQUIV) --config $(2))

# Print the verdict line of a proof's output: $(call verdict,OUTPUT)
verdict = grep -o 'Verdict: [A-Z -]* (exit [0-9])' $(1)
