`verilator_config

// kit cell models
lint_off -file "*/verilog/stdcell/*"

// chains are stitched in the layout, so the rtl reads no scan input
lint_off -rule UNUSEDSIGNAL -file "*/moonstone_tl.sv" -match "*scan_in*"

// unit outputs that the top does not need
lint_off -rule PINCONNECTEMPTY -file "*/moonstone_tl.sv"
