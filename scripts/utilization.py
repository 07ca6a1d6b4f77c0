#!/usr/bin/env python3
"""Standard-cell and macro area over core area of a placed DEF, held to a bound."""

import argparse
import os
import re
import sys

from lef_cells import platform_lefs, read_lefs


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not section:
        raise ValueError("no ROW statements or no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return dbu, rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max", type=float, required=True, help="bound in percent of the core area")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    try:
        cells, sites = read_lefs(platform_lefs(arguments.platform))
        dbu, rows, masters = read_def(arguments.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"utilization: FAIL, cannot read {arguments.def_file}: {error}")
        return 2

    # the core is the box around the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            print(f"utilization: FAIL, row site {site} has no LEF view")
            return 2
        height = sites[site][1] * dbu
        x, y = int(x), int(y)
        width = max(int(count_x) * int(step_x), sites[site][0] * dbu)
        rise = max(int(count_y) * int(step_y), height) if int(count_y) > 1 else height
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + width), max(top, y + rise)
    core_width = (right - left) / dbu
    core_height = (top - bottom) / dbu
    core_area = core_width * core_height

    cell_area = 0.0
    macro_area = 0.0
    fill = 0
    for master in masters:
        if master not in cells:
            print(f"utilization: FAIL, master {master} has no LEF view")
            return 2
        width, height, cell_class = cells[master]
        if cell_class == "CORE SPACER":
            fill += 1
        elif cell_class.startswith("CORE"):
            cell_area += width * height
        else:
            macro_area += width * height

    utilization = 100.0 * (cell_area + macro_area) / core_area
    verdict = "pass" if utilization <= arguments.max else "FAIL"
    print(f"utilization: {verdict}, {utilization:.2f}% of the core ({cell_area:.0f} um2 of standard cells with taps "
          f"and {macro_area:.0f} um2 of macros over {core_width:.3f} x {core_height:.3f} um), bound {arguments.max:g}%, "
          f"{fill} fill and decap cells not counted")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
