# Tool commands, included by the Makefile

THREADS ?= 8
CPUS ?= 7-14
PIN = taskset -c $(CPUS)

# Synthesis: gatesyn SCRIPT OUT_DIR RTL_FILES..
SYNTH_TOOL = THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl
SYNTH_REF_TOOL = gatesyn ref --top jilin_irx

# Layout: the flow's steps run on laypnr, which takes OpenROAD's Tcl
PNR_EXE = /usr/local/bin/laypnr
PNR_TOOL = $(PIN) $(PNR_EXE) -exit

# Pictures and checks that read DEF use the open tool
VIEW_TOOL = openroad -no_init -exit

# Equivalence
EQ_TOOL = $(PIN) eqcheck

# Simulation
SIM_TOOL = poppy sim
