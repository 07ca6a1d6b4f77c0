#!/usr/bin/env python3
"""Print the [power] feed points of the sign-off configuration from the final DEF's M7 straps."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=21.6, help="pitch of the top's M8 straps, um")
    parser.add_argument("--first", type=float, default=10.8, help="height of the lowest M8 strap, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    heights = []
    y = args.first
    while y < die[3] / units:
        heights.append(y)
        y += args.pitch

    print("# The block is fed where the top's M8 straps cross its M7 straps, every "
          f"{args.pitch} um from {args.first} um (written by scripts/power_sources.py).")
    print("[power]")
    for net in ("VDD", "VSS"):
        block = re.search(r"- " + net + r" .*?;\n", special, re.S)
        if not block:
            sys.exit(f"power_sources: no special net {net}")
        straps = sorted({int(x) for x in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \)", block.group(0))})
        if not straps:
            sys.exit(f"power_sources: no M7 straps on {net}")
        points = ", ".join(f'["M7", {x / units:.3f}, {y:.1f}]' for x in straps for y in heights)
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main()
