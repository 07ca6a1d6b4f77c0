#!/usr/bin/env python3
"""Write a small placed DEF that meets the floorplan targets, one with a transmit bank moved off the north edge,
one with a scan chain that runs across two clock trees, one with the receive queue over the transmit queue,
and one with the clock root cells in the west band, settings whose frozen outline is 2 um wider than the layouts,
and settings whose sizing target lies 5 points below the good layout's utilization."""

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
DBU = 1000
BANK = (16.72, 84.0)
QUEUE = (8.36, 33.6)
FLOP = (1.35, 0.27)
CELLS = {"AO22x2_ASAP7_75t_R": (0.54, 0.27), "INVx1_ASAP7_75t_R": (0.162, 0.27), "DFFHQNx3_ASAP7_75t_SL": (1.188, 0.27)}


def settings():
    values = {}
    text = open(os.path.join(ROOT, "flow", "settings.tcl")).read()
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", text, re.M):
        values[name] = value.strip("{}")
    return text, values


def units(value):
    return int(round(value * DBU))


def write_def(path, values, width, height, move_bank=False, cross_chain=False, overlap_queue=False, move_root=False):
    margin = float(values["die_margin"])
    halo = float(values["macro_halo"])
    core_left, core_bottom = margin, margin
    core_top = margin + height
    die = (0, 0, width + 2 * margin, height + 2 * margin)
    components = []
    blockages = []

    # banks and queues as the macro stage places them
    x = core_left + float(values["west_band"])
    columns = []
    for step in (float(values["pair_channel"]), float(values["clock_gap"]), float(values["pair_channel"]), 0):
        columns.append(x)
        x += BANK[0] + step
    orients = ["FN", "N", "FN", "N"]
    macros = []
    for index, (left, orient) in enumerate(zip(columns, orients)):
        top_y = core_top - BANK[1] - (2.0 if move_bank and index == 1 else 0.0)
        macros.append((f"g_tx_bank[{index}].u_bank.u_macro", values["bank_master"], left, top_y, orient, BANK))
        macros.append((f"g_rx_bank[{index}].u_bank.u_macro", values["bank_master"], left, core_bottom, orient, BANK))
    middle_y = core_bottom + (height - QUEUE[1]) / 2
    macros.append(("u_tx_queue.u_macro", values["queue_master"], columns[0] + BANK[0] - QUEUE[0], middle_y, "FN", QUEUE))
    rx_queue_left = columns[0] + BANK[0] - QUEUE[0] / 2 if overlap_queue else columns[3]
    macros.append(("u_rx_queue.u_macro", values["queue_master"], rx_queue_left, middle_y, "N", QUEUE))
    for name, master, left, bottom, orient, size in macros:
        components.append(f"    - {name} {master} + FIXED ( {units(left)} {units(bottom)} ) {orient} ;")
        blockages.append((left - halo, bottom - halo, left + size[0] + halo, bottom + size[1] + halo))

    # root cells at the top of the clock gap, and two flops of each chain in the west band
    nets = []
    gap_x = columns[1] + BANK[0] + float(values["clock_gap"]) / 2
    root_x, root_y = (core_left + 2, core_bottom + 100) if move_root else (gap_x, core_bottom + BANK[1] + halo + 0.27)
    root_cells = [(f"u_clkgen.u_mux_{tree}.{part}", master) for tree in ("core", "div2", "div4")
                  for part, master in (("u_out", "AO22x2_ASAP7_75t_R"), ("u_select_inv", "INVx1_ASAP7_75t_R"))]
    root_cells += [(f"u_clkgen.u_div{ratio}_flop.u_dff", "DFFHQNx3_ASAP7_75t_SL") for ratio in (2, 4)]
    for row, (name, master) in enumerate(root_cells):
        components.append(f"    - {name} {master} + PLACED ( {units(root_x)} {units(root_y + 0.27 * row)} ) N ;")
    chains = int(values["scan_chains"])
    clocked = {chain: [f"u_unit.stage_{chain}_a", f"u_unit.stage_{chain}_b"] for chain in range(chains)}
    if cross_chain:
        clocked[1].insert(0, clocked[0].pop())
    for chain in range(chains):
        tree = ("core", "div2", "div4")[chain % 3]
        first = f"u_unit.stage_{chain}_a"
        second = f"u_unit.stage_{chain}_b"
        for order, name in enumerate((first, second)):
            components.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {units(core_left + 4 + 2 * order)} {units(core_bottom + 10 + 5 * chain)} ) N ;")
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) + USE SIGNAL ;")
        nets.append(f"    - link_{chain} ( {first} QN ) ( {second} SI ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( {second} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
        loads = " ".join(f"( {flop} CLK )" for flop in clocked[chain])
        nets.append(f"    - clock_{chain} ( u_clkgen.u_mux_{tree}.u_out Y ) {loads} + USE SIGNAL ;")

    # one port of each group on its edge
    pins = [
        ("fab_tx_data[0]", "INPUT", "M4", 0.1, core_top - 5),
        ("fab_tx_data[1]", "INPUT", "M6", 0.1, core_top - 4),
        ("fab_rx_data[0]", "OUTPUT", "M4", 0.1, core_bottom + 5),
        ("ll_tx_data[0]", "OUTPUT", "M4", die[2] - 0.1, core_top - 5),
        ("ll_rx_data[0]", "INPUT", "M6", die[2] - 0.1, core_bottom + 5),
        ("clk_core", "INPUT", "M5", gap_x, 0.1),
        ("axil_awvalid", "INPUT", "M5", die[2] - 5, 0.1),
    ]
    for chain in range(chains):
        pins.append((f"scan_in[{chain}]", "INPUT", "M5", core_left + 1 + chain, 0.1))
        pins.append((f"scan_out[{chain}]", "OUTPUT", "M7", core_left + 1.5 + chain, 0.1))
    pin_lines = []
    for name, direction, layer, x, y in pins:
        pin_lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n        + FIXED ( {units(x)} {units(y)} ) N ;")
        if not name.startswith("scan_"):
            nets.append(f"    - {name} ( PIN {name} ) + USE SIGNAL ;")

    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN moonstone_tl ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        out.write(f"DIEAREA ( {units(die[0])} {units(die[1])} ) ( {units(die[2])} {units(die[3])} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pin_lines)} ;\n" + "\n".join(pin_lines) + "\nEND PINS\n")
        out.write(f"BLOCKAGES {len(blockages)} ;\n")
        for box in blockages:
            out.write(f"    - PLACEMENT RECT ( {units(box[0])} {units(box[1])} ) ( {units(box[2])} {units(box[3])} ) ;\n")
        out.write("END BLOCKAGES\n")
        out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")

    used = 8 * BANK[0] * BANK[1] + 2 * QUEUE[0] * QUEUE[1] + 2 * chains * FLOP[0] * FLOP[1] + sum(
        CELLS[master][0] * CELLS[master][1] for _, master in root_cells)
    return used / (width * height)


def main():
    text, values = settings()
    aspect = float(values["aspect_ratio"])
    width = 167.994
    height = round(width * aspect / 0.27) * 0.27
    utilization = write_def(os.path.join(HERE, "good.def"), values, width, height)
    write_def(os.path.join(HERE, "moved_macro.def"), values, width, height, move_bank=True)
    write_def(os.path.join(HERE, "crossed_chain.def"), values, width, height, cross_chain=True)
    write_def(os.path.join(HERE, "overlapping_macro.def"), values, width, height, overlap_queue=True)
    write_def(os.path.join(HERE, "moved_root.def"), values, width, height, move_root=True)
    text = re.sub(r"^set utilization .*$", f"set utilization {utilization:.4f}", text, flags=re.M)
    text = re.sub(r"^set core_width .*$", f"set core_width {width:.3f}", text, flags=re.M)
    text = re.sub(r"^set core_height .*$", f"set core_height {height:.3f}", text, flags=re.M)
    with open(os.path.join(HERE, "settings.tcl"), "w") as out:
        out.write(text)
    wide = re.sub(r"^set core_width .*$", f"set core_width {width + 2:.3f}", text, flags=re.M)
    with open(os.path.join(HERE, "settings_wide.tcl"), "w") as out:
        out.write(wide)
    # a sizing target 5 points below what the good layout fills
    tight = re.sub(r"^set utilization .*$", f"set utilization {utilization - 0.05:.4f}", text, flags=re.M)
    with open(os.path.join(HERE, "settings_tight.tcl"), "w") as out:
        out.write(tight)
    return 0


if __name__ == "__main__":
    sys.exit(main())
