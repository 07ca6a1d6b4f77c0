# figures of the specification that the sign-off does not measure, and their failing cases

CHECK_DIR := $(BUILD)/ownchecks
check_sim := '$(call sim_run,{top},{files},{args})'

.PHONY: latency slvt utilization clock-skew clock-gating
.PHONY: own-check-cases-timing latency-cases slvt-cases utilization-cases clock-skew-cases clock-gating-cases

# packer latency in simulation, on the RTL in RTL_DIR
RTL_DIR ?= rtl
LATENCY_FILES := $(MACRO_MODELS) $(CELL_MODELS) tb/mtl_tb_pkg.sv tests/latency/packer_latency_tb.sv

latency:
	python3 scripts/packer_latency.py --sim $(check_sim) --rtl $(RTL_DIR) --files $(LATENCY_FILES) --work $(CHECK_DIR)/latency

# SLVT share of the standard cells
SLVT_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_DIR)/8_placed.v)

slvt:
	python3 scripts/slvt_share.py $(SLVT_NETLIST) --platform $(PLATFORM_DIR)

# share of registers behind a clock gate with a live enable, on the final netlist or on NETLIST=...
GATING_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_DIR)/final.v)
GATING_LEAST ?= 80

clock-gating:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/clock_gating.py $(GATING_NETLIST) --least $(GATING_LEAST) --report $(CHECK_DIR)/clock_gating.rpt

# utilization of a placed DEF against a bound
DEF ?= $(FLOW_DIR)/8_placed.def
UTILIZATION_MAX ?= 60

utilization:
	python3 scripts/utilization.py $(DEF) --max $(UTILIZATION_MAX) --platform $(PLATFORM_DIR)

# clock insertion and skew at one corner, on a DEF or on a database that the router writes out as DEF first
DB ?= $(FLOW_DIR)/9_cts.def
CORNER ?= ss
SPEF ?=
SKEW_DIR := $(CHECK_DIR)/clock_skew
skew_def = $(if $(filter %.odb,$(DB)),$(SKEW_DIR)/$(notdir $(DB:.odb=.def)),$(DB))
skew_run = python3 scripts/clock_skew.py $(1) --corner $(2) --tool '$(OPENROAD)' \
	--libs '$(if $(filter ff,$(2)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))' \
	--macro-libs '$(MACRO_LIBS)' --platform $(PLATFORM_DIR) --threads 4 --work $(3)

clock-skew:
	@mkdir -p $(SKEW_DIR)
	$(if $(filter %.odb,$(DB)),ODB_IN=$(abspath $(DB)) DEF_OUT=$(abspath $(skew_def)) \
		$(call pnr_run,scripts/odb_to_def.tcl,$(SKEW_DIR)/odb_to_def.log))
	$(call skew_run,$(skew_def),$(CORNER),$(SKEW_DIR)) $(if $(SPEF),--spef $(SPEF))

# each good case must pass, each bad case must fail on its figure (exit 1) and the broken run must fail to run
# (exit 2), each with the verdict line that names its reason
CASE_DIR := $(CHECK_DIR)/cases
EXPECT := python3 tests/cases/expect_verdict.py

own-check-cases-timing: latency-cases slvt-cases utilization-cases clock-skew-cases clock-gating-cases

# a DEF cut short stands for an unreadable report
$(CASE_DIR)/cut.def: tests/cases/clock_skew/good.def
	@mkdir -p $(CASE_DIR)
	head -c 2000 $< > $@

latency-cases:
	python3 tests/cases/latency/extra_stage.py rtl $(CASE_DIR)/rtl_extra_stages --stages 3
	$(EXPECT) --name latency_extra_stages --exit 1 --verdict '^packer_latency: FAIL, 9 cycles ' -- \
		python3 scripts/packer_latency.py --sim $(check_sim) --rtl $(CASE_DIR)/rtl_extra_stages --files $(LATENCY_FILES) \
		--work $(CASE_DIR)/latency_extra_stages
	$(EXPECT) --name latency_timeout --exit 2 --verdict '^packer_latency: FAIL, the bench ended with a time-out' -- \
		python3 scripts/packer_latency.py --sim $(check_sim) --rtl $(RTL_DIR) --files $(LATENCY_FILES) \
		--work $(CASE_DIR)/latency_timeout --timeout 0.05

slvt-cases: $(CASE_DIR)/cut.def
	python3 tests/cases/slvt/make_cases.py
	$(EXPECT) --name slvt_good --exit 0 --verdict '^slvt_share: pass, ' -- \
		python3 scripts/slvt_share.py tests/cases/slvt/good.v --platform $(PLATFORM_DIR)
	$(EXPECT) --name slvt_renamed --exit 1 --verdict '^slvt_share: FAIL, 33\.79% SLVT ' -- \
		python3 scripts/slvt_share.py tests/cases/slvt/renamed.v --platform $(PLATFORM_DIR)
	$(EXPECT) --name slvt_cut --exit 2 --verdict '^slvt_share: FAIL, cannot read ' -- \
		python3 scripts/slvt_share.py $(CASE_DIR)/cut.def --platform $(PLATFORM_DIR)

