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

# synthesis: $(call synth_run,RESULTS,TOP,RTL FILES,SDC)
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_THREADS ?= 8
synth_run = SYNTH_RESULTS=$(1) SYNTH_TOP=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# layout stage: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -exit $(1) > $(2) 2>&1

# layout picture: $(call picture_run,SCRIPT,LOG)
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(1) > $(2) 2>&1

# equivalence of the placed netlist with the rtl
.PHONY: equiv
equiv: place
	python3 tools/equiv.py --top moonstone_tl --netlist $(FLOW_DIR)/8_placed.v --stages $(SYNTH_DIR)/stages \
	    --work $(BUILD)/equiv $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --threads $(FLOW_THREADS) \
	    $(filter %.sv,$(FLOW_RTL))
