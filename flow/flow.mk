PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# KLayout's Python module for the GDS merge
PYTHON_EXE ?= python3
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIB_FILES := $(foreach vt,LVT RVT SLVT, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LIBS := $(SLOW_LIB_FILES)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

FLOW_RTL := rtl/mtl_pkg.sv $(filter-out rtl/mtl_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeram_256x128.v macros/fakeregfile_128x64.v
FLOW_SDC := constraints/func.sdc
FLOW_SETTINGS ?= flow/settings.tcl
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(BUILD)/stamps

FLOW_THREADS ?= 8
export PLATFORM_DIR CELL_LIBS FLOW_SETTINGS FLOW_THREADS
export FLOW_RESULTS = $(abspath $(FLOW_DIR))
export NETLIST = $(abspath $(SYNTH_DIR)/moonstone_tl.v)
export SDC = $(abspath $(FLOW_SDC))
export SHIFT_SDC = $(abspath constraints/shift.sdc)

# a stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage
# runs again when the content of an input changes and not when only its date does.
define hash_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: synth floorplan pins grid scan global stitch place

synth: $(SYNTH_DIR)/moonstone_tl.v
floorplan: $(FLOW_DIR)/2_macros.odb
pins: $(FLOW_DIR)/3_pins.odb
grid: $(FLOW_DIR)/4_grid.odb
scan: $(FLOW_DIR)/5_scan.odb
global: $(FLOW_DIR)/6_global.odb
stitch: $(FLOW_DIR)/7_stitch.odb
place: $(FLOW_DIR)/8_placed.odb

$(STAMP_DIR)/synth.hash: $(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) $(CELL_LIBS) $(MACRO_LIBS)
	$(hash_stamp)

$(SYNTH_DIR)/moonstone_tl.v: $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),moonstone_tl,$(FLOW_RTL),$(FLOW_SDC))

# stages: hash of the stage's script, the settings and the previous stage's result
FLOW_COMMON := flow/open.tcl $(FLOW_SETTINGS) $(LAYOUT_HOOKS)

$(STAMP_DIR)/1_floorplan.hash: flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_DIR)/moonstone_tl.v
	$(hash_stamp)