utilization-cases: $(CASE_DIR)/cut.def
	python3 tests/cases/utilization/make_cases.py
	$(EXPECT) --name utilization_good --exit 0 --verdict '^utilization: pass, ' -- \
		python3 scripts/utilization.py tests/cases/utilization/good.def --max 60 --platform $(PLATFORM_DIR)
	$(EXPECT) --name utilization_shrunk_core --exit 1 --verdict '^utilization: FAIL, 70\.21% of the core ' -- \
		python3 scripts/utilization.py tests/cases/utilization/shrunk_core.def --max 60 --platform $(PLATFORM_DIR)
	$(EXPECT) --name utilization_cut --exit 2 --verdict '^utilization: FAIL, cannot read ' -- \
		python3 scripts/utilization.py $(CASE_DIR)/cut.def --max 60 --platform $(PLATFORM_DIR)

clock-gating-cases: $(CASE_DIR)/cut.def
	python3 tests/cases/clock_gating/make_cases.py
	$(EXPECT) --name gating_good --exit 0 --verdict '^clock_gating: pass, 88\.9% gated' -- \
		python3 scripts/clock_gating.py tests/cases/clock_gating/good.v --least 80
	$(EXPECT) --name gating_tied --exit 1 --verdict '^clock_gating: FAIL, 44\.4% gated .*below 80\.0%' -- \
		python3 scripts/clock_gating.py tests/cases/clock_gating/tied.v --least 80
	$(EXPECT) --name gating_cut --exit 2 --verdict '^clock_gating: FAIL, cannot read ' -- \
		python3 scripts/clock_gating.py $(CASE_DIR)/cut.def --least 80

clock-skew-cases: $(CASE_DIR)/cut.def
	python3 tests/cases/clock_skew/make_cases.py
	$(EXPECT) --name skew_good_ss --exit 0 --verdict '^clock_skew SS: pass, ' -- \
		$(call skew_run,tests/cases/clock_skew/good.def,ss,$(CASE_DIR)/skew_good)
	$(EXPECT) --name skew_good_ff --exit 0 --verdict '^clock_skew FF: pass, ' -- \
		$(call skew_run,tests/cases/clock_skew/good.def,ff,$(CASE_DIR)/skew_good)
	$(EXPECT) --name skew_late_ss --exit 1 --verdict '^clock_skew SS: FAIL, .*clk_div4 insertion .*clk_core to clk_div4 skew' -- \
		$(call skew_run,tests/cases/clock_skew/late_register.def,ss,$(CASE_DIR)/skew_late)
	$(EXPECT) --name skew_late_ff --exit 1 --verdict '^clock_skew FF: FAIL, .*clk_div4 skew .*clk_core to clk_div4 skew' -- \
		$(call skew_run,tests/cases/clock_skew/late_register.def,ff,$(CASE_DIR)/skew_late)
	$(EXPECT) --name skew_tight_ss --exit 1 --verdict '^clock_skew SS: FAIL, .*clk_core insertion .*clk_core to clk_div2 skew' -- \
		$(call skew_run,tests/cases/clock_skew/good.def,ss,$(CASE_DIR)/skew_tight) --insertion clk_core=150 --crossing 10
	$(EXPECT) --name skew_spef_ss --exit 0 --verdict '^clock_skew SS: pass, .*SPEF' -- \
		$(call skew_run,tests/cases/clock_skew/good.def,ss,$(CASE_DIR)/skew_spef) --spef tests/cases/clock_skew/nominal.spef
	$(EXPECT) --name skew_slow_branch_ss --exit 1 --verdict '^clock_skew SS: FAIL, .*clk_core to clk_div4 skew .*SPEF' -- \
		$(call skew_run,tests/cases/clock_skew/good.def,ss,$(CASE_DIR)/skew_slow_branch) --spef tests/cases/clock_skew/slow_branch.spef
	$(EXPECT) --name skew_slow_branch_ff --exit 1 --verdict '^clock_skew FF: FAIL, .*clk_core to clk_div4 skew .*SPEF' -- \
		$(call skew_run,tests/cases/clock_skew/good.def,ff,$(CASE_DIR)/skew_slow_branch) --spef tests/cases/clock_skew/slow_branch.spef
	$(EXPECT) --name skew_cut_ss --exit 2 --verdict '^clock_skew SS: FAIL, the timing run ended with exit status 1 before its last figure' -- \
		$(call skew_run,$(CASE_DIR)/cut.def,ss,$(CASE_DIR)/skew_cut)

# hand-off views against the final layout: the timing views in a wrapper against flat timing at each
# corner with the sign-off's parasitics, and the LEF abstract and pin order against the final DEF
.PHONY: check-views check-views-ss check-views-tt check-views-ff check-views-cases check-pins check-pins-cases

