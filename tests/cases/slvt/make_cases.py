#!/usr/bin/env python3
"""Write a small netlist with few SLVT cells, and a copy with every third RVT logic cell renamed to SLVT."""

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
# RVT logic with a little LVT and SLVT, taps and decap that are not counted, and one macro
CELLS = [("DFFHQNx1_ASAP7_75t_R", 60), ("NAND2xp5_ASAP7_75t_R", 40), ("INVx1_ASAP7_75t_R", 30),
         ("BUFx2_ASAP7_75t_L", 10), ("AND2x2_ASAP7_75t_SL", 5), ("TAPCELL_ASAP7_75t_R", 40),
         ("DECAPx1_ASAP7_75t_R", 40), ("fakeram_256x128", 1)]


def netlist():
    lines = ["module moonstone_tl (clk_core);", "  input clk_core;", "  wire n0;", ""]
    for master, count in CELLS:
        for index in range(count):
            lines.append(f"  {master} \\u_unit.{master.split('_')[0].lower()}[{index}]  (.A(n0));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def rename(text):
    found = 0

    def swap(match):
        nonlocal found
        found += 1
        return match.group(1) + ("_SL" if found % 3 == 1 else "_R")

    return re.sub(r"^(  (?!TAPCELL|DECAP)\w+_ASAP7_75t)_R(?= )", swap, text, flags=re.M)


def main():
    text = netlist()
    with open(os.path.join(HERE, "good.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(HERE, "renamed.v"), "w") as handle:
        handle.write(rename(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
