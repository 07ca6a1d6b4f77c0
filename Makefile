SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include model/model.mk


RTL_FILES := rtl/mtl_pkg.sv $(filter-out rtl/mtl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := macros/fakeram_256x128.v macros/fakeregfile_128x64.v
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
UNIT_TESTS := $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))

.PHONY: unit lint
unit: $(addprefix unit-,$(UNIT_TESTS))

unit-%:
	$(call sim_run,$*_tb,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/unit/$*_tb.sv,)

# two blocks back to back on one path with 256-byte packets: cycles a packet at link delays of 8 and 40
# cycles around the least receive allocation that reaches full rate, and with both directions busy
BACK_TO_BACK_DIR := $(BUILD)/back_to_back
BACK_TO_BACK_POINTS := L8_R11:+L=8+rx_alloc=11 L8_R12:+L=8+rx_alloc=12 L40_R19:+L=40+rx_alloc=19 \
	L40_R20:+L=40+rx_alloc=20 duplex_L8:+L=8+duplex=1 duplex_L40:+L=40+duplex=1

.PHONY: back-to-back
back-to-back:
	@mkdir -p $(BACK_TO_BACK_DIR)
	@for point in $(BACK_TO_BACK_POINTS); do \
	    name=$${point%%:*}; args=$$(echo $${point#*:} | tr '+' ' ' | sed 's/ / +/g'); \
	    $(call sim_run,back_to_back_tb,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tb/mtl_tb_pkg.sv tests/back_to_back/back_to_back_tb.sv,$$args +out=$(BACK_TO_BACK_DIR)/$$name.txt) \
	      > $(BACK_TO_BACK_DIR)/$$name.log 2>&1 & \
	done; wait
	@status=0; for point in $(BACK_TO_BACK_POINTS); do \
	    name=$${point%%:*}; log=$(BACK_TO_BACK_DIR)/$$name.log; \
	    if grep -q '^BACK TO BACK DONE' $$log; then grep '^RESULT' $$log; else echo "back-to-back: $$name did not finish clean, see $$log"; status=1; fi; \
	done; exit $$status

# the top-level testbench's runs with the block built at 48 paths, the top of the range that the design
# accepts (the sign-off builds 24): the copy of the testbench differs only in the parameter of its instance.
# PATHS48_JOBS runs go side by side, one thread each.
PATHS48_DIR := $(BUILD)/bench_paths48
PATHS48_JOBS ?= 4
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-paths48
bench-paths48:
	@mkdir -p $(PATHS48_DIR)
	sed 's/^\( *\)moonstone_tl dut (\.\*);/\1moonstone_tl #(.NUM_PATHS(48)) dut (.*);/' tb/moonstone_tl_tb.sv > $(PATHS48_DIR)/moonstone_tl_tb.sv
	@grep -q 'moonstone_tl #(.NUM_PATHS(48)) dut' $(PATHS48_DIR)/moonstone_tl_tb.sv || \
	    { echo "bench-paths48: the testbench's instance line was not found"; exit 1; }
	@test -n "$(BENCH_TESTS)" || { echo "bench-paths48: no runs listed in design.json"; exit 1; }
	@printf '%s\n' $(BENCH_TESTS) | xargs -P $(PATHS48_JOBS) -I{} sh -c \
	    '$(call sim_run,moonstone_tl_tb,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tb/mtl_tb_pkg.sv $(PATHS48_DIR)/moonstone_tl_tb.sv,+test={}) > $(PATHS48_DIR)/{}.log 2>&1'
	@status=0; for t in $(BENCH_TESTS); do log=$(PATHS48_DIR)/$$t.log; \
	    if grep -q '^bench: 48 paths' $$log && grep -q '^BENCH PASS' $$log; then echo "bench at 48 paths: $$t passed"; \
	    else echo "bench at 48 paths: $$t FAILED, see $$log"; status=1; fi; \
	done; exit $$status

# every start state of the clock and reset unit, which takes over a minute, so it is kept out of make unit
.PHONY: clkgen-start-states
clkgen-start-states:
	$(call sim_run,clkgen_tb,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/unit/clkgen_tb.sv,+start_states)

lint:
	verilator --lint-only -Wall scripts/lint.vlt -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module moonstone_tl $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

# sign-off checks that need only the sources, and the early check of the placed layout
SIGNOFF_CONFIG := signoff/moonstone_tl.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench

.PHONY: bench mutants coverage model-tests
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/bench

# mutants and coverage of the top-level testbench on the RTL, each in its own output folder
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 4 --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out $(BUILD)/signoff/coverage

model-tests:
	python3 -m pytest -q model

# gate-level checks on the final netlist, or on NETLIST=...: scan shift through every chain, and
# control outputs known after reset from an unknown start
GATE_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_DIR)/final.v)
GATE_CASE_NETLIST ?= $(FLOW_DIR)/8_placed.v
GATE_WORK := $(BUILD)/netsim
gate_sim := '$(call sim_run,{top},{files},{args})'

