# tool commands, kept apart so that the rest of the build names none of them

SIM ?= poppy sim
SIM_FLAGS ?= --threads 1
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
STA ?= sta
OPENROAD ?= openroad

# simulate FILES with TOP: $(call sim_run,TOP,FILES,PLUSARGS)
sim_run = $(SIM) $(SIM_FLAGS) --top $(1) $(2) $(3)