$(STAMP_DIR)/2_macros.hash: flow/macros.tcl $(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb
	$(hash_stamp)
$(STAMP_DIR)/3_pins.hash: flow/pins.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_macros.odb
	$(hash_stamp)
$(STAMP_DIR)/4_grid.hash: flow/grid.tcl flow/supply_check.tcl $(FLOW_COMMON) $(FLOW_DIR)/3_pins.odb
	$(hash_stamp)
$(STAMP_DIR)/5_scan.hash: flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_grid.odb
	$(hash_stamp)
$(STAMP_DIR)/6_global.hash: flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/5_scan.odb
	$(hash_stamp)
$(STAMP_DIR)/7_stitch.hash: flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/6_global.odb
	$(hash_stamp)
$(STAMP_DIR)/8_placed.hash: flow/place.tcl flow/setup_check.tcl flow/supply_check.tcl $(FLOW_COMMON) $(FLOW_SDC) \
		$(FLOW_DIR)/7_stitch.odb
	$(hash_stamp)

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.hash
	@mkdir -p $(FLOW_DIR)/logs
	$(call pnr_run,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)
$(FLOW_DIR)/2_macros.odb: $(STAMP_DIR)/2_macros.hash
	$(call pnr_run,flow/macros.tcl,$(FLOW_DIR)/logs/2_macros.log)
$(FLOW_DIR)/3_pins.odb: $(STAMP_DIR)/3_pins.hash
	$(call pnr_run,flow/pins.tcl,$(FLOW_DIR)/logs/3_pins.log)
$(FLOW_DIR)/4_grid.odb: $(STAMP_DIR)/4_grid.hash
	$(call pnr_run,flow/grid.tcl,$(FLOW_DIR)/logs/4_grid.log)
$(FLOW_DIR)/5_scan.odb: $(STAMP_DIR)/5_scan.hash
	$(call pnr_run,flow/scan_swap.tcl,$(FLOW_DIR)/logs/5_scan.log)
$(FLOW_DIR)/6_global.odb: $(STAMP_DIR)/6_global.hash
	$(call pnr_run,flow/global_place.tcl,$(FLOW_DIR)/logs/6_global.log)
$(FLOW_DIR)/7_stitch.odb: $(STAMP_DIR)/7_stitch.hash
	$(call pnr_run,flow/scan_stitch.tcl,$(FLOW_DIR)/logs/7_stitch.log)
$(FLOW_DIR)/8_placed.odb: $(STAMP_DIR)/8_placed.hash
	$(call pnr_run,flow/place.tcl,$(FLOW_DIR)/logs/8_placed.log)

# checks and views of the placed layout
.PHONY: check-floorplan check-floorplan-final check-floorplan-cases check-sdc check-flow-cases picture early

check-floorplan: $(FLOW_DIR)/8_placed.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/8_placed.def --entry $(FLOW_DIR)/5_scan.def --settings $(FLOW_SETTINGS)

# the same targets on the final layout, where the chains must still keep to one clock tree each
check-floorplan-final: $(FLOW_DIR)/final.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/final.def --entry $(FLOW_DIR)/5_scan.def --settings $(FLOW_SETTINGS) \
		--clock-root

# every constraint of both modes matches an object, before and after the tree
CHECK_SDC_FILES ?= constraints/func.sdc constraints/shift.sdc
check-sdc: $(FLOW_DIR)/8_placed.odb
	@for sdc in $(CHECK_SDC_FILES); do \
	    name=$$(basename $$sdc .sdc); log=$(FLOW_DIR)/logs/check_sdc_$$name.log; \
	    CHECK_SDC=$$(realpath $$sdc) $(call pnr_run,flow/check_sdc.tcl,$$log) || exit 1; \
	    grep -q '^check_sdc: read' $$log || { echo "check-sdc: $$sdc was not read, see $$log"; exit 1; }; \
	    if grep '\[WARNING STA-\|\[ERROR' $$log; then echo "check-sdc: $$sdc has a constraint that matches nothing or fails, see $$log"; exit 1; fi; \
	    echo "check-sdc: $$sdc clean"; \
	done

# a constraint on a port that does not exist, outputs left without a delay, and a cell cut off its
# supply must each fail
check-flow-cases: $(FLOW_DIR)/8_placed.odb
	@mkdir -p $(FLOW_DIR)/cases
	cp constraints/func.sdc $(FLOW_DIR)/cases/unmatched.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(FLOW_DIR)/cases/unmatched.sdc
	if $(MAKE) --no-print-directory check-sdc CHECK_SDC_FILES=$(FLOW_DIR)/cases/unmatched.sdc > $(FLOW_DIR)/cases/unmatched.out 2>&1; then \
	    echo "check-flow-cases: check-sdc passed a constraint on a port that does not exist"; exit 1; fi
	grep "port 'no_such_port' not found" $(FLOW_DIR)/cases/unmatched.out
	grep "check-sdc: .*unmatched.sdc has a constraint that matches nothing" $(FLOW_DIR)/cases/unmatched.out
	sed '/set_output_delay .*\$$link_outputs$$/d' constraints/func.sdc > $(FLOW_DIR)/cases/unconstrained.sdc
	! cmp -s constraints/func.sdc $(FLOW_DIR)/cases/unconstrained.sdc
	CASE_SDC=$(abspath $(FLOW_DIR)/cases/unconstrained.sdc) \
		$(call pnr_run,tests/cases/flow/unconstrained.tcl,$(FLOW_DIR)/cases/unconstrained.log)
	grep '^unconstrained: failed as expected' $(FLOW_DIR)/cases/unconstrained.log
	$(call pnr_run,tests/cases/flow/cut_supply.tcl,$(FLOW_DIR)/cases/cut_supply.log)
	grep '^cut supply: failed as expected' $(FLOW_DIR)/cases/cut_supply.log

# the good case must pass, and the good layout against a sizing target 5 points below it, against an
# outline 2 um wider, the moved macro, the chain across two trees, the overlapping queues and the clock
# root away from the gap must fail for their reasons
check-floorplan-cases:
	python3 tests/cases/floorplan/make_cases.py
	python3 tests/cases/expect_verdict.py --name floorplan_good --exit 0 --verdict '^check_floorplan: pass' -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/good.def --settings tests/cases/floorplan/settings.tcl \
		--clock-root
	python3 tests/cases/expect_verdict.py --name floorplan_overfull --exit 1 \
		--verdict "^FAIL utilization: 32\.19% of the core, above the sizing target 27% by more than 1 point" -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/good.def --settings tests/cases/floorplan/settings_tight.tcl
	python3 tests/cases/expect_verdict.py --name floorplan_wrong_outline --exit 1 \
		--verdict "^FAIL outline: core is .* frozen at" -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/good.def --settings tests/cases/floorplan/settings_wide.tcl
	python3 tests/cases/expect_verdict.py --name floorplan_moved_root --exit 1 \
		--verdict "^FAIL clock root: u_clkgen\.u_mux_core\.u_out at .* not within 10 um above the gap" -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/moved_root.def --settings tests/cases/floorplan/settings.tcl \
		--clock-root
	python3 tests/cases/expect_verdict.py --name floorplan_moved_macro --exit 1 \
		--verdict "^FAIL macro g_tx_bank\[1\]\.u_bank\.u_macro: top edge .* is not flush with the core's north edge" -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/moved_macro.def --settings tests/cases/floorplan/settings.tcl
	python3 tests/cases/expect_verdict.py --name floorplan_crossed_chain --exit 1 \
		--verdict "^FAIL scan: chain 0 spans clock trees \['core', 'div2'\]" -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/crossed_chain.def --settings tests/cases/floorplan/settings.tcl
	python3 tests/cases/expect_verdict.py --name floorplan_overlapping_macro --exit 1 \
		--verdict "^FAIL macros: u_rx_queue\.u_macro overlaps u_tx_queue\.u_macro" -- \
		python3 scripts/check_floorplan.py tests/cases/floorplan/overlapping_macro.def --settings tests/cases/floorplan/settings.tcl

picture: doc/layout_placed.png doc/layout_final.png
# OpenROAD leaves standard cells out of a picture coarser than about 0.25 um a pixel, so it is drawn
# at that scale and then shrunk to stay small in the repository.
doc/layout_placed.png: $(FLOW_DIR)/8_placed.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(FLOW_DIR)/8_placed.def) PICTURE_FILE=$(abspath $(FLOW_DIR)/layout_placed.png) \
		$(call picture_run,flow/picture.tcl,$(FLOW_DIR)/logs/picture.log)
	convert $(FLOW_DIR)/layout_placed.png -resize 60% -colors 48 $@