.PHONY: scan-shift fourstate own-check-cases
scan-shift:
	python3 scripts/scan_shift.py $(GATE_NETLIST) --sim $(gate_sim) --work $(GATE_WORK)/scan_shift

fourstate:
	python3 scripts/fourstate.py $(GATE_NETLIST) --sim $(gate_sim) --work $(GATE_WORK)/fourstate --rtl $(RTL_FILES)

# faulty copies of a good netlist must fail both checks, and the netlist itself must pass
own-check-cases:
	python3 tests/cases/netlist/run_cases.py $(GATE_CASE_NETLIST) --sim $(gate_sim) --work $(GATE_WORK)/cases

# continuous integration: every step runs, side by side on CI_JOBS cores with four for each wide step
# and one for the rest, a failing step whose name stands in signoff/pending is reported as open with
# its reason, and the last line counts them. Steps start in the order given, the longest chain first.
CI_STEPS := place mutants early equiv coverage bench bench-paths48 own-check-cases check-sdc check-flow-cases check-floorplan \
	check-floorplan-cases clkgen-start-states unit model-tests
CI_WIDE_STEPS := place mutants early equiv coverage bench bench-paths48
CI_LAYOUT_STEPS := equiv early check-sdc check-flow-cases check-floorplan own-check-cases
CI_JOBS ?= 15
CI_LOGS := $(BUILD)/ci

# the steps on the layout take it as place built it, so that no two of them run the stage stamps'
# recipes at once; synthesis and layout keep four threads whatever share of the cores they get
.PHONY: ci
ci: export SYNTH_THREADS := 4
ci: export FLOW_THREADS := 4
ci:
	python3 scripts/ci_steps.py --jobs $(CI_JOBS) --wide '$(CI_WIDE_STEPS)' --after place '$(CI_LAYOUT_STEPS)' \
	    --built $(FLOW_DIR)/8_placed.odb --logs $(CI_LOGS) --pending signoff/pending --make '$(MAKE)' $(CI_STEPS)
include scripts/checks.mk

# the whole sign-off: the layout from the sources to GDS, the sign-off command on it (both modes,
# every corner), then the project's own checks and their failing cases; a failing own check whose
# name stands in signoff/pending is reported as open
SIGNOFF_DIR := $(BUILD)/signoff/full
OWN_CHECKS := utilization slvt latency clock-gating scan-shift fourstate clock-skew-ss clock-skew-ff check-floorplan-final \
	own-check-cases own-check-cases-timing check-floorplan-cases check-views check-pins

.PHONY: signoff own-checks clock-skew-ss clock-skew-ff
# SIGNOFF_ARGS=--release applies the release bars in the same run
SIGNOFF_ARGS ?=
signoff: handoff
	@mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff.log; \
	    echo $${PIPESTATUS[0]} > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory own-checks
	@test "$$(cat $(BUILD)/signoff.status)" -eq 0

own-checks:
	@passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check NETLIST=$(FLOW_DIR)/final.v DEF=$(FLOW_DIR)/8_placed.def; then \
	        passed=$$((passed + 1)); echo "own check $$check: passed"; \
	    elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	        open=$$((open + 1)); echo "own check $$check: open, $$(grep "^$$check[[:space:]]" signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); echo "own check $$check: FAILED"; \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed, $$open open"; \
	test $$failed -eq 0

# skew and insertion on the final layout with the sign-off's extracted parasitics
clock-skew-ss:
	$(MAKE) --no-print-directory clock-skew DB=$(FLOW_DIR)/final.def CORNER=ss SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef
clock-skew-ff:
	$(MAKE) --no-print-directory clock-skew DB=$(FLOW_DIR)/final.def CORNER=ff SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef
