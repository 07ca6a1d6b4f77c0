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

lint:
	verilator --lint-only -Wall scripts/lint.vlt -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module moonstone_tl $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)