VIEW_CHECK_DIR := $(CHECK_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
VIEW_LIBS_ss = $(SLOW_LIB_FILES)
VIEW_LIBS_tt = $(TYPICAL_LIB_FILES)
VIEW_LIBS_ff = $(FAST_LIB_FILES)
view_timing = python3 scripts/view_timing.py --corner $(1) --view-lib $(2) --lef $(VIEW_DIR)/moonstone_tl.lef \
	--tech-lef $(TECH_LEF) --netlist $(FLOW_DIR)/final.v --spef $(VIEW_SPEF_DIR)/$(call upper,$(1)).spef \
	--libs '$(VIEW_LIBS_$(1))' --macro-libs '$(MACRO_LIBS)' --sta '$(STA)' --openroad '$(OPENROAD)' --threads 4 --work $(3)
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# every corner runs, then the table of all three and the failing case
check-views:
	@status=0; \
	for corner in $(VIEW_CORNERS); do $(MAKE) --no-print-directory check-views-$$corner || status=1; done; \
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/$(corner)/view_timing_$(corner).rpt) > $(VIEW_CHECK_DIR)/view_timing.rpt \
	    || status=1; \
	$(MAKE) --no-print-directory check-views-cases || status=1; \
	exit $$status

check-views-ss check-views-tt check-views-ff: check-views-%:
	$(call view_timing,$*,$(VIEW_DIR)/moonstone_tl_$*.lib,$(VIEW_CHECK_DIR)/$*)

# the fast view against the slow flat timing must miss; it reuses the slow flat run when there is one
check-views-cases:
	$(EXPECT) --name views_fast_against_slow --exit 1 \
		--verdict '^view_timing moonstone_tl_ff\.lib against flat SS: FAIL, [0-9]+ of 22 group checks miss' -- \
		$(call view_timing,ss,$(VIEW_DIR)/moonstone_tl_ff.lib,$(VIEW_CHECK_DIR)/cases/fast_against_slow) \
		$(if $(wildcard $(VIEW_CHECK_DIR)/ss/flat_ss.log),--flat-log $(VIEW_CHECK_DIR)/ss/flat_ss.log)

check-pins:
	python3 scripts/check_pins.py $(FLOW_DIR)/final.def --lef $(VIEW_DIR)/moonstone_tl.lef --pins $(VIEW_DIR)/moonstone_tl_pins.csv
	$(MAKE) --no-print-directory check-pins-cases

# a pin moved 0.8 um in the pin order, a pin on another layer in the abstract and a DEF cut short
check-pins-cases: $(CASE_DIR)/cut.def
	python3 tests/cases/views/make_cases.py --pins $(VIEW_DIR)/moonstone_tl_pins.csv --lef $(VIEW_DIR)/moonstone_tl.lef \
		--out $(VIEW_CHECK_DIR)/cases
	$(EXPECT) --name pins_moved --exit 1 --verdict '^FAIL pin ll_rx_valid: centre .* um in the pin order, .* um in the DEF' -- \
		python3 scripts/check_pins.py $(FLOW_DIR)/final.def --lef $(VIEW_DIR)/moonstone_tl.lef \
		--pins $(VIEW_CHECK_DIR)/cases/moved_pin.csv
	$(EXPECT) --name pins_other_layer --exit 1 --verdict '^FAIL pin rst_div_n: the LEF abstract has M5 .*, the DEF M7 ' -- \
		python3 scripts/check_pins.py $(FLOW_DIR)/final.def --lef $(VIEW_CHECK_DIR)/cases/other_layer.lef \
		--pins $(VIEW_DIR)/moonstone_tl_pins.csv
	$(EXPECT) --name pins_cut_def --exit 2 --verdict '^check_pins: FAIL, cannot read ' -- \
		python3 scripts/check_pins.py $(CASE_DIR)/cut.def --lef $(VIEW_DIR)/moonstone_tl.lef --pins $(VIEW_DIR)/moonstone_tl_pins.csv

# windows covered by several DRC draws on one layout, e.g. DRC_DRAWS="build/signoff/full build/signoff/drc_seed3"
DRC_DRAWS ?= $(SIGNOFF_DIR)
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS)
	$(MAKE) --no-print-directory drc-windows-cases

# a draw whose report gives markers in a judged rule, and a folder with no draw
drc-windows-cases:
	$(PYTHON_EXE) tests/cases/drc/bad_draw.py $(firstword $(DRC_DRAWS)) $(CASE_DIR)/drc_marked
	$(EXPECT) --name drc_marked --exit 1 --verdict '^drc_windows: FAIL, 1 draws with markers' -- \
		$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS) $(CASE_DIR)/drc_marked
	@mkdir -p $(CASE_DIR)/drc_empty
	$(EXPECT) --name drc_empty --exit 2 --verdict '^drc_windows: cannot count: .*no report.json' -- \
		$(PYTHON_EXE) scripts/drc_windows.py $(CASE_DIR)/drc_empty