# the routed layout, with its signal wiring
doc/layout_final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(FLOW_DIR)/final.def) PICTURE_FILE=$(abspath $(FLOW_DIR)/layout_final.png) \
		$(call picture_run,flow/picture.tcl,$(FLOW_DIR)/logs/picture_final.log)
	convert $(FLOW_DIR)/layout_final.png -resize 60% -colors 48 $@

early: $(FLOW_DIR)/8_placed.odb
	signoff run signoff/moonstone_tl.toml --early $(FLOW_DIR)/8_placed.def --out $(BUILD)/signoff/early

# clock trees, fast-corner hold, routing and the final views
.PHONY: cts hold grt route eco final gds

FAST_LIB_FILES := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts: $(FLOW_DIR)/9_cts.odb
hold: $(FLOW_DIR)/10_hold_shift.odb
grt: $(FLOW_DIR)/11_grt.odb
route: $(FLOW_DIR)/12_route.odb
eco: $(FLOW_DIR)/15_eco_shift.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/final_shift_summary.rpt
gds: $(FLOW_DIR)/final.gds

$(STAMP_DIR)/9_cts.hash: flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/8_placed.odb
	$(hash_stamp)
$(STAMP_DIR)/10_hold.hash: flow/hold_fast.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/9_cts.odb
	$(hash_stamp)
