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

# Simulator: $(call simulate,FILE_LIST,TOP,SEED)
SIM := poppy
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Equivalence checker: $(call prove,JOB)
EQUIV := eqcheck
prove = $(EQUIV) --config $(1)
