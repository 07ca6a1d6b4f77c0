#!/usr/bin/env python3
"""Write a small placed DEF near the starting utilization, and a copy whose core has lost its top rows."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 1000
SITE = (54, 270)
ROWS = 75
SITES = 370
MARGIN = 1080
# flops, buffers and taps, counted, and fill and decap, which are not
CELLS = [("DFFHQNx1_ASAP7_75t_R", 1080, 420), ("BUFx2_ASAP7_75t_R", 270, 500), ("TAPCELL_ASAP7_75t_R", 108, 300),
         ("FILLERxp5_ASAP7_75t_R", 54, 40), ("DECAPx1_ASAP7_75t_R", 216, 20)]
MACRO = ("u_unit.u_macro", "fakeram_64x20", 5320, 11200)


def write_def(path, rows):
    width = SITES * SITE[0]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN moonstone_tl ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {width + 2 * MARGIN} {ROWS * SITE[1] + 2 * MARGIN} ) ;"]
    for row in range(rows):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * SITE[1]} {orient} DO {SITES} BY 1 STEP {SITE[0]} 0 ;")
    components = [f"    - {MACRO[0]} {MACRO[1]} + FIXED ( {MARGIN + width - MACRO[2]} {MARGIN} ) N ;"]
    x, row = 0, 0
    for master, cell_width, count in CELLS:
        for index in range(count):
            if x + cell_width > width - MACRO[2]:
                x, row = 0, row + 1
            components.append(f"    - u_unit.{master.split('_')[0].lower()}_{index} {master} + PLACED ( {MARGIN + x} {MARGIN + (row % ROWS) * SITE[1]} ) N ;")
            x += cell_width
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    write_def(os.path.join(HERE, "good.def"), ROWS)
    write_def(os.path.join(HERE, "shrunk_core.def"), ROWS * 4 // 5)
    return 0


if __name__ == "__main__":
    sys.exit(main())