$(STAMP_DIR)/10_hold_shift.hash: flow/hold_shift.tcl $(FLOW_COMMON) constraints/shift.sdc $(FLOW_DIR)/10_hold.odb
	$(hash_stamp)
$(STAMP_DIR)/11_grt.hash: flow/route_global.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/10_hold_shift.odb
	$(hash_stamp)
$(STAMP_DIR)/12_route.hash: flow/route_detail.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/11_grt.odb
	$(hash_stamp)
$(STAMP_DIR)/13_eco.hash: flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/12_route.odb
	$(hash_stamp)
$(STAMP_DIR)/14_eco_fast.hash: flow/eco_fast.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/13_eco.odb
	$(hash_stamp)
$(STAMP_DIR)/15_eco_shift.hash: flow/eco_shift.tcl $(FLOW_COMMON) constraints/shift.sdc $(FLOW_DIR)/14_eco_fast.odb
	$(hash_stamp)
$(STAMP_DIR)/final.hash: flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/15_eco_shift.odb
	$(hash_stamp)
$(STAMP_DIR)/final_shift.hash: flow/final_shift.tcl $(FLOW_COMMON) constraints/shift.sdc $(FLOW_DIR)/final.odb
	$(hash_stamp)
$(STAMP_DIR)/gds.hash: flow/gds.py $(FLOW_DIR)/final.odb
	$(hash_stamp)

$(FLOW_DIR)/9_cts.odb: $(STAMP_DIR)/9_cts.hash
	$(call pnr_run,flow/cts.tcl,$(FLOW_DIR)/logs/9_cts.log)
# hold at the fast corner in a session of its own
$(FLOW_DIR)/10_hold.odb: $(STAMP_DIR)/10_hold.hash
	CELL_LIBS="$(FAST_LIB_FILES)" $(call pnr_run,flow/hold_fast.tcl,$(FLOW_DIR)/logs/10_hold.log)
$(FLOW_DIR)/10_hold_shift.odb: $(STAMP_DIR)/10_hold_shift.hash
	CELL_LIBS="$(FAST_LIB_FILES)" $(call pnr_run,flow/hold_shift.tcl,$(FLOW_DIR)/logs/10_hold_shift.log)
$(FLOW_DIR)/11_grt.odb: $(STAMP_DIR)/11_grt.hash
	$(call pnr_run,flow/route_global.tcl,$(FLOW_DIR)/logs/11_grt.log)
$(FLOW_DIR)/12_route.odb: $(STAMP_DIR)/12_route.hash
	$(call pnr_run,flow/route_detail.tcl,$(FLOW_DIR)/logs/12_route.log)
# repair of what routing broke, on the routed database
$(FLOW_DIR)/13_eco.odb: $(STAMP_DIR)/13_eco.hash
	$(call pnr_run,flow/eco.tcl,$(FLOW_DIR)/logs/13_eco.log)
# hold on the routed database at the fast corner, in a session of its own
$(FLOW_DIR)/14_eco_fast.odb: $(STAMP_DIR)/14_eco_fast.hash
	CELL_LIBS="$(FAST_LIB_FILES)" $(call pnr_run,flow/eco_fast.tcl,$(FLOW_DIR)/logs/14_eco_fast.log)
# the same in mode shift
$(FLOW_DIR)/15_eco_shift.odb: $(STAMP_DIR)/15_eco_shift.hash
	CELL_LIBS="$(FAST_LIB_FILES)" $(call pnr_run,flow/eco_shift.tcl,$(FLOW_DIR)/logs/15_eco_shift.log)
