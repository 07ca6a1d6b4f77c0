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

# layout stage: $(call pnr_run,SCRIPT,LOG); the hooks give the layout scripts the tool's own commands
export LAYOUT_HOOKS := $(abspath tools/pnr_hooks.tcl)
pnr_run = $(PNR) -exit $(1) > $(2) 2>&1

# layout picture: $(call picture_run,SCRIPT,LOG)
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(1) > $(2) 2>&1

# equivalence with the rtl: $(call equiv_run,NETLIST,WORK FOLDER,EXTRA OPTIONS)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS := 4
EQUIV_WALL := 240
EQUIV_CASE_WALL := 420
equiv_run = python3 tools/equiv.py --top moonstone_tl --netlist $(1) --stages $(SYNTH_DIR)/stages --work $(2) \
	--remove-port scan_out $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --synth $(SYNTH) --checker $(EQUIV) $(3) $(filter %.sv,$(FLOW_RTL))

.PHONY: equiv equiv-placed equiv-synth equiv-cases equiv-survivor
equiv: equiv-placed equiv-cases

equiv-placed: place
	$(call equiv_run,$(FLOW_DIR)/8_placed.v,$(EQUIV_DIR)/placed)

equiv-synth: synth
	$(call equiv_run,$(SYNTH_DIR)/moonstone_tl.v,$(EQUIV_DIR)/synth)

# the placed netlist with the output buffer of ll_tx_valid swapped for an inverter must be refuted.
# It searches without the stages and with a longer budget, since the refutation took 209 s.
equiv-cases: equiv-placed
	@mkdir -p $(EQUIV_DIR)
	python3 tests/cases/swap_gate.py $(FLOW_DIR)/8_placed.v $(EQUIV_DIR)/swapped.v --port ll_tx_valid
	$(call equiv_run,$(EQUIV_DIR)/swapped.v,$(EQUIV_DIR)/swapped,--expect different --wall $(EQUIV_CASE_WALL))

# The surviving mutant of the store's grant count ('q_cont == CONT_G' held at 1) must be proved equal
# to the RTL where the unpacker meets the scheduler, and the same line held at 0 must be refuted.
# The refutation runs on the store alone, because at the pair the checker gave no answer in 900 s.
SURVIVOR_DIR ?= $(BUILD)/equiv/survivor
SURVIVOR_WALL := 300
survivor_run = python3 tools/equiv_survivor.py --work $(SURVIVOR_DIR)/$(1) --replace rtl/mtl_unpacker_store.sv \
	--mutant $(SURVIVOR_DIR)/$(2)/mtl_unpacker_store.sv $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
	--threads $(EQUIV_THREADS) --wall $(SURVIVOR_WALL) --synth $(SYNTH) --checker $(EQUIV) $(3) $(filter %.sv,$(FLOW_RTL))

equiv-survivor:
	python3 tests/cases/survivor/mutate_grant_count.py rtl/mtl_unpacker_store.sv $(SURVIVOR_DIR)/held1/mtl_unpacker_store.sv --held 1
	python3 tests/cases/survivor/mutate_grant_count.py rtl/mtl_unpacker_store.sv $(SURVIVOR_DIR)/held0/mtl_unpacker_store.sv --held 0
	$(call survivor_run,pair,held1,--wrapper tests/cases/survivor/grant_pair.sv)
	$(call survivor_run,store,held0,--top mtl_unpacker_store --expect different)
