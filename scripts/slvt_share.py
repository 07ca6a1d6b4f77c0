#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF, held to a ceiling."""

import argparse
import os
import re
import sys
from collections import Counter

from lef_cells import is_physical, is_standard, platform_lefs, read_lefs

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def verilog_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist, or a DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="ceiling in percent of the standard cells")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    try:
        cells, _ = read_lefs(platform_lefs(arguments.platform))
        if arguments.netlist.endswith(".def"):
            masters = def_masters(arguments.netlist)
        else:
            masters = verilog_masters(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL, cannot read {arguments.netlist}: {error}")
        return 2

    counts = Counter(masters)
    unknown = sorted(master for master in counts if master not in cells)
    if unknown:
        print(f"slvt_share: FAIL, {len(unknown)} masters have no LEF view, first {unknown[0]}")
        return 2
    standard = Counter()
    physical = 0
    macros = 0
    for master, count in counts.items():
        cell_class = cells[master][2]
        if not is_standard(cell_class):
            macros += count
        elif is_physical(cell_class):
            physical += count
        else:
            standard[vt_of(master)] += count
    total = sum(standard.values())
    if total == 0:
        print(f"slvt_share: FAIL, no standard cells found in {arguments.netlist}")
        return 2

    share = 100.0 * standard["SL"] / total
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"slvt_share: {verdict}, {share:.2f}% SLVT ({standard['SL']} of {total} standard cells; "
          f"LVT {standard['L']}, RVT {standard['R']}), limit {arguments.limit:g}%, "
          f"{physical} tap, fill and decap cells and {macros} macros not counted")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
