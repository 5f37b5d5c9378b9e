# Tool commands and options

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Equivalence check
EQUIV ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1800
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh

# Place and route
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# Simulator
SIM ?= poppy
SIM_FLAGS ?= sim
SIM_RUN = $(SIM) $(SIM_FLAGS)
