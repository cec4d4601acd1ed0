# Tool commands for the Makefile

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr || echo laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck
OPENROAD_EXE := $(PNR_EXE)

# Synthesis
SYNTH_THREADS := 4
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_SUMMARY := FLOW-040|^synth:

# Place and route
# laypnr takes OpenROAD's command line, so the flow and the checks run it as OPENROAD_EXE.
PNR_THREADS := 4
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Simulation
SIM_THREADS := 4
SIM = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Equivalence
# eqcheck refuses a path through a symbolic link, so it runs in the real build folder.
# The proof takes under a minute, so the budget only bounds a run that finds no answer.
EQUIV_TIME := 900
EQUIV_REFERENCE = $(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
    -G FUNCTIONS_PER_HOST=$(FUNCTIONS_PER_HOST) --remove-port scan_out
EQUIV_NETLIST_SCRIPT := tools/eqcheck/netlist.tcl
EQUIV_JOB := tools/eqcheck/tabor_bfu.yaml
EQUIV = $(EQUIV_EXE) --config

# Messages of a constraint that matches nothing
# gatesyn reports an unmatched name as SDC-002, and laypnr as OpenSTA's "not found" and "does nothing".
UNMATCHED_PATTERN := \[SDC-002\].*(nothing is named|names nothing)|\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)
