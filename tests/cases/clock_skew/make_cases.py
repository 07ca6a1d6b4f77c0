#!/usr/bin/env python3
"""Write a small placed DEF with the block's three clock roots and crossing registers, a copy with one
clk_div4 register behind a chain of buffers, and parasitics for it with and without a slow clock branch."""

import os
import sys

from late_register import delay_register

HERE = os.path.dirname(os.path.abspath(__file__))
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx4_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
MUX = "AO22x2_ASAP7_75t_R"
INPUTS = ["clk_core", "scan_clk", "scan_mode", "scan_en", "rst_div_n", "rst_core_n", "scan_in[0]",
          "ll_tx_ready", "fab_tx_valid", "axil_awvalid"]
OUTPUTS = ["div_phase[0]", "scan_out[0]", "ll_tx_valid", "fab_tx_ready", "axil_awready"]
# core levels after the root mux, so that the core leaves arrive with the divided ones
CORE_LEVELS = 4


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def build():
    cells = []
    nets = {}

    def cell(name, master, x, y, pins):
        cells.append((name, master, x, y))
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))

    for name in INPUTS + OUTPUTS:
        nets.setdefault(name, []).append(("PIN", name))

    # root muxes as the clock unit builds them
    for tree, functional, x in (("core", "clk_core", 2), ("div2", "div2_q", 6), ("div4", "div4_q", 10)):
        cell(f"u_clkgen.u_mux_{tree}.u_select_inv", INVERTER, x, 2, {"A": "scan_mode", "Y": f"{tree}_select_n"})
        cell(f"u_clkgen.u_mux_{tree}.u_out", MUX, x, 4,
             {"A1": functional, "A2": f"{tree}_select_n", "B1": "scan_clk", "B2": "scan_mode", "Y": f"clk_{tree}_root"})
    cell("u_clkgen.div2_clock", FLOP, 6, 6, {"CLK": "clk_core_root", "D": "div2_q", "QN": "div2_q"})
    cell("u_clkgen.div4_clock", FLOP, 10, 6, {"CLK": "clk_core_root", "D": "div4_q", "QN": "div4_q"})

    # one buffer level on each divided tree, a few more on the core tree
    net = "clk_core_root"
    for level in range(CORE_LEVELS):
        cell(f"u_tree.core_{level}", BUFFER, 2, 8 + 2 * level, {"A": net, "Y": f"core_clock_{level}"})
        net = f"core_clock_{level}"
    core_leaf = net
    cell("u_tree.div2_0", BUFFER, 6, 8, {"A": "clk_div2_root", "Y": "div2_leaf"})
    cell("u_tree.div4_0", BUFFER, 10, 8, {"A": "clk_div4_root", "Y": "div4_leaf"})

    # registers and the data between them
    core_inputs = ["ll_tx_ready", "rst_core_n", "div2_out_0", "div2_out_1", "rst_div_n", "scan_in[0]", "div4_out_0", "div4_out_1"]
    for index, data in enumerate(core_inputs):
        cell(f"u_unit.core_reg[{index}]", FLOP, 14 + 2 * (index % 4), 10 + 2 * (index // 4),
             {"CLK": core_leaf, "D": data, "QN": f"core_out_{index}"})
    div2_inputs = ["core_out_0", "core_out_1", "axil_awvalid", "div2_out_2"]
    for index, data in enumerate(div2_inputs):
        cell(f"u_unit.div2_reg[{index}]", FLOP, 14 + 2 * index, 16, {"CLK": "div2_leaf", "D": data, "QN": f"div2_out_{index}"})
    div4_inputs = ["core_out_4", "core_out_5", "fab_tx_valid", "div4_out_2"]
    for index, data in enumerate(div4_inputs):
        cell(f"u_unit.div4_reg[{index}]", FLOP, 14 + 2 * index, 20, {"CLK": "div4_leaf", "D": data, "QN": f"div4_out_{index}"})
    for port, net in (("ll_tx_valid", "core_out_3"), ("div_phase[0]", "core_out_7"), ("scan_out[0]", "core_out_6"),
                      ("axil_awready", "div2_out_3"), ("fab_tx_ready", "div4_out_3")):
        nets[port].remove(("PIN", port))
        nets.setdefault(net, []).append(("PIN", port))
        del nets[port]
    return cells, nets


def write_def(cells, nets):
    clock_nets = {"clk_core", "clk_core_root", "clk_div2_root", "clk_div4_root", "div2_leaf", "div4_leaf"}
    clock_nets.update(f"core_clock_{level}" for level in range(CORE_LEVELS))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN moonstone_tl ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30000 30000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y in cells:
        lines.append(f"    - {escaped(name)} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(INPUTS) + len(OUTPUTS)} ;")
    for name in INPUTS + OUTPUTS:
        direction = "INPUT" if name in INPUTS else "OUTPUT"
        net = name
        for candidate, pins in nets.items():
            if ("PIN", name) in pins:
                net = candidate
        lines.append(f"    - {escaped(name)} + NET {escaped(net)} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for net, pins in nets.items():
        joined = " ".join(f"( {pin_owner if pin_owner == 'PIN' else escaped(pin_owner)} {escaped(pin)} )" for pin_owner, pin in pins)
        use = " + USE CLOCK" if net in clock_nets else ""
        lines.append(f"    - {escaped(net)} {joined}{use} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def write_spef(nets, slow_pin=None):
    """Parasitics with one resistor from each driver to each load, and the given load made slow."""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "moonstone_tl"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    outputs = {"Y", "QN"}
    for net, pins in nets.items():
        names = []
        driver = None
        for owner, pin in pins:
            if owner == "PIN":
                names.append((escaped(pin), "I" if pin in INPUTS else "O", True))
                if pin in INPUTS:
                    driver = escaped(pin)
            else:
                name = f"{escaped(owner)}:{pin}"
                names.append((name, "O" if pin in outputs else "I", False))
                if pin in outputs:
                    driver = name
        loads = [name for name, direction, port in names if name != driver]
        if driver is None or not loads:
            continue
        lines.append(f"*D_NET {escaped(net)} {2.0 * len(loads):.1f}")
        lines.append("*CONN")
        lines += [f"{'*P' if port else '*I'} {name} {direction}" for name, direction, port in names]
        lines.append("*CAP")
        lines += [f"{index + 1} {name} 2.0" for index, name in enumerate(loads)]
        lines.append("*RES")
        for index, name in enumerate(loads):
            resistance = 100000 if name == slow_pin else 20
            lines.append(f"{index + 1} {driver} {name} {resistance}")
        lines += ["*END", ""]
    return "\n".join(lines)


def main():
    cells, nets = build()
    with open(os.path.join(HERE, "nominal.spef"), "w") as handle:
        handle.write(write_spef(nets))
    with open(os.path.join(HERE, "slow_branch.spef"), "w") as handle:
        handle.write(write_spef(nets, escaped("u_unit.div4_reg[0]") + ":CLK"))
    text = write_def(cells, nets)
    with open(os.path.join(HERE, "good.def"), "w") as handle:
        handle.write(text)
    late, _ = delay_register(text, "u_unit.div4_reg[0]", "CLK", 12, "BUFx2_ASAP7_75t_R")
    with open(os.path.join(HERE, "late_register.def"), "w") as handle:
        handle.write(late)
    return 0


if __name__ == "__main__":
    sys.exit(main())
