#!/usr/bin/env python3
import argparse
import re
import sys

# each cell and the one that takes its place, with the same pins
SWAPS = {"AND2": "OR2x2", "OR2": "AND2x2", "NAND2": "NOR2x1", "NOR2": "NAND2x1", "INV": "BUFx2", "BUF": "INVx1"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="div_phase[0]")
    args = parser.parse_args()

    # cell family, size and threshold, then the instance up to its semicolon
    pattern = rf"\b([A-Z]+[0-9]*)(x[0-9]\w*_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*\.Y\(\s*{re.escape(args.port)}\s*\)[^;]*;)"
    text = open(args.netlist).read()
    drivers = list(re.finditer(pattern, text))
    if len(drivers) != 1:
        sys.exit(f"swap_gate: {len(drivers)} cells drive {args.port}, expected one")
    driver = drivers[0]
    kind = driver.group(1)
    if kind not in SWAPS:
        sys.exit(f"swap_gate: {args.port} is driven by {kind}{driver.group(2)}, which has no swap")

    cell = SWAPS[kind] + "_ASAP7_75t_" + driver.group(2).rsplit("_", 1)[1]
    instance = driver.group(3).split("(", 1)[0].strip()
    text = text[:driver.start()] + cell + driver.group(3) + text[driver.end():]
    open(args.output, "w").write(text)
    print(f"swap_gate: {instance} driving {args.port}: {kind}{driver.group(2)} -> {cell}")


if __name__ == "__main__":
    main()
