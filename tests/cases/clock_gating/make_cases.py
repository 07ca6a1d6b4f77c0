#!/usr/bin/env python3
"""Write a small gated netlist, and a copy in which half of the gates have their enable tied high."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
GATES = 8
REGISTERS_PER_GATE = 10
UNGATED = 10


def netlist(tied_gates):
    lines = ["module moonstone_tl (clk_core, scan_en, d);", "  input clk_core;", "  input scan_en;", "  input d;",
             "  wire one;", ""]
    lines.append("  TIEHIx1_ASAP7_75t_R u_tie (.H(one));")
    for gate in range(GATES):
        enable = "one" if gate in tied_gates else f"enable_{gate}"
        lines.append(f"  wire enable_{gate}, gated_{gate}, leaf_{gate};")
        lines.append(f"  AND2x2_ASAP7_75t_R u_enable_{gate} (.A(d), .B(d), .Y(enable_{gate}));")
        lines.append(f"  ICGx5_ASAP7_75t_R \\u_unit.clockgate_{gate}  (.CLK(clk_core), .ENA({enable}), "
                     f".SE(scan_en), .GCLK(gated_{gate}));")
        # the tree builder puts buffers between a gate and its registers
        lines.append(f"  BUFx4_ASAP7_75t_R u_leaf_{gate} (.A(gated_{gate}), .Y(leaf_{gate}));")
        for index in range(REGISTERS_PER_GATE):
            lines.append(f"  SDFHx1_ASAP7_75t_R \\u_unit.word_{gate}[{index}]  (.CLK(leaf_{gate}), .D(d), "
                         f".SE(scan_en), .SI(d), .QN());")
    for index in range(UNGATED):
        lines.append(f"  SDFHx1_ASAP7_75t_R \\u_unit.pipe[{index}]  (.CLK(clk_core), .D(d), .SE(scan_en), .SI(d), .QN());")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    with open(os.path.join(HERE, "good.v"), "w") as out:
        out.write(netlist(set()))
    with open(os.path.join(HERE, "tied.v"), "w") as out:
        out.write(netlist({0, 2, 4, 6}))


if __name__ == "__main__":
    main()
