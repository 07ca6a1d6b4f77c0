include = "signoff/moonstone_tl.limits.toml"
design = "design.json"
# The timing audit of each mode took 45 of its 60 minutes at the default patience of 3 beside other work,
# and did not finish in them on a more loaded machine, so every time-out is doubled.
patience = 6

[files]
synth = "build/synth/moonstone_tl.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the netlist of synthesis has neither"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["axil_wstrb"]
reason = "the register map takes whole 32-bit writes only, and a write with any strobe low still writes the whole register"

[[allow]]
what = "unread_input"
names = ["axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the widest writable field of the register map ends at bit 17, and writes to bits 31:18 are ignored"

# the block's design rules, which both modes' constraints set
[timing]
max_fanout = 32

# release 1.1: standard-cell power at TT in the workload run, after clock gating
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.0

# hazards of the specification, each planted in a copy and caught by the top-level testbench
[[fault]]
name = "packer_leftover_short"
patch = "tests/cases/faults/packer_leftover_short.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "gearbox_tx_beat_late"
patch = "tests/cases/faults/gearbox_tx_beat_late.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "unpacker_hec_accepted"
patch = "tests/cases/faults/unpacker_hec_accepted.patch"
fails = "bench:run/test=hec"

# The block is fed where the top's M8 straps cross its M7 straps, every 21.6 um from 10.8 um (written by scripts/power_sources.py).
[power]
sources.VDD = [["M7", 3.848, 10.8], ["M7", 3.848, 32.4], ["M7", 3.848, 54.0], ["M7", 3.848, 75.6], ["M7", 3.848, 97.2], ["M7", 3.848, 118.8], ["M7", 3.848, 140.4], ["M7", 3.848, 162.0], ["M7", 3.848, 183.6], ["M7", 3.848, 205.2], ["M7", 3.848, 226.8], ["M7", 14.648, 10.8], ["M7", 14.648, 32.4], ["M7", 14.648, 54.0], ["M7", 14.648, 75.6], ["M7", 14.648, 97.2], ["M7", 14.648, 118.8], ["M7", 14.648, 140.4], ["M7", 14.648, 162.0], ["M7", 14.648, 183.6], ["M7", 14.648, 205.2], ["M7", 14.648, 226.8], ["M7", 25.448, 10.8], ["M7", 25.448, 32.4], ["M7", 25.448, 54.0], ["M7", 25.448, 75.6], ["M7", 25.448, 97.2], ["M7", 25.448, 118.8], ["M7", 25.448, 140.4], ["M7", 25.448, 162.0], ["M7", 25.448, 183.6], ["M7", 25.448, 205.2], ["M7", 25.448, 226.8], ["M7", 36.248, 10.8], ["M7", 36.248, 32.4], ["M7", 36.248, 54.0], ["M7", 36.248, 75.6], ["M7", 36.248, 97.2], ["M7", 36.248, 118.8], ["M7", 36.248, 140.4], ["M7", 36.248, 162.0], ["M7", 36.248, 183.6], ["M7", 36.248, 205.2], ["M7", 36.248, 226.8], ["M7", 47.048, 10.8], ["M7", 47.048, 32.4], ["M7", 47.048, 54.0], ["M7", 47.048, 75.6], ["M7", 47.048, 97.2], ["M7", 47.048, 118.8], ["M7", 47.048, 140.4], ["M7", 47.048, 162.0], ["M7", 47.048, 183.6], ["M7", 47.048, 205.2], ["M7", 47.048, 226.8], ["M7", 57.848, 10.8], ["M7", 57.848, 32.4], ["M7", 57.848, 54.0], ["M7", 57.848, 75.6], ["M7", 57.848, 97.2], ["M7", 57.848, 118.8], ["M7", 57.848, 140.4], ["M7", 57.848, 162.0], ["M7", 57.848, 183.6], ["M7", 57.848, 205.2], ["M7", 57.848, 226.8], ["M7", 68.648, 10.8], ["M7", 68.648, 32.4], ["M7", 68.648, 54.0], ["M7", 68.648, 75.6], ["M7", 68.648, 97.2], ["M7", 68.648, 118.8], ["M7", 68.648, 140.4], ["M7", 68.648, 162.0], ["M7", 68.648, 183.6], ["M7", 68.648, 205.2], ["M7", 68.648, 226.8], ["M7", 79.448, 10.8], ["M7", 79.448, 32.4], ["M7", 79.448, 54.0], ["M7", 79.448, 75.6], ["M7", 79.448, 97.2], ["M7", 79.448, 118.8], ["M7", 79.448, 140.4], ["M7", 79.448, 162.0], ["M7", 79.448, 183.6], ["M7", 79.448, 205.2], ["M7", 79.448, 226.8], ["M7", 90.248, 10.8], ["M7", 90.248, 32.4], ["M7", 90.248, 54.0], ["M7", 90.248, 75.6], ["M7", 90.248, 97.2], ["M7", 90.248, 118.8], ["M7", 90.248, 140.4], ["M7", 90.248, 162.0], ["M7", 90.248, 183.6], ["M7", 90.248, 205.2], ["M7", 90.248, 226.8], ["M7", 101.048, 10.8], ["M7", 101.048, 32.4], ["M7", 101.048, 54.0], ["M7", 101.048, 75.6], ["M7", 101.048, 97.2], ["M7", 101.048, 118.8], ["M7", 101.048, 140.4], ["M7", 101.048, 162.0], ["M7", 101.048, 183.6], ["M7", 101.048, 205.2], ["M7", 101.048, 226.8], ["M7", 111.848, 10.8], ["M7", 111.848, 32.4], ["M7", 111.848, 54.0], ["M7", 111.848, 75.6], ["M7", 111.848, 97.2], ["M7", 111.848, 118.8], ["M7", 111.848, 140.4], ["M7", 111.848, 162.0], ["M7", 111.848, 183.6], ["M7", 111.848, 205.2], ["M7", 111.848, 226.8], ["M7", 122.648, 10.8], ["M7", 122.648, 32.4], ["M7", 122.648, 54.0], ["M7", 122.648, 75.6], ["M7", 122.648, 97.2], ["M7", 122.648, 118.8], ["M7", 122.648, 140.4], ["M7", 122.648, 162.0], ["M7", 122.648, 183.6], ["M7", 122.648, 205.2], ["M7", 122.648, 226.8], ["M7", 133.448, 10.8], ["M7", 133.448, 32.4], ["M7", 133.448, 54.0], ["M7", 133.448, 75.6], ["M7", 133.448, 97.2], ["M7", 133.448, 118.8], ["M7", 133.448, 140.4], ["M7", 133.448, 162.0], ["M7", 133.448, 183.6], ["M7", 133.448, 205.2], ["M7", 133.448, 226.8], ["M7", 144.248, 10.8], ["M7", 144.248, 32.4], ["M7", 144.248, 54.0], ["M7", 144.248, 75.6], ["M7", 144.248, 97.2], ["M7", 144.248, 118.8], ["M7", 144.248, 140.4], ["M7", 144.248, 162.0], ["M7", 144.248, 183.6], ["M7", 144.248, 205.2], ["M7", 144.248, 226.8], ["M7", 155.048, 10.8], ["M7", 155.048, 32.4], ["M7", 155.048, 54.0], ["M7", 155.048, 75.6], ["M7", 155.048, 97.2], ["M7", 155.048, 118.8], ["M7", 155.048, 140.4], ["M7", 155.048, 162.0], ["M7", 155.048, 183.6], ["M7", 155.048, 205.2], ["M7", 155.048, 226.8], ["M7", 165.848, 10.8], ["M7", 165.848, 32.4], ["M7", 165.848, 54.0], ["M7", 165.848, 75.6], ["M7", 165.848, 97.2], ["M7", 165.848, 118.8], ["M7", 165.848, 140.4], ["M7", 165.848, 162.0], ["M7", 165.848, 183.6], ["M7", 165.848, 205.2], ["M7", 165.848, 226.8], ["M7", 176.648, 10.8], ["M7", 176.648, 32.4], ["M7", 176.648, 54.0], ["M7", 176.648, 75.6], ["M7", 176.648, 97.2], ["M7", 176.648, 118.8], ["M7", 176.648, 140.4], ["M7", 176.648, 162.0], ["M7", 176.648, 183.6], ["M7", 176.648, 205.2], ["M7", 176.648, 226.8], ["M7", 187.448, 10.8], ["M7", 187.448, 32.4], ["M7", 187.448, 54.0], ["M7", 187.448, 75.6], ["M7", 187.448, 97.2], ["M7", 187.448, 118.8], ["M7", 187.448, 140.4], ["M7", 187.448, 162.0], ["M7", 187.448, 183.6], ["M7", 187.448, 205.2], ["M7", 187.448, 226.8]]
sources.VSS = [["M7", 3.080, 10.8], ["M7", 3.080, 32.4], ["M7", 3.080, 54.0], ["M7", 3.080, 75.6], ["M7", 3.080, 97.2], ["M7", 3.080, 118.8], ["M7", 3.080, 140.4], ["M7", 3.080, 162.0], ["M7", 3.080, 183.6], ["M7", 3.080, 205.2], ["M7", 3.080, 226.8], ["M7", 13.880, 10.8], ["M7", 13.880, 32.4], ["M7", 13.880, 54.0], ["M7", 13.880, 75.6], ["M7", 13.880, 97.2], ["M7", 13.880, 118.8], ["M7", 13.880, 140.4], ["M7", 13.880, 162.0], ["M7", 13.880, 183.6], ["M7", 13.880, 205.2], ["M7", 13.880, 226.8], ["M7", 24.680, 10.8], ["M7", 24.680, 32.4], ["M7", 24.680, 54.0], ["M7", 24.680, 75.6], ["M7", 24.680, 97.2], ["M7", 24.680, 118.8], ["M7", 24.680, 140.4], ["M7", 24.680, 162.0], ["M7", 24.680, 183.6], ["M7", 24.680, 205.2], ["M7", 24.680, 226.8], ["M7", 35.480, 10.8], ["M7", 35.480, 32.4], ["M7", 35.480, 54.0], ["M7", 35.480, 75.6], ["M7", 35.480, 97.2], ["M7", 35.480, 118.8], ["M7", 35.480, 140.4], ["M7", 35.480, 162.0], ["M7", 35.480, 183.6], ["M7", 35.480, 205.2], ["M7", 35.480, 226.8], ["M7", 46.280, 10.8], ["M7", 46.280, 32.4], ["M7", 46.280, 54.0], ["M7", 46.280, 75.6], ["M7", 46.280, 97.2], ["M7", 46.280, 118.8], ["M7", 46.280, 140.4], ["M7", 46.280, 162.0], ["M7", 46.280, 183.6], ["M7", 46.280, 205.2], ["M7", 46.280, 226.8], ["M7", 57.080, 10.8], ["M7", 57.080, 32.4], ["M7", 57.080, 54.0], ["M7", 57.080, 75.6], ["M7", 57.080, 97.2], ["M7", 57.080, 118.8], ["M7", 57.080, 140.4], ["M7", 57.080, 162.0], ["M7", 57.080, 183.6], ["M7", 57.080, 205.2], ["M7", 57.080, 226.8], ["M7", 67.880, 10.8], ["M7", 67.880, 32.4], ["M7", 67.880, 54.0], ["M7", 67.880, 75.6], ["M7", 67.880, 97.2], ["M7", 67.880, 118.8], ["M7", 67.880, 140.4], ["M7", 67.880, 162.0], ["M7", 67.880, 183.6], ["M7", 67.880, 205.2], ["M7", 67.880, 226.8], ["M7", 78.680, 10.8], ["M7", 78.680, 32.4], ["M7", 78.680, 54.0], ["M7", 78.680, 75.6], ["M7", 78.680, 97.2], ["M7", 78.680, 118.8], ["M7", 78.680, 140.4], ["M7", 78.680, 162.0], ["M7", 78.680, 183.6], ["M7", 78.680, 205.2], ["M7", 78.680, 226.8], ["M7", 89.480, 10.8], ["M7", 89.480, 32.4], ["M7", 89.480, 54.0], ["M7", 89.480, 75.6], ["M7", 89.480, 97.2], ["M7", 89.480, 118.8], ["M7", 89.480, 140.4], ["M7", 89.480, 162.0], ["M7", 89.480, 183.6], ["M7", 89.480, 205.2], ["M7", 89.480, 226.8], ["M7", 100.280, 10.8], ["M7", 100.280, 32.4], ["M7", 100.280, 54.0], ["M7", 100.280, 75.6], ["M7", 100.280, 97.2], ["M7", 100.280, 118.8], ["M7", 100.280, 140.4], ["M7", 100.280, 162.0], ["M7", 100.280, 183.6], ["M7", 100.280, 205.2], ["M7", 100.280, 226.8], ["M7", 111.080, 10.8], ["M7", 111.080, 32.4], ["M7", 111.080, 54.0], ["M7", 111.080, 75.6], ["M7", 111.080, 97.2], ["M7", 111.080, 118.8], ["M7", 111.080, 140.4], ["M7", 111.080, 162.0], ["M7", 111.080, 183.6], ["M7", 111.080, 205.2], ["M7", 111.080, 226.8], ["M7", 121.880, 10.8], ["M7", 121.880, 32.4], ["M7", 121.880, 54.0], ["M7", 121.880, 75.6], ["M7", 121.880, 97.2], ["M7", 121.880, 118.8], ["M7", 121.880, 140.4], ["M7", 121.880, 162.0], ["M7", 121.880, 183.6], ["M7", 121.880, 205.2], ["M7", 121.880, 226.8], ["M7", 132.680, 10.8], ["M7", 132.680, 32.4], ["M7", 132.680, 54.0], ["M7", 132.680, 75.6], ["M7", 132.680, 97.2], ["M7", 132.680, 118.8], ["M7", 132.680, 140.4], ["M7", 132.680, 162.0], ["M7", 132.680, 183.6], ["M7", 132.680, 205.2], ["M7", 132.680, 226.8], ["M7", 143.480, 10.8], ["M7", 143.480, 32.4], ["M7", 143.480, 54.0], ["M7", 143.480, 75.6], ["M7", 143.480, 97.2], ["M7", 143.480, 118.8], ["M7", 143.480, 140.4], ["M7", 143.480, 162.0], ["M7", 143.480, 183.6], ["M7", 143.480, 205.2], ["M7", 143.480, 226.8], ["M7", 154.280, 10.8], ["M7", 154.280, 32.4], ["M7", 154.280, 54.0], ["M7", 154.280, 75.6], ["M7", 154.280, 97.2], ["M7", 154.280, 118.8], ["M7", 154.280, 140.4], ["M7", 154.280, 162.0], ["M7", 154.280, 183.6], ["M7", 154.280, 205.2], ["M7", 154.280, 226.8], ["M7", 165.080, 10.8], ["M7", 165.080, 32.4], ["M7", 165.080, 54.0], ["M7", 165.080, 75.6], ["M7", 165.080, 97.2], ["M7", 165.080, 118.8], ["M7", 165.080, 140.4], ["M7", 165.080, 162.0], ["M7", 165.080, 183.6], ["M7", 165.080, 205.2], ["M7", 165.080, 226.8], ["M7", 175.880, 10.8], ["M7", 175.880, 32.4], ["M7", 175.880, 54.0], ["M7", 175.880, 75.6], ["M7", 175.880, 97.2], ["M7", 175.880, 118.8], ["M7", 175.880, 140.4], ["M7", 175.880, 162.0], ["M7", 175.880, 183.6], ["M7", 175.880, 205.2], ["M7", 175.880, 226.8], ["M7", 186.680, 10.8], ["M7", 186.680, 32.4], ["M7", 186.680, 54.0], ["M7", 186.680, 75.6], ["M7", 186.680, 97.2], ["M7", 186.680, 118.8], ["M7", 186.680, 140.4], ["M7", 186.680, 162.0], ["M7", 186.680, 183.6], ["M7", 186.680, 205.2], ["M7", 186.680, 226.8]]