$(FLOW_DIR)/final.odb: $(STAMP_DIR)/final.hash
	$(call pnr_run,flow/finish.tcl,$(FLOW_DIR)/logs/final.log)
# mode shift on the final layout at the slow corner, reported only
$(FLOW_DIR)/reports/final_shift_summary.rpt: $(STAMP_DIR)/final_shift.hash
	$(call pnr_run,flow/final_shift.tcl,$(FLOW_DIR)/logs/final_shift.log)

# the GDS is merged from the final DEF and the kit's cell layouts by KLayout
$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.hash
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def --tech $(KLAYOUT_TECH) --out $@ \
		--allow-empty 'fake.*' $(foreach gds,$(CELL_GDS),--cells $(gds)) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) > $(FLOW_DIR)/logs/gds.log 2>&1

# hand-off views: LEF abstract, SPEF and a Liberty view for each corner, each corner in a session of
# its own; the views' SDC leaves out the port driving cell, which a timing view would count into
# every arc
.PHONY: views handoff
handoff: gds views $(FLOW_DIR)/reports/scan_enable.rpt $(FLOW_DIR)/reports/final_shift_summary.rpt
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
VIEW_DIR := $(FLOW_DIR)/views

views: $(VIEW_DIR)/moonstone_tl_ss.lib $(VIEW_DIR)/moonstone_tl_tt.lib $(VIEW_DIR)/moonstone_tl_ff.lib \
	$(VIEW_DIR)/moonstone_tl.spef $(VIEW_DIR)/moonstone_tl.lef $(VIEW_DIR)/moonstone_tl_pins.csv \
	$(VIEW_DIR)/moonstone_tl_func.sdc $(VIEW_DIR)/moonstone_tl_shift.sdc

# the constraints of each mode on the final layout, times in ps and loads in fF
$(VIEW_DIR)/moonstone_tl_%.sdc: constraints/%.sdc $(FLOW_DIR)/final.odb flow/handoff_sdc.tcl
	@mkdir -p $(VIEW_DIR)
	HANDOFF_SDC=$(abspath $<) HANDOFF_OUT=$(abspath $@) $(call pnr_run,flow/handoff_sdc.tcl,$(FLOW_DIR)/logs/handoff_$*.log)

$(VIEW_DIR)/views.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/moonstone_tl_ss.lib $(VIEW_DIR)/moonstone_tl.spef $(VIEW_DIR)/moonstone_tl.lef $(VIEW_DIR)/moonstone_tl_pins.csv &: \
		$(FLOW_DIR)/final.odb flow/views.tcl $(VIEW_DIR)/views.sdc
	VIEW_CORNER=ss VIEW_SDC=$(abspath $(VIEW_DIR)/views.sdc) $(call pnr_run,flow/views.tcl,$(FLOW_DIR)/logs/views_ss.log)
$(VIEW_DIR)/moonstone_tl_tt.lib: $(FLOW_DIR)/final.odb flow/views.tcl $(VIEW_DIR)/views.sdc
	CELL_LIBS="$(TYPICAL_LIB_FILES)" VIEW_CORNER=tt VIEW_SDC=$(abspath $(VIEW_DIR)/views.sdc) \
		$(call pnr_run,flow/views.tcl,$(FLOW_DIR)/logs/views_tt.log)
$(VIEW_DIR)/moonstone_tl_ff.lib: $(FLOW_DIR)/final.odb flow/views.tcl $(VIEW_DIR)/views.sdc
	CELL_LIBS="$(FAST_LIB_FILES)" VIEW_CORNER=ff VIEW_SDC=$(abspath $(VIEW_DIR)/views.sdc) \
		$(call pnr_run,flow/views.tcl,$(FLOW_DIR)/logs/views_ff.log)

# the scan enable's buffer tree on the final layout, for the integration notes
$(FLOW_DIR)/reports/scan_enable.rpt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/moonstone_tl.spef flow/scan_enable.tcl
	$(call pnr_run,flow/scan_enable.tcl,$(FLOW_DIR)/logs/scan_enable.log)
